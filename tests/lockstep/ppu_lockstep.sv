// Release 3.0 and release 4.0 side by side on the same inputs, compared at every output.
module ppu #(
    parameter int ENERGY_DEPTH = 16
) (
    // CONVERTER
    input  logic         clk_sample,
    input  logic         rst_sample_n,
    input  logic [111:0] adc_data,

    // EVENT STREAM
    output logic [31:0]  ev_data,
    output logic         ev_valid,
    output logic         ev_last,
    input  logic         ev_ready,

    // TIME AND VALIDATION
    input  logic [47:0]  ts_time,
    input  logic         ext_valid,

    // TRIGGER
    output logic         trig_out,

    // APB
    input  logic         pclk,
    input  logic         presetn,
    input  logic         psel,
    input  logic         penable,
    input  logic         pwrite,
    input  logic [11:0]  paddr,
    input  logic [31:0]  pwdata,
    output logic [31:0]  prdata,
    output logic         pready,
    output logic         pslverr,

    // TEST
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam int REPORTED = 10;          // differences printed in full
    localparam realtime SETTLE = 0.001ns;  // after an edge, once its updates have landed

    typedef struct packed {
        logic [31:0] ev_data;
        logic        ev_valid;
        logic        ev_last;
        logic        trig_out;
        logic [31:0] prdata;
        logic        pready;
        logic        pslverr;
        logic [7:0]  scan_out;
    } outputs_t;

    wire outputs_t old_outputs;   // release 3.0
    wire outputs_t new_outputs;   // release 4.0
    wire outputs_t shown;         // release 4.0 as passed out, with the planted delay

    // RELEASE 3.0
    r20_ppu #(
        .ENERGY_DEPTH(ENERGY_DEPTH)
    ) u_r20 (
        .clk_sample  (clk_sample),
        .rst_sample_n(rst_sample_n),
        .adc_data    (adc_data),
        .ev_data     (old_outputs.ev_data),
        .ev_valid    (old_outputs.ev_valid),
        .ev_last     (old_outputs.ev_last),
        .ev_ready    (ev_ready),
        .ts_time     (ts_time),
        .ext_valid   (ext_valid),
        .trig_out    (old_outputs.trig_out),
        .pclk        (pclk),
        .presetn     (presetn),
        .psel        (psel),
        .penable     (penable),
        .pwrite      (pwrite),
        .paddr       (paddr),
        .pwdata      (pwdata),
        .prdata      (old_outputs.prdata),
        .pready      (old_outputs.pready),
        .pslverr     (old_outputs.pslverr),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (old_outputs.scan_out)
    );

    // RELEASE 4.0
    r30_ppu #(
        .ENERGY_DEPTH(ENERGY_DEPTH)
    ) u_r30 (
        .clk_sample  (clk_sample),
        .rst_sample_n(rst_sample_n),
        .adc_data    (adc_data),
        .ev_data     (new_outputs.ev_data),
        .ev_valid    (new_outputs.ev_valid),
        .ev_last     (new_outputs.ev_last),
        .ev_ready    (ev_ready),
        .ts_time     (ts_time),
        .ext_valid   (ext_valid),
        .trig_out    (new_outputs.trig_out),
        .pclk        (pclk),
        .presetn     (presetn),
        .psel        (psel),
        .penable     (penable),
        .pwrite      (pwrite),
        .paddr       (paddr),
        .pwdata      (pwdata),
        .prdata      (new_outputs.prdata),
        .pready      (new_outputs.pready),
        .pslverr     (new_outputs.pslverr),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (new_outputs.scan_out)
    );

    // PLANTED DIFFERENCE
    // +lockstep_plant=NAME +lockstep_plant_ns=T delays release 4.0's NAME by one clk_sample cycle from the first
    // edge at or after T. The delay ends after the first cycle in which it shows, so exactly one cycle of the
    // output is late and the copy itself runs on undisturbed.
    string       plant_name = "";
    realtime     plant_ns = 0.0;
    outputs_t    plant_before;
    logic        plant_open = 1'b0;
    logic        plant_used = 1'b0;
    outputs_t    plant_mask;
    realtime     plant_shown_ns = -1.0;
    realtime     last_rise_ns = 0.0;

    initial begin
        void'($value$plusargs("lockstep_plant=%s", plant_name));
        void'($value$plusargs("lockstep_plant_ns=%f", plant_ns));
        plant_mask = '0;
        case (plant_name)
            "":         ;
            "ev_data":  plant_mask.ev_data = '1;
            "ev_valid": plant_mask.ev_valid = 1'b1;
            "ev_last":  plant_mask.ev_last = 1'b1;
            "trig_out": plant_mask.trig_out = 1'b1;
            default:    $fatal(1, "lockstep: no planted delay for output %s", plant_name);
        endcase
    end

    always @(posedge clk_sample) begin
        if (plant_open && !plant_used && ((new_outputs ^ plant_before) & plant_mask) !== '0) begin
            plant_used <= 1'b1;
            plant_shown_ns = last_rise_ns;
        end
        if (plant_name != "" && $realtime >= plant_ns) plant_open <= 1'b1;
        plant_before <= new_outputs;
        last_rise_ns = $realtime;
    end

    assign shown = plant_open && !plant_used ? (new_outputs & ~plant_mask) | (plant_before & plant_mask)
                                             : new_outputs;

    assign ev_data  = shown.ev_data;
    assign ev_valid = shown.ev_valid;
    assign ev_last  = shown.ev_last;
    assign trig_out = shown.trig_out;
    assign prdata   = shown.prdata;
    assign pready   = shown.pready;
    assign pslverr  = shown.pslverr;
    assign scan_out = shown.scan_out;

    // ARMING
    // A domain's outputs are compared from the first rising edge of its clock at which its reset port is low.
    // Both resets assert at once, so by then every register behind the outputs has taken its reset value in both
    // copies. Later resets stay under comparison.
    logic    sample_armed = 1'b0;
    logic    apb_armed = 1'b0;
    realtime sample_armed_ns = -1.0;
    realtime apb_armed_ns = -1.0;

    always @(posedge clk_sample) begin
        if (!sample_armed && rst_sample_n === 1'b0) begin
            sample_armed = 1'b1;
            sample_armed_ns = $realtime;
        end
    end

    always @(posedge pclk) begin
        if (!apb_armed && presetn === 1'b0) begin
            apb_armed = 1'b1;
            apb_armed_ns = $realtime;
        end
    end

    // COMPARISON
    longint comparisons = 0;
    longint differences = 0;
    longint first_difference_ps = -1;

    function automatic string printed(logic [31:0] value, int width);
        string digits;
        digits = $sformatf("%h", value);
        return $sformatf("%0d'h%s", width, digits.substr(8 - (width + 3) / 4, 7));
    endfunction

    function automatic void compare_one(string name, string point, logic armed, logic [31:0] old_value,
                                        logic [31:0] new_value, int width);
        if (!armed) return;
        comparisons++;
        if (old_value !== new_value) begin
            differences++;
            if (first_difference_ps < 0) first_difference_ps = longint'($realtime * 1000.0);
            if (differences <= REPORTED) begin
                $error("lockstep: %s differs at %0.3f ns (%s): release 3.0 %s, release 4.0 %s", name, $realtime,
                       point, printed(old_value, width), printed(new_value, width));
            end
        end
    endfunction

    function automatic void compare(string point);
        compare_one("ev_data", point, sample_armed, old_outputs.ev_data, shown.ev_data, 32);
        compare_one("ev_valid", point, sample_armed, 32'(old_outputs.ev_valid), 32'(shown.ev_valid), 1);
        compare_one("ev_last", point, sample_armed, 32'(old_outputs.ev_last), 32'(shown.ev_last), 1);
        compare_one("trig_out", point, sample_armed, 32'(old_outputs.trig_out), 32'(shown.trig_out), 1);
        compare_one("prdata", point, apb_armed, old_outputs.prdata, shown.prdata, 32);
        compare_one("pready", point, apb_armed, 32'(old_outputs.pready), 32'(shown.pready), 1);
        compare_one("pslverr", point, apb_armed, 32'(old_outputs.pslverr), 32'(shown.pslverr), 1);
        compare_one("scan_out", point, sample_armed && apb_armed, 32'(old_outputs.scan_out),
                    32'(shown.scan_out), 8);
    endfunction

    // Each edge is checked as it arrives, before any register has moved (the values held up to the edge), and
    // again once its updates have landed. Reset ports are checked after each change, since they act between edges.
    always @(posedge clk_sample) begin
        compare("before clk_sample rise");
        #(SETTLE) compare("after clk_sample rise");
    end

    always @(negedge clk_sample) begin
        compare("before clk_sample fall");
        #(SETTLE) compare("after clk_sample fall");
    end

    always @(posedge pclk) begin
        compare("before pclk rise");
        #(SETTLE) compare("after pclk rise");
    end

    always @(negedge pclk) begin
        compare("before pclk fall");
        #(SETTLE) compare("after pclk fall");
    end

    always @(rst_sample_n or presetn) begin
        #(SETTLE) compare("after a reset port change");
    end

    // SUMMARY
    final begin
        if (plant_name != "") begin
            if (plant_shown_ns >= 0.0) begin
                $display("lockstep: planted one-cycle delay of release 4.0's %s shown from %0.3f ns", plant_name,
                         plant_shown_ns);
            end else begin
                $display("lockstep: planted delay of release 4.0's %s never showed", plant_name);
            end
        end
        if (!sample_armed || !apb_armed) begin
            $display("lockstep: NOT ARMED (sample outputs %0s, APB outputs %0s)", sample_armed ? "armed" : "never",
                     apb_armed ? "armed" : "never");
        end else begin
            $display("lockstep: sample outputs compared from %0.3f ns, APB outputs from %0.3f ns", sample_armed_ns,
                     apb_armed_ns);
        end
        if (differences == 0) begin
            $display("lockstep: %0d differences in %0d comparisons", differences, comparisons);
        end else begin
            $display("lockstep: %0d differences in %0d comparisons, the first at %0.3f ns", differences, comparisons,
                     real'(first_difference_ps) / 1000.0);
        end
    end

endmodule
