--- a/tb/ppu_model.sv
+++ b/tb/ppu_model.sv
@@ -452,17 +452,14 @@
       end
     endfunction
 
-    // Read data of a write, against the contents that expected_read gave before the write. A
-    // write just after a sample reset can be taken twice, so the caller may also allow the
-    // value written.
+    // Read data of a write, against the contents that expected_read gave before the write.
     function void check_write(bit [11:0] address, bit [31:0] contents, bit [31:0] contents_alternate,
-                              bit [31:0] data, bit error, bit taken_twice = 1'b0, bit [31:0] written = 0);
+                              bit [31:0] data, bit error);
       if (error) begin
         if (data != 0) report_error($sformatf("write to %h ended with pslverr and prdata %h", address, data));
-      end else if (data != contents && data != contents_alternate && !(taken_twice && data == written)) begin
-        report_error($sformatf("write to %h returned %h, expected the contents before the write %h%s",
-                               address, data, contents,
-                               taken_twice ? $sformatf(" or the value written %h", written) : ""));
+      end else if (data != contents && data != contents_alternate) begin
+        report_error($sformatf("write to %h returned %h, expected the contents before the write %h",
+                               address, data, contents));
       end
     endfunction
 
--- a/tb/ppu_tb.sv
+++ b/tb/ppu_tb.sv
@@ -1842,8 +1842,8 @@
   endtask
 
   // Where a sample reset pulse falls against an access whose setup phase starts at
-  // `setup_ns`. A reset that ends before the bridge raises its request counts as before the
-  // access, and the bridge may then raise the request twice.
+  // `setup_ns`. A reset that ends before the bridge raises its request may count as before
+  // the access.
   typedef enum int {RESET_NOT_BEFORE, RESET_MAYBE_BEFORE, RESET_BEFORE} reset_timing_e;
 
   function automatic reset_timing_e reset_timing(real pulse_start, real pulse_end, real setup_ns, real done_ns);
@@ -1859,7 +1859,7 @@
     bit [31:0] reset_value;
     bit error;
     bit aborted;
-    bit taken_twice;
+    bit taken_after;
     real setup_ns;
     real pulse_start;
     real pulse_end;
@@ -1890,11 +1890,9 @@
 
     // response
     if (error && data != 0) report_error($sformatf("offset %0.1f: prdata %h with pslverr", offset, data));
-    taken_twice = 1'b0;
     if (!error) begin
       bit [31:0] expected;
       bit [31:0] alternate;
-      bit repeat_allowed;
       expected = old_value;
       alternate = old_value;
       if (timing == RESET_BEFORE) begin
@@ -1903,15 +1901,16 @@
       end else if (timing == RESET_MAYBE_BEFORE) begin
         alternate = reset_value;
       end
-      repeat_allowed = write && timing != RESET_NOT_BEFORE;
-      taken_twice = repeat_allowed && data == new_value;
-      if (data != expected && data != alternate && !taken_twice) begin
-        report_error($sformatf("offset %0.1f width %0.1f: %s returned %h, expected %h%s%s", offset, width,
+      if (data != expected && data != alternate) begin
+        report_error($sformatf("offset %0.1f width %0.1f: %s returned %h, expected %h%s", offset, width,
                                write ? "write" : "read", data, expected,
-                               (alternate != expected) ? $sformatf(" or %h", alternate) : "",
-                               repeat_allowed ? $sformatf(" or the value written %h", new_value) : ""));
+                               (alternate != expected) ? $sformatf(" or %h", alternate) : ""));
       end
     end
+
+    // A write that returns the reset contents was taken after the reset, and one that returns
+    // the old value was taken before it. Either is taken once, so the register must match.
+    taken_after = !error && (timing == RESET_BEFORE || (timing == RESET_MAYBE_BEFORE && data == reset_value));
     if (timing == RESET_BEFORE && error) begin
       report_error($sformatf("offset %0.1f: access after the reset ended with pslverr", offset));
     end
