// Coincidence unit as the channels drive and read it, for the equivalence of the two releases.
module ppu_coinc_seen (
    input  logic            clk,
    input  logic            rst_n,
    input  logic [47:0]     ts_time,
    input  logic            ext_valid,
    input  logic [7:0]      cfg_window,
    input  logic [3:0]      cfg_min_mult,
    input  logic            cfg_val_en,
    output logic [1:0]      sample_phase,
    input  logic [7:0]      trig,
    input  logic [7:0]      hit_captured,
    output logic [47:0]     ts_at_trig,
    output logic [7:0]      dec_valid,
    output logic [7:0]      dec_accept_seen,
    output logic [7:0]      dec_validated_seen,
    output logic [7:0][3:0] dec_mult_seen,
    output logic            trig_out
);

    logic [7:0]      dec_accept;
    logic [7:0]      dec_validated;
    logic [7:0][3:0] dec_mult;

    // Release 2.0's unit has a test enable, which release 1.3's lacks. The implicit connection takes it where
    // the port exists and leaves it alone where not.
    wire test_enable = 1'b0;

    // A captured hit is always a hit of its channel.
    ppu_coinc u_coinc (
        .*,
        .hit_captured(hit_captured & trig)
    );

    // The capture reads the decision only in the cycle of dec_valid.
    for (genvar c = 0; c < 8; c++) begin : g_seen
        assign dec_accept_seen[c]    = dec_valid[c] && dec_accept[c];
        assign dec_validated_seen[c] = dec_valid[c] && dec_validated[c];
        assign dec_mult_seen[c]      = dec_valid[c] ? dec_mult[c] : 4'd0;
    end

endmodule
