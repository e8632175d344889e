// Waveform store: time-slot write crossbar, bank write and read-capture registers, eight banks.
module ppu_store (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             test_enable,

    // CHANNEL WRITES
    input  logic [7:0]       wr_valid,
    input  logic [7:0][2:0]  wr_bank,
    input  logic [7:0][7:0]  wr_row,
    input  logic [7:0][31:0] wr_data,
    output logic [7:0]       wr_ack,

    // READ
    input  logic [7:0]       rd_en,
    input  logic [7:0]       rd_row,
    output logic [7:0][31:0] rd_capture
);

    // WRITE SLOTS

    // In slot t, channel c owns bank (c + t) mod 8, so every bank has exactly one owner.
    logic [2:0] slot_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_q <= '0;
        end else begin
            slot_q <= slot_q + 3'd1;
        end
    end

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            wr_ack[c] = wr_valid[c] && wr_bank[c] == slot_q + 3'(c);
        end
    end

    // CROSSBAR

    logic [7:0]       bank_write;         // the bank is written at the next edge
    logic [7:0]       bank_valid_q;
    logic [7:0][7:0]  bank_row;
    logic [7:0][31:0] bank_data;
    logic [7:0][2:0]  owner;

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            owner[b]      = 3'(b) - slot_q;
            bank_write[b] = wr_ack[owner[b]];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_valid_q <= '0;
        end else begin
            bank_valid_q <= bank_write;
        end
    end

    // BANK REGISTERS

    // A write register loads only for a write of its bank. Between writes it keeps the
    // last word, which the bank does not sample.
    // A capture register loads in the cycle after a read of its bank. At any other edge
    // the macro's read data is unchanged and the register already holds it.
    // Both gates are open during reset, so a read cut short by the reset is still captured.
    logic [7:0]       read_select_q;      // the bank was read at the last edge
    logic [7:0]       write_select_q;     // the bank was written at the last edge
    logic [7:0][31:0] bank_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_select_q  <= '0;
            write_select_q <= '0;
        end else begin
            read_select_q  <= rd_en;
            write_select_q <= bank_valid_q;
        end
    end

    for (genvar b = 0; b < 8; b++) begin : g_bank
        logic        word_clock;
        logic        capture_clock;
        logic [7:0]  bank_row_q;
        logic [31:0] bank_data_q;
        logic [31:0] capture_q;

        clock_gate u_word_gate (
            .clk        (clk),
            .enable     (bank_write[b] | ~rst_n),
            .test_enable(test_enable),
            .gclk       (word_clock)
        );

        always_ff @(posedge word_clock) begin
            bank_row_q  <= wr_row[owner[b]];
            bank_data_q <= wr_data[owner[b]];
        end

        clock_gate u_capture_gate (
            .clk        (clk),
            .enable     (read_select_q[b] | ~rst_n),
            .test_enable(test_enable),
            .gclk       (capture_clock)
        );

        always_ff @(posedge capture_clock) begin
            capture_q <= bank_read[b];
        end

        assign bank_row[b]   = bank_row_q;
        assign bank_data[b]  = bank_data_q;
        assign rd_capture[b] = capture_q;
    end

    // BANKS

    sram_256x32 u_bank0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .test_enable(test_enable),
        .wr_en      (bank_valid_q[0]),
        .wr_last    (write_select_q[0]),
        .wr_row     (bank_row[0]),
        .wr_data    (bank_data[0]),
        .rd_en      (rd_en[0]),
        .rd_last    (read_select_q[0]),
        .rd_row     (rd_row),
        .rd_data    (bank_read[0])
    );

    sram_256x32 u_bank1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .test_enable(test_enable),
        .wr_en      (bank_valid_q[1]),
        .wr_last    (write_select_q[1]),
        .wr_row     (bank_row[1]),
        .wr_data    (bank_data[1]),
        .rd_en      (rd_en[1]),
        .rd_last    (read_select_q[1]),
        .rd_row     (rd_row),
        .rd_data    (bank_read[1])
    );

    sram_256x32 u_bank2 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .test_enable(test_enable),
        .wr_en      (bank_valid_q[2]),
        .wr_last    (write_select_q[2]),
        .wr_row     (bank_row[2]),
        .wr_data    (bank_data[2]),
        .rd_en      (rd_en[2]),
        .rd_last    (read_select_q[2]),
        .rd_row     (rd_row),
        .rd_data    (bank_read[2])
    );

    sram_256x32 u_bank3 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .test_enable(test_enable),
        .wr_en      (bank_valid_q[3]),
        .wr_last    (write_select_q[3]),
        .wr_row     (bank_row[3]),
        .wr_data    (bank_data[3]),
        .rd_en      (rd_en[3]),
        .rd_last    (read_select_q[3]),
        .rd_row     (rd_row),
        .rd_data    (bank_read[3])
    );

    sram_256x32 u_bank4 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .test_enable(test_enable),
        .wr_en      (bank_valid_q[4]),
        .wr_last    (write_select_q[4]),
        .wr_row     (bank_row[4]),
        .wr_data    (bank_data[4]),
        .rd_en      (rd_en[4]),
        .rd_last    (read_select_q[4]),
        .rd_row     (rd_row),
        .rd_data    (bank_read[4])
    );

    sram_256x32 u_bank5 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .test_enable(test_enable),
        .wr_en      (bank_valid_q[5]),
        .wr_last    (write_select_q[5]),
        .wr_row     (bank_row[5]),
        .wr_data    (bank_data[5]),
        .rd_en      (rd_en[5]),
        .rd_last    (read_select_q[5]),
        .rd_row     (rd_row),
        .rd_data    (bank_read[5])
    );

    sram_256x32 u_bank6 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .test_enable(test_enable),
        .wr_en      (bank_valid_q[6]),
        .wr_last    (write_select_q[6]),
        .wr_row     (bank_row[6]),
        .wr_data    (bank_data[6]),
        .rd_en      (rd_en[6]),
        .rd_last    (read_select_q[6]),
        .rd_row     (rd_row),
        .rd_data    (bank_read[6])
    );

    sram_256x32 u_bank7 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .test_enable(test_enable),
        .wr_en      (bank_valid_q[7]),
        .wr_last    (write_select_q[7]),
        .wr_row     (bank_row[7]),
        .wr_data    (bank_data[7]),
        .rd_en      (rd_en[7]),
        .rd_last    (read_select_q[7]),
        .rd_row     (rd_row),
        .rd_data    (bank_read[7])
    );

endmodule
