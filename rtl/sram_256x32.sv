// One bank of the waveform store: 256 words of 32 bits, write port and read port.
module sram_256x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_enable,
    // WRITE PORT
    input  logic        wr_en,
    input  logic        wr_last,            // the port was selected at the last edge
    input  logic [7:0]  wr_row,
    input  logic [31:0] wr_data,
    // READ PORT
    input  logic        rd_en,
    input  logic        rd_last,            // the port was selected at the last edge
    input  logic [7:0]  rd_row,
    output logic [31:0] rd_data
);

    // PORT CLOCKS

    // A port gets a clock edge in a cycle that selects it and in the cycle after. The
    // macro registers the select at the rising edge and keeps the accessed row's word
    // line on while the clock is low, so a clock stopped right after an access would
    // leave the row open. The deselected edge after each access closes it, as every
    // edge did with a free-running clock. Both gates are open during reset for the same
    // reason. Otherwise the macro ignores a deselected edge, and rd_data keeps the last
    // word read until the next read.
    logic write_clock;
    logic read_clock;

    clock_gate u_write_gate (
        .clk        (clk),
        .enable     (wr_en | wr_last | ~rst_n),
        .test_enable(test_enable),
        .gclk       (write_clock)
    );

    clock_gate u_read_gate (
        .clk        (clk),
        .enable     (rd_en | rd_last | ~rst_n),
        .test_enable(test_enable),
        .gclk       (read_clock)
    );

    // PORT SELECTS

    // Both ports are deselected while scan_en is high, so a scan load neither
    // writes the store nor reads it from the random values in the chains. In a
    // capture cycle the selects and rows come from scan-loaded state, which can
    // meet on one row, and the macro then returns undefined read data. The read
    // port is deselected in that case. In functional use the slot schedule keeps
    // the two ports off one row, and test_enable is low there.
    logic same_row;
    logic write_select;
    logic read_select;

    assign same_row     = wr_row == rd_row;
    assign write_select = wr_en && !scan_en;
    assign read_select  = rd_en && !scan_en && !(test_enable && wr_en && same_row);

    // MACRO

    logic [31:0] unused_dout0;

    // Port 0 only writes, so its read data is left open. Port 1 only reads.
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (write_clock),
        .csb0   (!write_select),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (wr_row),
        .din0   (wr_data),
        .dout0  (unused_dout0),
        .clk1   (read_clock),
        .csb1   (!read_select),
        .addr1  (rd_row),
        .dout1  (rd_data)
    );

endmodule
