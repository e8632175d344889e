// Coincidence window, external validation and the accept decision for every captured hit.
module ppu_coinc (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            test_enable,
    input  logic [47:0]     ts_time,
    input  logic            ext_valid,

    // CONFIGURATION
    input  logic [7:0]      cfg_window,
    input  logic [3:0]      cfg_min_mult,
    input  logic            cfg_val_en,

    // CHANNELS
    output logic [1:0]      sample_phase,     // n mod 4 of the sample in the input registers
    input  logic [7:0]      trig,
    input  logic [7:0]      hit_captured,
    output logic [47:0]     ts_at_trig,
    output logic [7:0]      dec_valid,
    output logic [7:0]      dec_accept,
    output logic [7:0]      dec_validated,
    output logic [7:0][3:0] dec_mult,
    output logic            trig_out
);

    // SAMPLE PHASE

    // Edges 0 and 1 fall in the reset release, so the count leaves reset at 1 and reads 2
    // for sample 2, the first one taken.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_phase <= 2'd1;
        end else begin
            sample_phase <= sample_phase + 2'd1;
        end
    end

    // TIME AND VALIDATION

    // Both are delayed to the trig cycle, two edges after the input register.
    logic [2:0][47:0] time_line;
    logic [2:0]       valid_line;
    logic             valid_at_trig;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_line  <= '0;
            valid_line <= '0;
        end else begin
            time_line  <= {time_line[1:0], ts_time};
            valid_line <= {valid_line[1:0], ext_valid};
        end
    end

    assign ts_at_trig    = time_line[2];
    assign valid_at_trig = valid_line[2];

    // LOCAL TRIGGER

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trig_out <= 1'b0;
        end else begin
            trig_out <= |trig;
        end
    end

    // HIT AGES

    // Samples since each channel's last hit, held at 256 once no window can reach it.
    logic [7:0][8:0] age;
    logic [7:0]      near;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            age <= {8{9'd256}};
        end else begin
            for (int c = 0; c < 8; c++) begin
                if (trig[c]) begin
                    age[c] <= 9'd1;
                end else if (!age[c][8]) begin
                    age[c] <= age[c] + 9'd1;
                end
            end
        end
    end

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            near[c] = trig[c] || age[c] <= 9'(cfg_window);
        end
    end

    // PENDING HITS

    // A captured hit keeps the channels seen so far and counts the rest of its window.
    // Its decision is read out once the count is zero. The dead time is longer than the
    // window, so a channel has at most one hit pending.
    logic [7:0]      pending;
    logic [7:0][7:0] remaining;
    logic [7:0][7:0] seen;
    logic [7:0]      validated;
    logic [7:0][3:0] min_mult_q;
    logic [7:0]      val_en_q;
    logic            pending_clock;

    // A hit is captured only in a trigger cycle. The triggers open the gate in its place,
    // because they come from registers and the capture comes late through the page grant.
    clock_gate u_pending_gate (
        .clk        (clk),
        .enable     ((trig != '0) | (pending != '0) | ~rst_n),
        .test_enable(test_enable),
        .gclk       (pending_clock)
    );

    always_ff @(posedge pending_clock or negedge rst_n) begin
        if (!rst_n) begin
            pending    <= '0;
            remaining  <= '0;
            seen       <= '0;
            validated  <= '0;
            min_mult_q <= '0;
            val_en_q   <= '0;
        end else begin
            if (!test_enable) begin
                assert ((hit_captured & pending) == '0);
            end
            for (int p = 0; p < 8; p++) begin
                if (hit_captured[p]) begin
                    pending[p]    <= 1'b1;
                    remaining[p]  <= cfg_window;
                    seen[p]       <= near;
                    validated[p]  <= valid_at_trig;
                    min_mult_q[p] <= cfg_min_mult;
                    val_en_q[p]   <= cfg_val_en;
                end else if (pending[p]) begin
                    if (remaining[p] != '0) begin
                        remaining[p] <= remaining[p] - 8'd1;
                        seen[p]      <= seen[p] | trig;
                        validated[p] <= validated[p] || valid_at_trig;
                    end else begin
                        pending[p] <= 1'b0;
                    end
                end
            end
        end
    end

    // DECISION

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            dec_mult[p] = '0;
            for (int c = 0; c < 8; c++) begin
                dec_mult[p] = dec_mult[p] + 4'(seen[p][c]);
            end
            dec_valid[p]     = pending[p] && remaining[p] == '0;
            dec_validated[p] = validated[p];
            dec_accept[p]    = dec_mult[p] >= min_mult_q[p] && (validated[p] || !val_en_q[p]);
        end
    end

endmodule
