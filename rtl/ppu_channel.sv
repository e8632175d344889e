// One converter channel: input register, fast filter, trigger, baseline and dead time.
module ppu_channel #(
    parameter int CHANNEL      = 0,
    parameter int ENERGY_DEPTH = 24
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_enable,
    input  logic [13:0]       adc_sample,

    // CONFIGURATION
    input  logic              cfg_enable,
    input  logic              cfg_polarity,
    input  logic [15:0]       cfg_thresh,
    input  logic [1:0]        cfg_fast_len,
    input  logic [2:0]        cfg_fast_gap,
    input  logic [3:0]        cfg_bl_shift,
    input  logic [2:0]        cfg_cfd_delay,
    input  logic [1:0]        cfg_cfd_frac,
    input  logic [1:0]        cfg_decim,
    input  logic [5:0]        cfg_rise,
    input  logic [5:0]        cfg_flat,
    input  logic [15:0]       cfg_decay,
    input  logic [4:0]        cfg_trace_len,
    input  logic [4:0]        cfg_pretrig,
    input  logic [7:0]        cfg_window,
    input  logic [1:0]        sample_phase,     // n mod 4 of the sample in the input register

    // COINCIDENCE
    output logic              trig,
    output logic              hit_captured,
    input  logic [47:0]       ts_at_trig,
    input  logic              dec_valid,
    input  logic              dec_accept,
    input  logic              dec_validated,
    input  logic [3:0]        dec_mult,

    // PAGE MANAGER
    output logic              resv_req,
    output logic [3:0]        resv_pages,
    input  logic              resv_grant,
    output logic              alloc_req,
    input  logic              alloc_grant,
    input  logic [6:0]        alloc_page,
    output logic              complete_req,
    output logic [6:0]        complete_first,
    output logic [6:0]        complete_last,
    input  logic              complete_ack,
    output logic              return_req,
    output logic [6:0]        return_first,
    output logic [6:0]        return_last,
    input  logic              return_ack,
    output logic [3:0]        unreserve_pages,

    // STORE WRITE
    output logic              wr_valid,
    output logic [2:0]        wr_bank,
    output logic [7:0]        wr_row,
    output logic [31:0]       wr_data,
    input  logic              wr_ack,

    // COUNTERS
    output logic              cnt_hit,
    output logic              cnt_pileup,
    output logic              cnt_drop,
    output logic              cnt_accept,
    output logic              cnt_reject
);

    // RAW LINE

    // Entry 0 is the input register, so entry i holds sample n - i after edge n.
    logic [31:0][13:0] raw_line;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            raw_line <= '0;
        end else begin
            raw_line <= {raw_line[30:0], adc_sample};
        end
    end

    // FILTER RESTART

    // The fast filter is a running sum, so a new length, gap or polarity would leave a
    // constant error in it. It restarts from an all-zero history instead and counts as
    // disabled for 31 samples, until every filter value that the trigger and the CFD can
    // read has been built from real samples.
    logic [5:0] filter_setting;
    logic [5:0] filter_setting_q;
    logic       filter_primed;       // low in the cycle that leaves reset
    logic       filter_restart;
    logic [4:0] settle_count;        // samples in the line since the restart, minus one
    logic       settled;
    logic       enabled;

    assign filter_setting = {cfg_polarity, cfg_fast_gap, cfg_fast_len};
    assign filter_restart = filter_primed && filter_setting != filter_setting_q;
    assign settled        = settle_count == 5'd31;
    assign enabled        = cfg_enable && settled;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filter_setting_q <= '0;
            filter_primed    <= 1'b0;
            settle_count     <= 5'd31;
        end else begin
            filter_setting_q <= filter_setting;
            filter_primed    <= 1'b1;
            if (filter_restart) begin
                settle_count <= '0;
            end else if (!settled) begin
                settle_count <= settle_count + 5'd1;
            end
        end
    end

    // FILTER TAPS

    // Taps for f[n] are taken one cycle early, so sample n - k sits in entry k - 1.
    logic [3:0]  fast_length;
    logic [2:0]  lead_index;          // L - 1
    logic [3:0]  gap_index_q;         // L + G - 1
    logic [4:0]  tail_index_q;        // 2L + G - 1
    logic [13:0] lead_sample;
    logic [13:0] gap_sample;
    logic [13:0] tail_sample;
    logic        lead_real;
    logic        gap_real;
    logic        tail_real;
    logic [17:0] lead_term;
    logic [17:0] gap_term;
    logic [17:0] tail_term;
    logic [17:0] partial_q;           // f[n] - f[n-1] without its newest sample

    assign fast_length = 4'd1 << cfg_fast_len;
    assign lead_index  = 3'(fast_length - 4'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gap_index_q  <= '0;
            tail_index_q <= '0;
        end else begin
            gap_index_q  <= fast_length + 4'(cfg_fast_gap) - 4'd1;
            tail_index_q <= {fast_length, 1'b0} + 5'(cfg_fast_gap) - 5'd1;
        end
    end

    always_comb begin
        case (cfg_fast_len)
            2'd0:    lead_sample = raw_line[0];
            2'd1:    lead_sample = raw_line[1];
            2'd2:    lead_sample = raw_line[3];
            default: lead_sample = raw_line[7];
        endcase
    end

    // Entries past the deepest tap read as zero, so they cost no mux inputs.
    logic [15:0][13:0] gap_choices;
    logic [31:0][13:0] tail_choices;

    assign gap_choices  = {14'd0, raw_line[14:0]};
    assign tail_choices = {126'd0, raw_line[22:0]};
    assign gap_sample   = gap_choices[gap_index_q];
    assign tail_sample  = tail_choices[tail_index_q];

    // A tap that still holds a sample from before the restart reads as zero.
    assign lead_real = !filter_restart && 5'(lead_index) <= settle_count;
    assign gap_real  = !filter_restart && 5'(gap_index_q) <= settle_count;
    assign tail_real = !filter_restart && tail_index_q <= settle_count;

    // With s the polarity sign, partial_q = s * (x[n-2L-G] - x[n-L] - x[n-L-G]). The sign is
    // applied by inverting taps and adding the carries, so an all-zero history gives zero
    // in either polarity.
    assign lead_term = {18{!cfg_polarity}} ^ {4'd0, lead_real ? lead_sample : 14'd0};
    assign gap_term  = {18{!cfg_polarity}} ^ {4'd0, gap_real ? gap_sample : 14'd0};
    assign tail_term = {18{cfg_polarity}} ^ {4'd0, tail_real ? tail_sample : 14'd0};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_q <= '0;
        end else begin
            partial_q <= lead_term + gap_term + tail_term + (cfg_polarity ? 18'd1 : 18'd2);
        end
    end

    // FAST FILTER

    logic [17:0]        newest_term;
    logic signed [17:0] filter_q;       // f[n] after edge n + 1

    assign newest_term = {18{cfg_polarity}} ^ {4'd0, raw_line[0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filter_q <= '0;
        end else if (filter_restart) begin
            filter_q <= '0;
        end else begin
            filter_q <= filter_q + newest_term + partial_q + 18'(cfg_polarity);
        end
    end

    // TRIGGER

    logic above;
    logic above_q;

    assign above = filter_q > $signed({2'b00, cfg_thresh});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            above_q <= 1'b0;
            trig    <= 1'b0;
        end else begin
            above_q <= above;
            trig    <= enabled && above && !above_q;
        end
    end

    // BASELINE

    // floor((64x - B) / 2^s) is formed as floor(64x / 2^s) - floor(B / 2^s), less one when
    // the low s bits of 64x are below those of B. The shifts and the compare then run side
    // by side instead of after a subtraction, which keeps the loop within one cycle.
    logic [13:0] level;              // x[n] with the polarity applied
    logic [19:0] level_scaled;
    logic [19:0] baseline_q;         // B[n + 1] after edge n + 2, 6 fraction bits
    logic [19:0] baseline_scaled;
    logic [19:0] low_mask;
    logic        borrow;

    assign level           = raw_line[1] ^ {14{cfg_polarity}};
    assign level_scaled    = {level, 6'd0} >> cfg_bl_shift;
    assign baseline_scaled = baseline_q >> cfg_bl_shift;
    assign low_mask        = ~(20'hfffff << cfg_bl_shift);
    assign borrow          = ({level, 6'd0} & low_mask) < (baseline_q & low_mask);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            baseline_q <= '0;
        end else if (!enabled) begin
            baseline_q <= {level, 6'd0};
        end else if (!above) begin
            baseline_q <= baseline_q + level_scaled + ~baseline_scaled + 20'(!borrow);
        end
    end

    // DEAD TIME

    logic       busy;
    logic       hit;
    logic       started;
    logic       capture_idle;
    logic       starting_q;
    logic [1:0] decim_shift;             // log2 of D
    logic [1:0] trigger_phase;           // n_t mod D
    logic [6:0] energy_blocks;           // K + floor(F / 2) + 1
    logic [8:0] energy_span;
    logic signed [9:0] trace_span_q;     // N - P
    logic [7:0] window_q;
    logic [8:0] energy_span_q;           // (m_e + 1) * D - n_t
    logic [8:0] longest_span;
    logic [8:0] dead_count;              // busy samples left, this one included

    assign decim_shift = cfg_decim[1] ? 2'd2 : {1'b0, cfg_decim[0]};

    // The input register holds sample n_t + 2 while trig is high.
    always_comb begin
        case (decim_shift)
            2'd0:    trigger_phase = 2'd0;
            2'd1:    trigger_phase = {1'b0, sample_phase[0]};
            default: trigger_phase = sample_phase ^ 2'b10;
        endcase
    end

    assign energy_blocks = 7'(cfg_rise) + 7'(cfg_flat[5:1]) + 7'd1;
    assign energy_span   = (9'(energy_blocks) << decim_shift) - 9'(trigger_phase);

    always_comb begin
        longest_span = 9'(window_q);
        if (trace_span_q > $signed(10'(longest_span))) begin
            longest_span = trace_span_q[8:0];
        end
        if (energy_span_q > longest_span) begin
            longest_span = energy_span_q;
        end
    end

    assign busy = starting_q || dead_count != '0;
    assign hit  = trig && !busy;

    // Settings are taken in the hit cycle and the count is loaded one cycle later, while
    // starting_q covers sample n_t + 1.
    logic span_clock;

    clock_gate u_span_gate (
        .clk        (clk),
        .enable     (hit | ~rst_n),
        .test_enable(test_enable),
        .gclk       (span_clock)
    );

    always_ff @(posedge span_clock or negedge rst_n) begin
        if (!rst_n) begin
            trace_span_q  <= '0;
            window_q      <= '0;
            energy_span_q <= '0;
        end else if (hit) begin
            trace_span_q  <= $signed({2'b00, cfg_trace_len, 3'b000}) - $signed(10'(cfg_pretrig));
            window_q      <= cfg_window;
            energy_span_q <= energy_span;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            starting_q <= 1'b0;
            dead_count <= '0;
        end else begin
            starting_q <= started;

            // The event must be closed, its header written or its pages returned, by the
            // end of its dead time.
            if (!test_enable) begin
                assert (busy || capture_idle);
            end

            if (starting_q) begin
                dead_count <= longest_span + 9'd39;
            end else if (dead_count != '0) begin
                dead_count <= dead_count - 9'd1;
            end
        end
    end

    // PILEUP

    // Only triggers up to n_t + BUSY - 40 set the flag. The header can be built as soon as
    // that sample has passed, so a later trigger in the dead time is counted but not flagged.

    logic [8:0] since_trigger;          // samples since the last trigger, saturating
    logic [8:0] before_limit;            // (K + 1) * D
    logic       pileup_q;
    logic       pileup_before_q;

    assign before_limit = (9'(cfg_rise) + 9'd1) << decim_shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since_trigger   <= '1;
            pileup_q        <= 1'b0;
            pileup_before_q <= 1'b0;
        end else begin
            if (trig) begin
                since_trigger <= 9'd1;
            end else if (since_trigger != '1) begin
                since_trigger <= since_trigger + 9'd1;
            end
            if (hit) begin
                pileup_q        <= 1'b0;
                pileup_before_q <= since_trigger <= before_limit;
            end else if (trig && (starting_q || dead_count > 9'd40)) begin
                pileup_q <= 1'b1;
            end
        end
    end

    // COUNTER PULSES

    // Hit and drop follow the page grant, so they leave through a register.
    logic hit_count_q;
    logic drop_count_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_count_q  <= 1'b0;
            drop_count_q <= 1'b0;
        end else begin
            hit_count_q  <= started;
            drop_count_q <= hit && !started;
        end
    end

    assign hit_captured = started;
    assign cnt_hit      = hit_count_q;
    assign cnt_drop     = drop_count_q;
    assign cnt_pileup   = trig && busy;
    assign cnt_accept   = dec_valid && dec_accept;
    assign cnt_reject   = dec_valid && !dec_accept;

    // MEASUREMENT

    logic [11:0] cfd_time;
    logic        cfd_valid;
    logic        cfd_done;
    logic [31:0] energy;
    logic        energy_done;

    ch_cfd u_cfd (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .filter       (filter_q),
        .start        (hit),
        .cfg_cfd_delay(cfg_cfd_delay),
        .cfg_cfd_frac (cfg_cfd_frac),
        .cfd_time     (cfd_time),
        .cfd_valid    (cfd_valid),
        .cfd_done     (cfd_done)
    );

    ch_energy #(
        .ENERGY_DEPTH(ENERGY_DEPTH)
    ) u_energy (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .sample      (raw_line[0]),
        .sample_phase(sample_phase),
        .start       (hit),
        .captured    (started),
        .cfg_polarity(cfg_polarity),
        .cfg_decim   (cfg_decim),
        .cfg_rise    (cfg_rise),
        .cfg_flat    (cfg_flat),
        .cfg_decay   (cfg_decay),
        .energy      (energy),
        .energy_done (energy_done)
    );

    // CAPTURE

    ch_capture #(
        .CHANNEL(CHANNEL)
    ) u_capture (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (test_enable),
        .hit            (hit),
        .cfg_trace_len  (cfg_trace_len),
        .cfg_pretrig    (cfg_pretrig),
        .resv_req       (resv_req),
        .resv_pages     (resv_pages),
        .resv_grant     (resv_grant),
        .started        (started),
        .raw_line       (raw_line),
        .ts_at_trig     (ts_at_trig),
        .baseline       (baseline_q[19:6]),
        .cfd_time       (cfd_time),
        .cfd_valid      (cfd_valid),
        .cfd_done       (cfd_done),
        .energy         (energy),
        .energy_done    (energy_done),
        .pileup         (pileup_q),
        .pileup_before  (pileup_before_q),
        .dec_valid      (dec_valid),
        .dec_accept     (dec_accept),
        .dec_validated  (dec_validated),
        .dec_mult       (dec_mult),
        .idle           (capture_idle),
        .alloc_req      (alloc_req),
        .alloc_grant    (alloc_grant),
        .alloc_page     (alloc_page),
        .complete_req   (complete_req),
        .complete_first (complete_first),
        .complete_last  (complete_last),
        .complete_ack   (complete_ack),
        .return_req     (return_req),
        .return_first   (return_first),
        .return_last    (return_last),
        .return_ack     (return_ack),
        .unreserve_pages(unreserve_pages),
        .wr_valid       (wr_valid),
        .wr_bank        (wr_bank),
        .wr_row         (wr_row),
        .wr_data        (wr_data),
        .wr_ack         (wr_ack)
    );

endmodule
