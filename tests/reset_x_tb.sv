// Reset from an unknown start: no control output may stay unknown once the resets have acted.
`timescale 1ns/1ps
module reset_x_tb;

    localparam real SAMPLE_PERIOD = 10.0;
    localparam real APB_PERIOD = 40.0;
    localparam int RESET_CYCLES = 8;     // pclk cycles with both resets asserted
    localparam int SETTLE_CYCLES = 2;    // pclk cycles before the first check
    localparam int RUN_CYCLES = 48;      // pclk cycles after the release
    localparam int REPORTED = 5;

    // DESIGN
    logic        clk_sample = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_sample_n = 1'bx;
    logic        presetn = 1'bx;
    wire  [31:0] ev_data;
    wire         ev_valid;
    wire         ev_last;
    wire         trig_out;
    wire  [31:0] prdata;
    wire         pready;
    wire         pslverr;
    wire  [7:0]  scan_out;

    ppu dut (
        .clk_sample  (clk_sample),
        .rst_sample_n(rst_sample_n),
        .adc_data    ('0),
        .ev_data     (ev_data),
        .ev_valid    (ev_valid),
        .ev_last     (ev_last),
        .ev_ready    (1'b0),
        .ts_time     ('0),
        .ext_valid   (1'b0),
        .trig_out    (trig_out),
        .pclk        (pclk),
        .presetn     (presetn),
        .psel        (1'b0),
        .penable     (1'b0),
        .pwrite      (1'b0),
        .paddr       ('0),
        .pwdata      ('0),
        .prdata      (prdata),
        .pready      (pready),
        .pslverr     (pslverr),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     ('0),
        .scan_out    (scan_out)
    );

    always #(SAMPLE_PERIOD / 2) clk_sample = ~clk_sample;
    always #(APB_PERIOD / 2) pclk = ~pclk;

    // RESETS
    // +skip_reset=sample, apb or both leaves that reset inactive, for a run that must fail.
    string skipped = "";
    bit    checking = 0;
    bit    finished = 0;

    initial begin
        void'($value$plusargs("skip_reset=%s", skipped));
        if (skipped != "" && skipped != "sample" && skipped != "apb" && skipped != "both")
            $fatal(1, "reset check: +skip_reset=%s is not sample, apb or both", skipped);

        #1;
        rst_sample_n = (skipped == "sample" || skipped == "both");
        presetn = (skipped == "apb" || skipped == "both");
        repeat (SETTLE_CYCLES) @(posedge pclk);
        checking = 1;
        repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge pclk);
        #(APB_PERIOD / 4);
        rst_sample_n = 1'b1;
        presetn = 1'b1;
        repeat (RUN_CYCLES) @(posedge pclk);
        finished = 1;
    end

    // CHECKS
    // Outputs are sampled at the falling edge of their own clock, away from the rising edge.
    int sample_checks = 0;
    int apb_checks = 0;
    int unknown_control = 0;
    int unknown_ev_data = 0;
    int unknown_prdata = 0;

    task automatic check_control(string name, logic value);
        if ($isunknown(value)) begin
            unknown_control++;
            if (unknown_control <= REPORTED) $display("reset check: %0.3f ns %s is %b", $realtime, name, value);
        end
    endtask

    always @(negedge clk_sample) begin
        if (checking && !finished) begin
            sample_checks++;
            check_control("ev_valid", ev_valid);
            check_control("ev_last", ev_last);
            check_control("trig_out", trig_out);
            if ($isunknown(ev_data)) unknown_ev_data++;
        end
    end

    always @(negedge pclk) begin
        if (checking && !finished) begin
            apb_checks++;
            check_control("pready", pready);
            check_control("pslverr", pslverr);
            if ($isunknown(prdata)) unknown_prdata++;
        end
    end

    // RESULT
    initial begin
        wait (finished);
        $display("reset check: %0d clk_sample and %0d pclk samples, %0d unknown control values",
                 sample_checks, apb_checks, unknown_control);
        $display("reset check: ev_data unknown in %0d samples, now %b", unknown_ev_data, ev_data);
        $display("reset check: prdata unknown in %0d samples, now %b", unknown_prdata, prdata);
        $display("reset check: now ev_valid %b ev_last %b trig_out %b pready %b pslverr %b",
                 ev_valid, ev_last, trig_out, pready, pslverr);
        if (sample_checks == 0 || apb_checks == 0) $fatal(1, "reset check: FAIL, no samples taken");
        if (unknown_control != 0) $fatal(1, "reset check: FAIL, %0d unknown control values", unknown_control);
        $display("reset check: PASS");
        $finish;
    end

endmodule
