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
    logic       held;           // request kept up across a sample reset that began before it
    logic [1:0] settle;         // edges with the sample side back, saturating
    logic       waited;         // three edges into the access, with no request for three edges
    logic       overdue;        // waited already at the edge before
    logic       launch;
    logic       answered;
    logic       cut;
    logic       late_reset;
    logic       finish_normal;
    logic       finish_error;

    assign pending = psel & ~pready;

    assign answered = req & ack_sync;

    assign finish_normal = pending & answered;

    // The synchronized copy lags the port by two edges on assertion and four on release,
    // one more when its first stage resolves late.
    // A reset first seen within two edges of the launch began before the request rose, so the
    // register file cannot have taken it before the reset, but may take it once after. The
    // request is then held until the sample side has been back for three edges, long enough
    // for that acknowledge to arrive, and is raised again only if none came. If the sample
    // side is still down four edges after the launch, the access fails: either the register
    // file was in reset when the request rose and never takes it, or a second reset has
    // cleared a take together with its acknowledge.
    // A reset first seen later may have followed a take whose acknowledge it cleared, so the
    // access fails at once and the request is never raised again.
    assign late_reset = held ? (launch_age == 2'd3) : (launch_age >= 2'd2);

    assign cut = req & ~ack_sync & (sample_up ? (held & (settle == 2'd3)) : late_reset);

    // With no request in flight, a reset still seen four edges after the start overlapped the
    // access. The copy lags a reset that ended before the setup cycle by at most four edges,
    // the last when its first stage resolves late, so such an access waits and runs normally.
    assign waited = (age == 2'd3) & (launch_age == 2'd3);

    assign finish_error = pending & ~answered & ~sample_up & (req ? late_reset : (waited & overdue));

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

    always_ff @(posedge pclk or negedge presetn_sync) begin
        if (!presetn_sync) begin
            held <= 1'b0;
        end else if (!req || answered || cut) begin
            held <= 1'b0;
        end else if (!sample_up && launch_age < 2'd2) begin
            held <= 1'b1;
        end
    end

    always_ff @(posedge pclk or negedge presetn_sync) begin
        if (!presetn_sync) begin
            overdue <= 1'b0;
        end else begin
            overdue <= waited;
        end
    end

    always_ff @(posedge pclk or negedge presetn_sync) begin
        if (!presetn_sync) begin
            settle <= 2'd0;
        end else if (!held || !sample_up) begin
            settle <= 2'd0;
        end else if (settle != 2'd3) begin
            settle <= settle + 2'd1;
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

    response_in_access_phase : assert property (@(posedge pclk) disable iff (test_mode) pready |-> psel && penable);

endmodule
