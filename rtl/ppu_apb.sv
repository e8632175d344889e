// APB slave that passes each access to the register file by a four-phase handshake.
module ppu_apb (
    input  logic        pclk,
    input  logic        presetn_sync,
    input  logic        rst_sample_n_raw,   // port, for the own copy of the sample reset
    input  logic        test_mode,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [11:0] paddr,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,
    output logic        req,
    output logic [9:0]  req_addr,
    output logic [31:0] req_wdata,
    output logic        req_write,
    input  logic        ack,
    input  logic [31:0] ack_rdata,
    input  logic        ack_error
);

    // SYNCHRONIZERS

    logic sample_copy_n;
    logic sample_up;
    logic ack_sync;

    reset_sync u_sample_copy (
        .clk      (pclk),
        .arst_n   (rst_sample_n_raw),
        .test_mode(test_mode),
        .rst_n    (sample_copy_n)
    );

    // The copy is read through a synchronizer so that its asynchronous assertion reaches the state below at a clock edge.
    sync_2ff #(
        .RESET_VALUE(1'b0)
    ) u_sample_sync (
        .clk  (pclk),
        .rst_n(presetn_sync),
        .d    (sample_copy_n),
        .q    (sample_up)
    );

    // Comes out of reset high, so the bridge waits to see the acknowledge of a cut access fall.
    sync_2ff #(
        .RESET_VALUE(1'b1)
    ) u_ack_sync (
        .clk  (pclk),
        .rst_n(presetn_sync),
        .d    (ack),
        .q    (ack_sync)
    );

    // ACCESS STATE

    logic       pending;
    logic [1:0] age;            // edges since the access was first seen, saturating
    logic [1:0] launch_age;     // edges since the request was raised, 3 if it never was
    logic [1:0] guard;          // edges left before a cut request may be raised again
    logic       launch;
    logic       answered;
    logic       cut;
    logic       late_reset;
    logic       finish_normal;
    logic       finish_error;

    assign pending = psel & ~pready;

    assign answered = req & ack_sync;

    assign finish_normal = pending & answered;

    assign cut = req & ~ack_sync & ~sample_up;

    // The synchronized copy lags the port by two edges on assertion and four on release.
    // A reset first seen within two edges of the request may have ended before it, and the
    // register file may then take the request, so it is raised again rather than failed.
    // A reset still seen three edges after the start, with no request in flight, overlapped the access.
    assign late_reset = req ? (launch_age >= 2'd2) : ((age == 2'd3) & (launch_age == 2'd3));

    assign finish_error = pending & ~sample_up & ~answered & late_reset;

    assign launch = pending & ~req & sample_up & ~ack_sync & (guard == 2'd0);

    always_ff @(posedge pclk or negedge presetn_sync) begin
        if (!presetn_sync) begin
            age <= 2'd0;
        end else if (!pending) begin
            age <= 2'd0;
        end else if (age != 2'd3) begin
            age <= age + 2'd1;
        end
    end

    always_ff @(posedge pclk or negedge presetn_sync) begin
        if (!presetn_sync) begin
            launch_age <= 2'd3;
        end else if (!pending) begin
            launch_age <= 2'd3;
        end else if (launch) begin
            launch_age <= 2'd0;
        end else if (launch_age != 2'd3) begin
            launch_age <= launch_age + 2'd1;
        end
    end

    // After a cut the sample side may still answer the old request, so its acknowledge is
    // ignored until it has had time to fall and pass the synchronizer.
    always_ff @(posedge pclk or negedge presetn_sync) begin
        if (!presetn_sync) begin
            guard <= 2'd3;
        end else if (cut) begin
            guard <= 2'd3;
        end else if (guard != 2'd0) begin
            guard <= guard - 2'd1;
        end
    end

    // REQUEST

    always_ff @(posedge pclk or negedge presetn_sync) begin
        if (!presetn_sync) begin
            req <= 1'b0;
        end else if (launch) begin
            req <= 1'b1;
        end else if (answered || cut) begin
            req <= 1'b0;
        end
    end

    // Held without reset so that a reset on either side never changes what the register file samples.
    // The bridge has no scan_en, and test_mode alone opens the gate in every test mode.
    logic hold_clock;

    clock_gate u_hold_gate (
        .clk        (pclk),
        .enable     (launch),
        .test_enable(test_mode),
        .gclk       (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
        req_addr <= paddr[11:2];
        req_wdata <= pwdata;
        req_write <= pwrite;
    end

    // RESPONSE

    always_ff @(posedge pclk or negedge presetn_sync) begin
        if (!presetn_sync) begin
            pready <= 1'b0;
            pslverr <= 1'b0;
            prdata <= '0;
        end else begin
            pready <= finish_normal | finish_error;
            pslverr <= finish_error | (finish_normal & ack_error);
            prdata <= finish_normal ? ack_rdata : '0;
        end
    end

    // CHECKS

    logic unused_byte_offset;

    assign unused_byte_offset = ^paddr[1:0];

    response_in_access_phase : assert property (@(posedge pclk) pready |-> psel && penable);

endmodule
