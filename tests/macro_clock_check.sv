// Every access of a store macro port must be followed by a clock edge at that port.
module macro_port_monitor #(
    parameter string NAME = ""
) (
    input logic clk,
    input logic port_clk,
    input logic csb
);

    logic rose;
    logic selected;
    logic pending;
    int   accesses;
    int   unclosed;

    initial begin
        rose     = 1'b0;
        selected = 1'b0;
        pending  = 1'b0;
        accesses = 0;
        unclosed = 0;
    end

    always @(posedge port_clk) begin
        rose     = 1'b1;
        selected = (csb === 1'b0);
    end

    // Judged in the middle of each cycle, after the port's edge of that cycle.
    always @(negedge clk) begin
        if (pending && !rose) begin
            unclosed++;
            if (unclosed <= 5) begin
                $display("macro clock check: %s access in the cycle before %0t has no edge after it", NAME, $realtime);
            end
        end
        pending = rose && selected;
        if (pending) begin
            accesses++;
        end
        rose     = 1'b0;
        selected = 1'b0;
    end

endmodule

// BANK PATHS
// The flat netlist keeps each macro as one escaped instance name, which only a space ends,
// so every use below puts a space before the pin.
`ifdef MACRO_CHECK_NETLIST
`define STORE_BANK0 ppu_tb.dut.\u_store.u_bank0.u_macro
`define STORE_BANK1 ppu_tb.dut.\u_store.u_bank1.u_macro
`define STORE_BANK2 ppu_tb.dut.\u_store.u_bank2.u_macro
`define STORE_BANK3 ppu_tb.dut.\u_store.u_bank3.u_macro
`define STORE_BANK4 ppu_tb.dut.\u_store.u_bank4.u_macro
`define STORE_BANK5 ppu_tb.dut.\u_store.u_bank5.u_macro
`define STORE_BANK6 ppu_tb.dut.\u_store.u_bank6.u_macro
`define STORE_BANK7 ppu_tb.dut.\u_store.u_bank7.u_macro
`else
`define STORE_BANK0 ppu_tb.dut.u_store.u_bank0.u_macro
`define STORE_BANK1 ppu_tb.dut.u_store.u_bank1.u_macro
`define STORE_BANK2 ppu_tb.dut.u_store.u_bank2.u_macro
`define STORE_BANK3 ppu_tb.dut.u_store.u_bank3.u_macro
`define STORE_BANK4 ppu_tb.dut.u_store.u_bank4.u_macro
`define STORE_BANK5 ppu_tb.dut.u_store.u_bank5.u_macro
`define STORE_BANK6 ppu_tb.dut.u_store.u_bank6.u_macro
`define STORE_BANK7 ppu_tb.dut.u_store.u_bank7.u_macro
`endif

module macro_clock_check;

    // PORTS OF EVERY BANK
    macro_port_monitor #(.NAME("bank0 write")) u_write0 (ppu_tb.clk_sample, `STORE_BANK0 .clk0, `STORE_BANK0 .csb0);
    macro_port_monitor #(.NAME("bank1 write")) u_write1 (ppu_tb.clk_sample, `STORE_BANK1 .clk0, `STORE_BANK1 .csb0);
    macro_port_monitor #(.NAME("bank2 write")) u_write2 (ppu_tb.clk_sample, `STORE_BANK2 .clk0, `STORE_BANK2 .csb0);
    macro_port_monitor #(.NAME("bank3 write")) u_write3 (ppu_tb.clk_sample, `STORE_BANK3 .clk0, `STORE_BANK3 .csb0);
    macro_port_monitor #(.NAME("bank4 write")) u_write4 (ppu_tb.clk_sample, `STORE_BANK4 .clk0, `STORE_BANK4 .csb0);
    macro_port_monitor #(.NAME("bank5 write")) u_write5 (ppu_tb.clk_sample, `STORE_BANK5 .clk0, `STORE_BANK5 .csb0);
    macro_port_monitor #(.NAME("bank6 write")) u_write6 (ppu_tb.clk_sample, `STORE_BANK6 .clk0, `STORE_BANK6 .csb0);
    macro_port_monitor #(.NAME("bank7 write")) u_write7 (ppu_tb.clk_sample, `STORE_BANK7 .clk0, `STORE_BANK7 .csb0);
    macro_port_monitor #(.NAME("bank0 read")) u_read0 (ppu_tb.clk_sample, `STORE_BANK0 .clk1, `STORE_BANK0 .csb1);
    macro_port_monitor #(.NAME("bank1 read")) u_read1 (ppu_tb.clk_sample, `STORE_BANK1 .clk1, `STORE_BANK1 .csb1);
    macro_port_monitor #(.NAME("bank2 read")) u_read2 (ppu_tb.clk_sample, `STORE_BANK2 .clk1, `STORE_BANK2 .csb1);
    macro_port_monitor #(.NAME("bank3 read")) u_read3 (ppu_tb.clk_sample, `STORE_BANK3 .clk1, `STORE_BANK3 .csb1);
    macro_port_monitor #(.NAME("bank4 read")) u_read4 (ppu_tb.clk_sample, `STORE_BANK4 .clk1, `STORE_BANK4 .csb1);
    macro_port_monitor #(.NAME("bank5 read")) u_read5 (ppu_tb.clk_sample, `STORE_BANK5 .clk1, `STORE_BANK5 .csb1);
    macro_port_monitor #(.NAME("bank6 read")) u_read6 (ppu_tb.clk_sample, `STORE_BANK6 .clk1, `STORE_BANK6 .csb1);
    macro_port_monitor #(.NAME("bank7 read")) u_read7 (ppu_tb.clk_sample, `STORE_BANK7 .clk1, `STORE_BANK7 .csb1);

    // SUMMARY
    final begin
        int accesses;
        int unclosed;

        accesses = u_write0.accesses + u_write1.accesses + u_write2.accesses + u_write3.accesses
            + u_write4.accesses + u_write5.accesses + u_write6.accesses + u_write7.accesses
            + u_read0.accesses + u_read1.accesses + u_read2.accesses + u_read3.accesses
            + u_read4.accesses + u_read5.accesses + u_read6.accesses + u_read7.accesses;
        unclosed = u_write0.unclosed + u_write1.unclosed + u_write2.unclosed + u_write3.unclosed
            + u_write4.unclosed + u_write5.unclosed + u_write6.unclosed + u_write7.unclosed
            + u_read0.unclosed + u_read1.unclosed + u_read2.unclosed + u_read3.unclosed
            + u_read4.unclosed + u_read5.unclosed + u_read6.unclosed + u_read7.unclosed;
        if (accesses == 0 || unclosed != 0) begin
            $display("macro clock check: FAIL, %0d accesses, %0d without an edge after them", accesses, unclosed);
            $error("macro clock check failed");
        end else begin
            $display("macro clock check: PASS, %0d accesses, each followed by an edge", accesses);
        end
    end

endmodule