@@ -1924,9 +1923,7 @@
     if (error) report_error($sformatf("offset %0.1f: next access ended with pslverr", offset));
     if (write) begin
       bit ok;
-      if (timing == RESET_BEFORE || taken_twice) ok = (data == new_value);
-      else if (timing == RESET_MAYBE_BEFORE) ok = (data == reset_value || data == new_value);
-      else ok = (data == reset_value);
+      ok = (data == (taken_after ? new_value : reset_value));
       if (!ok) report_error($sformatf("offset %0.1f width %0.1f: register holds %h after the write of %h",
                                       offset, width, data, new_value));
     end else if (data != reset_value) begin
@@ -2028,7 +2025,6 @@
       bit [31:0] contents_alternate;
       bit expected_error;
       bit is_status;
-      reset_timing_e timing;
       value = 32'h0000_0203 + i;
       @(posedge pclk);
       #(5.0 + 5.3 * (i / 2));
@@ -2041,14 +2037,11 @@
       end
       model.expected_read(12'h00C, contents, contents_alternate, expected_error, is_status);
       port.transfer(1'b1, 12'h00C, value, data, error, aborted, 1'b0);
-      timing = reset_timing(sample_reset_start_ns, sample_reset_end_ns, apb_setup_ns, $realtime);
       if (aborted || (error && i % 2 == 0)) begin
         report_error($sformatf("access in the first cycle after rst_sample_n ended with pslverr (step %0d)",
                                i));
       end
-      if (!aborted) begin
-        model.check_write(12'h00C, contents, contents_alternate, data, error, timing != RESET_NOT_BEFORE, value);
-      end
+      if (!aborted) model.check_write(12'h00C, contents, contents_alternate, data, error);
       if (!error && !aborted) model.write_register(12'h00C, value);
       port.check(12'h00C);
       port.check(12'h004);
@@ -2067,7 +2060,6 @@
       bit [31:0] contents_alternate;
       bit expected_error;
       bit is_status;
-      reset_timing_e timing;
       value = 32'h0001_0500 + 32'h13 * i;
       rst_sample_n = 1'b0;
       port.wait_cycles(20);
@@ -2087,11 +2079,10 @@
       if (i % 2 == 0) begin
         model.expected_read(12'h00C, contents, contents_alternate, expected_error, is_status);
         port.transfer(1'b1, 12'h00C, value, data, error, aborted, 1'b0);
-        timing = reset_timing(sample_reset_start_ns, sample_reset_end_ns, apb_setup_ns, $realtime);
         if (error || aborted) begin
           report_error($sformatf("write in the first cycle after rst_sample_n ended with pslverr (step %0d)", i));
         end else begin
-          model.check_write(12'h00C, contents, contents_alternate, data, error, timing != RESET_NOT_BEFORE, value);
+          model.check_write(12'h00C, contents, contents_alternate, data, error);
           model.write_register(12'h00C, value);
         end
       end else begin
@@ -2106,6 +2097,190 @@
     traffic_burst(2, 90);
   endtask
 
+  // SAMPLE RESET PHASE
+  // The end of a rst_sample_n pulse is stepped across a write, from three pclk cycles before
+  // its setup phase to three after its access phase starts. Offsets are taken from the pclk
+  // edge that opens the setup phase.
+  localparam real PHASE_FIRST_NS = -120.0;
+  localparam real PHASE_GUARD_NS = 2.0;         // either outcome this close to a pclk edge
+  localparam int  PHASE_CHANNEL = 1;
+  localparam int  PHASE_REGIONS = 7;            // pclk cycles of the window
+  localparam int  PHASE_BINS = 13;              // parts of a clk_sample period
+  int  phase_before;
+  int  phase_after;
+  int  phase_errors;
+  real phase_latency_max;
+  bit  phase_seen [PHASE_REGIONS][PHASE_BINS];
+  real sample_edge_ns;
+
+  always @(posedge clk_sample) sample_edge_ns = $realtime;
+
+  task automatic phase_step(bit [11:0] address, bit [31:0] written, real offset, real width);
+    bit [31:0] old_contents;
+    bit [31:0] cleared;
+    bit [31:0] expected;
+    bit [31:0] alternate;
+    bit [31:0] data;
+    bit expected_error;
+    bit is_status;
+    bit error;
+    bit aborted;
+    bit taken_before;
+    bit taken_after;
+    real planned_ns;
+    real open_ns;
+    real close_ns;
+    real done_ns;
+    real latency;
+    int lead;
+    string where;
+
+    model.expected_read(address, old_contents, alternate, expected_error, is_status);
+
+    // The stretch moves the sample-clock phase of the request by 3.1 ns at each step.
+    pclk_stretch_ns = 3.1;
+
+    // pulse placed from a pclk edge after the stretch
+    @(negedge pclk);
+    @(posedge pclk);
+    lead = 1;
+    while (40.0 * lead + offset - width < 2.0) lead++;
+    planned_ns = $realtime + 40.0 * lead;
+    fork
+      begin
+        #(planned_ns + offset - width - $realtime);
+        reset_sample_pulse(width);
+      end
+    join_none
+    repeat (lead) @(posedge pclk);
+    open_ns = $realtime;
+    close_ns = open_ns + 40.0;
+    if (open_ns > planned_ns + 0.01 || open_ns < planned_ns - 0.01) begin
+      report_error($sformatf("scenario: setup edge at %0.2f ns, planned for %0.2f ns", open_ns, planned_ns));
+    end
+
+    // window cycle of the reset's end, against the clk_sample phase of the request's edge
+    begin
+      real phase;
+      int region;
+      int bin;
+      phase = close_ns - sample_edge_ns;
+      phase = phase - period_ns * $floor(phase / period_ns);
+      region = int'($floor((offset - PHASE_FIRST_NS) / 40.0));
+      bin = int'($floor(phase / period_ns * PHASE_BINS));
+      if (region >= 0 && region < PHASE_REGIONS && bin >= 0 && bin < PHASE_BINS) phase_seen[region][bin] = 1'b1;
+    end
+    #1;
+    port.transfer(1'b1, address, written, data, error, aborted, 1'b0);
+    done_ns = $realtime - 1.0;
+
+    // wait until the model has seen the reset
+    if ($realtime < planned_ns + offset + 0.5) #(planned_ns + offset + 0.5 - $realtime);
+    port.wait_cycles(1);
+    model.expected_read(address, cleared, alternate, expected_error, is_status);
+    where = $sformatf("write of %h to %h, %0.1f ns reset from %0.1f to %0.1f ns", written, address, width,
+                      sample_reset_start_ns - open_ns, sample_reset_end_ns - open_ns);
+    if (old_contents == cleared || old_contents == written || cleared == written) begin
+      report_error($sformatf("scenario: %s, contents %h before the reset and %h after it", where, old_contents,
+                             cleared));
+    end
+
+    // response
+    taken_before = !aborted && !error && data == old_contents;
+    taken_after = !aborted && !error && data == cleared;
+    if (aborted) begin
+      report_error($sformatf("%s: access cut by presetn", where));
+    end else if (error) begin
+      phase_errors++;
+      if (data != 0) report_error($sformatf("%s: prdata %h with pslverr", where, data));
+      if (sample_reset_end_ns < open_ns - PHASE_GUARD_NS) begin
+        report_error($sformatf("%s: pslverr, though the reset ended before the setup phase", where));
+      end
+    end else if (data == written) begin
+      report_error($sformatf("%s: returned the value written, so the write was taken twice", where));
+    end else if (!taken_before && !taken_after) begin
+      report_error($sformatf("%s: returned %h, expected %h from before the reset or %h from after it", where,
+                             data, old_contents, cleared));
+    end
+    if (taken_before) begin
+      phase_before++;
+      if (sample_reset_start_ns < close_ns + PHASE_GUARD_NS) begin
+        report_error($sformatf("%s: returned the contents from before a reset that began ahead of the request",
+                               where));
+      end
+    end
+    if (taken_after) begin
+      phase_after++;
+      if (sample_reset_end_ns > close_ns + PHASE_GUARD_NS) begin
+        report_error($sformatf("%s: completed normally after the reset, which ended after the setup phase", where));
+      end
+    end
+    latency = (done_ns - sample_reset_end_ns) / 40.0;
+    if (latency > phase_latency_max) phase_latency_max = latency;
+    if (latency > 16.001) begin
+      report_error($sformatf("%s: answer %0.2f pclk cycles after the reset ended", where, latency));
+    end
+
+    // register afterwards, read by the first access after the reset
+    if (taken_after) model.write_register(address, written);
+    model.expected_read(address, expected, alternate, expected_error, is_status);
+    port.read(address, data, error);
+    if (error || (data != expected && data != alternate)) begin
+      report_error($sformatf("%s: register read %h afterwards with pslverr %0d, expected %h", where, data, error,
+                             expected));
+    end
+  endtask
+
+  // The register write or CTRL write that opens each step is also the second access after the
+  // step before.
+  task automatic phase_sweep(bit counter, real width, real step_ns, int steps);
+    bit [11:0] address;
+    string name;
+    if (counter) name = "HITS";
+    else name = "THRESH";
+    phase_before = 0;
+    phase_after = 0;
+    phase_errors = 0;
+    phase_latency_max = -100.0;
+    foreach (phase_seen[r, b]) phase_seen[r][b] = 1'b0;
+    address = counter ? 12'(12'h114 + 32 * PHASE_CHANNEL) : 12'h180;
+    for (int k = 0; k < steps; k++) begin
+      real offset;
+      offset = PHASE_FIRST_NS + step_ns * k;
+      if (counter) begin
+        // one hit, so the counter holds 1 before the reset
+        port.write(12'h004, 32'(1 << PHASE_CHANNEL));
+        port.wait_cycles(SETTLE_SAMPLES + 10);
+        scene.add_pulse(PHASE_CHANNEL, edge_count + 3, 1500, 1, 4.0);
+        port.wait_cycles(12);
+        phase_step(address, 32'hFFFF_0000 | k, offset, width);
+      end else begin
+        port.write(address, 32'(32'h3000 + k));
+        phase_step(address, 32'(32'hC000 + k), offset, width);
+      end
+    end
+    port.check(12'h004);
+    begin
+      int covered;
+      covered = 0;
+      foreach (phase_seen[r, b]) covered += phase_seen[r][b];
+      $display("rst_phase %s, %0.1f ns pulses: %0d of %0d window cycles and request phases covered", name, width,
+               covered, PHASE_REGIONS * PHASE_BINS);
+      if (covered < PHASE_REGIONS * PHASE_BINS) report_error("scenario: the sweep missed some request phases");
+    end
+    $display("rst_phase %s, %0.1f ns pulses: %0d steps, %0d taken before the reset, %0d after it, %0d with pslverr",
+             name, width, steps, phase_before, phase_after, phase_errors);
+    $display("rst_phase %s, %0.1f ns pulses: answer at most %0.2f pclk cycles after the reset ended", name, width,
+             phase_latency_max);
+  endtask
+
+  task automatic test_rst_phase();
+    phase_sweep(1'b0, 4.1, 1.1, 256);
+    phase_sweep(1'b0, 173.3, 1.1, 256);
+    phase_sweep(1'b1, 4.1, 1.7, 166);
+    phase_sweep(1'b1, 173.3, 1.7, 166);
+  endtask
+
   // APB RESET
   task automatic test_rst_apb();
     bit [11:0] target;
@@ -2577,6 +2752,7 @@
       "link": test_link();
       "pileup": test_pileup();
       "rst_sample": test_rst_sample();
+      "rst_phase": test_rst_phase();
       "rst_apb": test_rst_apb();
       "regs": test_regs();
       default: report_error($sformatf("unknown test %s", test_name));
