--- a/tb/ppu_tb.sv
+++ b/tb/ppu_tb.sv
@@ -2274,11 +2274,173 @@
              phase_latency_max);
   endtask
 
+  // SAMPLE RESET END BEFORE THE SETUP PHASE
+  // The end of a rst_sample_n pulse is stepped across the pclk cycle before the edge that opens
+  // the setup phase of a write, so that the write is set up at or after the end at every phase.
+  localparam real SETUP_STEP_NS = 0.25;
+  localparam int  SETUP_ENDS = 160;             // steps over one pclk cycle
+  localparam int  SETUP_PHASES = 2;             // clk_sample phases of each end
+  localparam int  SETUP_REGIONS = 8;
+  localparam bit [11:0] SETUP_ADDRESS = 12'h170;  // DECAY of channel 3
+
+  // A synchronizer flop may resolve a release that comes less than RESOLUTION_NS before a pclk
+  // edge one edge late, which RTL simulation never does. A step whose reset ends in that window
+  // is therefore run again with the port released just after the edge, and both runs are judged
+  // against the nominal end.
+  localparam real RESOLUTION_NS = 0.5;
+  localparam real LATE_RELEASE_NS = 0.05;
+
+  int  setup_pslverr;
+  int  setup_late;
+  int  setup_cycles_max;
+  bit  setup_seen [SETUP_REGIONS][PHASE_BINS];
+  bit  setup_late_seen [4];                     // quarters of a clk_sample period
+
+  task automatic setup_step(real ahead, real width, bit late, real stretch, bit [31:0] written);
+    bit [31:0] old_contents;
+    bit [31:0] cleared;
+    bit [31:0] alternate;
+    bit [31:0] data;
+    bit expected_error;
+    bit is_status;
+    bit error;
+    bit aborted;
+    real planned_ns;
+    real start_ns;
+    real release_ns;
+    real setup_ns;
+    int lead;
+    int cycles;
+    string where;
+
+    model.expected_read(SETUP_ADDRESS, old_contents, alternate, expected_error, is_status);
+
+    // pulse placed from a pclk edge after the stretch, at least two idle cycles later
+    pclk_stretch_ns = stretch;
+    @(negedge pclk);
+    @(posedge pclk);
+    lead = 1;
+    while (40.0 * lead - ahead - width < 82.0) lead++;
+    planned_ns = $realtime + 40.0 * lead;
+    start_ns = planned_ns - ahead - width;
+    release_ns = late ? planned_ns + LATE_RELEASE_NS : planned_ns - ahead;
+    fork
+      begin
+        #(start_ns - $realtime);
+        rst_sample_n = 1'b0;
+        #(release_ns - $realtime);
+        rst_sample_n = 1'b1;
+      end
+    join_none
+    repeat (lead) @(posedge pclk);
+    setup_ns = $realtime;
+    if (setup_ns > planned_ns + 0.01 || setup_ns < planned_ns - 0.01) begin
+      report_error($sformatf("scenario: setup edge at %0.2f ns, planned for %0.2f ns", setup_ns, planned_ns));
+    end
+
+    // reset end and clk_sample phase of the setup edge
+    begin
+      real phase;
+      int region;
+      int bin;
+      phase = setup_ns - sample_edge_ns;
+      phase = (phase - period_ns * $floor(phase / period_ns)) / period_ns;
+      region = int'($floor(ahead * SETUP_REGIONS / 40.0));
+      bin = int'($floor(phase * PHASE_BINS));
+      if (region >= 0 && region < SETUP_REGIONS && bin >= 0 && bin < PHASE_BINS) setup_seen[region][bin] = 1'b1;
+      bin = int'($floor(phase * 4.0));
+      if (late && bin >= 0 && bin < 4) setup_late_seen[bin] = 1'b1;
+    end
+    #1;
+    port.transfer(1'b1, SETUP_ADDRESS, written, data, error, aborted, 1'b0);
+    cycles = int'(($realtime - 1.0 - setup_ns) / 40.0);
+    if (cycles > setup_cycles_max) setup_cycles_max = cycles;
+    if (sample_reset_end_ns > release_ns + 0.01 || sample_reset_end_ns < release_ns - 0.01) begin
+      report_error($sformatf("scenario: reset ended at %0.2f ns, planned for %0.2f ns", sample_reset_end_ns,
+                             release_ns));
+    end
+
+    // response, against the reset contents
+    model.expected_read(SETUP_ADDRESS, cleared, alternate, expected_error, is_status);
+    where = $sformatf("write of %h to %h, reset ending %0.2f ns before the setup edge%s", written, SETUP_ADDRESS,
+                      ahead, late ? ", resolved late" : "");
+    if (cleared != register_reset(REG_DECAY)) begin
+      report_error($sformatf("scenario: %s, the model holds %h after the reset", where, cleared));
+    end
+    if (aborted) begin
+      report_error($sformatf("%s: access cut by presetn", where));
+    end else if (error) begin
+      setup_pslverr++;
+      report_error($sformatf("%s: pslverr with prdata %h", where, data));
+    end else if (data == written) begin
+      report_error($sformatf("%s: returned the value written, so the write was taken twice", where));
+    end else if (data != cleared && data != alternate) begin
+      report_error($sformatf("%s: returned %h, expected the reset contents %h%s", where, data, cleared,
+                             (data == old_contents) ? ", not those from before the reset" : ""));
+    end
+
+    // read-back, which must hold the value written
+    port.read(SETUP_ADDRESS, data, error);
+    if (error || data != written) begin
+      report_error($sformatf("%s: register read %h afterwards with pslverr %0d", where, data, error));
+    end
+    model.write_register(SETUP_ADDRESS, data);
+  endtask
+
+  task automatic setup_sweep(real width);
+    int unsigned errors_before;
+    int steps;
+    int covered;
+    int late_covered;
+    errors_before = error_count;
+    steps = 0;
+    setup_pslverr = 0;
+    setup_late = 0;
+    setup_cycles_max = 0;
+    foreach (setup_seen[r, b]) setup_seen[r][b] = 1'b0;
+    foreach (setup_late_seen[q]) setup_late_seen[q] = 1'b0;
+    port.write(SETUP_ADDRESS, 32'h0000_2D00);
+    for (int i = 0; i < SETUP_ENDS; i++) begin
+      real ahead;
+      ahead = SETUP_STEP_NS * i;
+      for (int p = 0; p < SETUP_PHASES; p++) begin
+        bit [31:0] written;
+        written = 32'(32'h8000 + SETUP_PHASES * i + p);
+        setup_step(ahead, width, 1'b0, 3.1, written);
+        steps++;
+
+        // A late twin keeps the clk_sample phase of its step, because pclk drifts by only
+        // 1 ps a cycle against three clk_sample periods.
+        if (ahead <= RESOLUTION_NS) begin
+          setup_step(ahead, width, 1'b1, 0.0, written ^ 32'h0000_4000);
+          setup_late++;
+        end
+      end
+    end
+
+    // coverage and summary
+    covered = 0;
+    late_covered = 0;
+    foreach (setup_seen[r, b]) covered += setup_seen[r][b];
+    foreach (setup_late_seen[q]) late_covered += setup_late_seen[q];
+    $display("rst_setup DECAY, %0.1f ns pulses: %0d of %0d reset ends and request phases covered, %0d of 4 late",
+             width, covered, SETUP_REGIONS * PHASE_BINS, late_covered);
+    if (covered < SETUP_REGIONS * PHASE_BINS || late_covered < 4) begin
+      report_error("scenario: the reset-end sweep missed some request phases");
+    end
+    $display("rst_setup DECAY, %0.1f ns pulses: access at most %0d pclk cycles from its setup edge", width,
+             setup_cycles_max);
+    $display("rst_setup DECAY, %0.1f ns pulses: %0d steps and %0d late twins, %0d with pslverr, %0d errors", width,
+             steps, setup_late, setup_pslverr, error_count - errors_before);
+  endtask
+
   task automatic test_rst_phase();
     phase_sweep(1'b0, 4.1, 1.1, 256);
     phase_sweep(1'b0, 173.3, 1.1, 256);
     phase_sweep(1'b1, 4.1, 1.7, 166);
     phase_sweep(1'b1, 173.3, 1.7, 166);
+    setup_sweep(4.1);
+    setup_sweep(173.3);
   endtask
 
   // APB RESET
