// Capture of one channel's events into the store: packing, staging, header and pages.
module ch_capture #(
    parameter int CHANNEL = 0
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_enable,
    input  logic              hit,
    input  logic [4:0]        cfg_trace_len,
    input  logic [4:0]        cfg_pretrig,
    output logic              resv_req,
    output logic [3:0]        resv_pages,
    input  logic              resv_grant,
    output logic              started,
    input  logic [31:0][13:0] raw_line,        // entry i holds sample n - i after edge n
    input  logic [47:0]       ts_at_trig,
    input  logic [13:0]       baseline,
    input  logic [11:0]       cfd_time,
    input  logic              cfd_valid,
    input  logic              cfd_done,
    input  logic [31:0]       energy,
    input  logic              energy_done,
    input  logic              pileup,
    input  logic              pileup_before,
    input  logic              dec_valid,
    input  logic              dec_accept,
    input  logic              dec_validated,
    input  logic [3:0]        dec_mult,
    output logic              idle,

    // PAGE MANAGER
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
    input  logic              wr_ack
);

    typedef enum logic [2:0] {
        IDLE,
        CAPTURE,
        SETTLE,
        HEADER,
        COMPLETE,
        DISCARD,
        RETURN
    } state_t;

    state_t state_q;
    state_t state_next;

    // RESERVATION

    // The event needs ceil((4 + N/2) / 16) pages. The idle page is its first, so the count
    // reserved here covers the others and the next idle page.
    assign resv_req   = hit;
    assign resv_pages = 4'((6'(cfg_trace_len) + 6'd4) >> 2);
    assign started    = hit && resv_grant;
    assign idle       = state_q == IDLE;

    // EVENT FIELDS

    // The CFD and energy results hold from their done pulse to the next hit, so they are
    // read when the header is written. A hit clears the seen flags even against a done
    // pulse in its own cycle, which belongs to the measurement of a dropped hit.
    logic [47:0] stamp_q;
    logic [13:0] baseline_q;
    logic [6:0]  last_word_q;             // index of the last sample word, 4 * TRACE_LEN + 3
    logic        cfd_seen_q;
    logic        energy_seen_q;
    logic        decided_q;
    logic        accepted_q;
    logic        validated_q;
    logic [3:0]  multiplicity_q;
    logic        rejected;
    logic        event_clock;

    clock_gate u_event_gate (
        .clk        (clk),
        .enable     (hit | cfd_done | energy_done | dec_valid | ~rst_n),
        .test_enable(test_enable),
        .gclk       (event_clock)
    );

    always_ff @(posedge event_clock or negedge rst_n) begin
        if (!rst_n) begin
            stamp_q        <= '0;
            baseline_q     <= '0;
            last_word_q    <= '0;
            cfd_seen_q     <= 1'b0;
            energy_seen_q  <= 1'b0;
            decided_q      <= 1'b0;
            accepted_q     <= 1'b0;
            validated_q    <= 1'b0;
            multiplicity_q <= '0;
        end else begin
            if (hit) begin
                stamp_q     <= ts_at_trig;
                baseline_q  <= baseline;
                last_word_q <= {cfg_trace_len, 2'b11};
            end
            cfd_seen_q    <= !hit && (cfd_done || cfd_seen_q);
            energy_seen_q <= !hit && (energy_done || energy_seen_q);
            decided_q     <= dec_valid || (decided_q && !hit);
            if (dec_valid) begin
                accepted_q     <= dec_accept;
                validated_q    <= dec_validated;
                multiplicity_q <= dec_mult;
            end
        end
    end

    assign rejected = decided_q && !accepted_q;

    // PAGES

    // The channel always holds the page after the one it fills, and asks for the next
    // one when it packs the first word of a page.
    logic [6:0] held_q;                   // last page allocated
    logic [6:0] previous_q;               // page allocated before held_q
    logic [6:0] first_q;
    logic [6:0] current_q;                // page of the last word packed
    logic [6:0] before_q;                 // page before current_q
    logic       current_odd_q;            // bit 4 of the word index on current_q
    logic       next_ready_q;             // held_q follows current_q
    logic [3:0] pages_left_q;             // reserved and not yet allocated
    logic [6:0] word_q;                   // next sample word of the event
    logic [4:0] lag_q;                    // raw line entry of that word's first sample
    logic [2:0] fill_q;                   // words in the staging buffer
    logic       pack;
    logic       page_start;

    assign page_start = word_q[3:0] == 4'd0;

    // A packed word comes only in CAPTURE.
    logic page_clock;

    clock_gate u_page_gate (
        .clk        (clk),
        .enable     (alloc_grant | hit | (state_q == CAPTURE) | ~rst_n),
        .test_enable(test_enable),
        .gclk       (page_clock)
    );

    always_ff @(posedge page_clock or negedge rst_n) begin
        if (!rst_n) begin
            alloc_req     <= 1'b1;
            held_q        <= '0;
            previous_q    <= '0;
            first_q       <= '0;
            current_q     <= '0;
            before_q      <= '0;
            current_odd_q <= 1'b0;
            next_ready_q  <= 1'b0;
            pages_left_q  <= '0;
            word_q        <= '0;
            lag_q         <= '0;
        end else begin
            if (alloc_grant) begin
                alloc_req    <= 1'b0;
                held_q       <= alloc_page;
                previous_q   <= held_q;
                next_ready_q <= 1'b1;
                if (!idle) begin
                    pages_left_q <= pages_left_q - 4'd1;
                end
            end

            // The capture starts at edge n_t + 3 with sample n_t - P in entry P + 3.
            if (hit) begin
                lag_q <= cfg_pretrig + 5'd3;
            end else if (pack) begin
                lag_q <= lag_q - 5'd1;
            end else if (state_q == CAPTURE) begin
                lag_q <= lag_q + 5'd1;
            end

            // Only the request waits for the grant. The rest is loaded at every hit, which
            // finds the channel idle.
            if (hit) begin
                first_q       <= held_q;
                current_q     <= held_q;
                current_odd_q <= 1'b0;
                next_ready_q  <= 1'b0;
                pages_left_q  <= resv_pages;
                word_q        <= 7'd4;
            end
            if (started) begin
                alloc_req <= 1'b1;
            end

            if (pack) begin
                word_q <= word_q + 7'd1;
                if (page_start) begin
                    alloc_req     <= 1'b1;
                    current_q     <= held_q;
                    before_q      <= current_q;
                    current_odd_q <= !current_odd_q;
                    next_ready_q  <= 1'b0;
                end
            end
        end
    end

    // PACKING

    // While the staging buffer is full or the next page is not yet held, samples wait in
    // the raw line. The capture catches up at a word a cycle, so the last sample is packed
    // one edge after it arrives whatever the pre-trigger. The lag starts at 26 or less and
    // stays below 28 while the first words wait for their slots, so the pairs are taken
    // from the first 28 entries. The unused codes of the lag select zero, so the select
    // never reads outside the table.
    logic [31:0][27:0] line_pair;
    logic [27:0]       sample_pair;

    assign pack = state_q == CAPTURE && !rejected && lag_q != '0 && fill_q != 3'd5 &&
                  (!page_start || next_ready_q);

    always_comb begin
        line_pair = '0;
        for (int i = 1; i < 28; i++) begin
            line_pair[i] = {raw_line[i - 1], raw_line[i]};
        end
    end

    assign sample_pair = line_pair[lag_q];

    // STAGING BUFFER

    // Five sample pairs in a shift register, head in entry 0. The head's bank and row
    // follow from its word index, and its page is current_q or the one before.
    logic [4:0][27:0] stage_q;
    logic [4:0]       head_q;              // low bits of the head's word index
    logic [6:0]       head_page;
    logic             pop;
    logic             flush;

    assign pop   = wr_ack && state_q != HEADER;
    assign flush = rejected && (state_q == CAPTURE || state_q == SETTLE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_q <= '0;
            head_q <= '0;
        end else begin
            if (flush) begin
                fill_q <= '0;
            end else begin
                fill_q <= fill_q + 3'(pack) - 3'(pop);
            end
            if (hit) begin
                head_q <= 5'd4;
            end else if (pop) begin
                head_q <= head_q + 5'd1;
            end
        end
    end

    logic stage_clock;

    clock_gate u_stage_gate (
        .clk        (clk),
        .enable     (pop | pack | ~rst_n),
        .test_enable(test_enable),
        .gclk       (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
        for (int i = 0; i < 5; i++) begin
            if (pop) begin
                if (pack && fill_q == 3'(i + 1)) begin
                    stage_q[i] <= sample_pair;
                end else if (i < 4) begin
                    stage_q[i] <= stage_q[i + 1];
                end
            end else if (pack && fill_q == 3'(i)) begin
                stage_q[i] <= sample_pair;
            end
        end
    end

    assign head_page = head_q[4] == current_odd_q ? current_q : before_q;

    // HEADER

    // The header goes straight to the store once every sample word is written, one cycle
    // after the rest is in. A trigger at the last sample of the trace is seen on pileup
    // only three edges after it, and it must still set PILEUP.
    logic [1:0]  header_index_q;
    logic        close_ready;
    logic        settled_q;
    logic [31:0] header_data;

    assign close_ready = fill_q == '0 && cfd_seen_q && energy_seen_q && decided_q && accepted_q && !alloc_req;

    always_comb begin
        case (header_index_q)
            2'd0:    header_data = {3'(CHANNEL), multiplicity_q, 1'b0, validated_q, cfd_valid,
                                    pileup_before, pileup, cfd_time, 8'(last_word_q) + 8'd1};
            2'd1:    header_data = energy;
            2'd2:    header_data = {baseline_q, 2'b00, stamp_q[47:32]};
            default: header_data = stamp_q[31:0];
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_index_q <= '0;
            settled_q      <= 1'b0;
        end else begin
            if (state_q == HEADER && wr_ack) begin
                header_index_q <= header_index_q + 2'd1;
            end
            settled_q <= state_q == SETTLE && close_ready;
        end
    end

    // STORE WRITE

    always_comb begin
        if (state_q == HEADER) begin
            wr_valid = 1'b1;
            wr_bank  = {1'b0, header_index_q};
            wr_row   = {first_q, 1'b0};
            wr_data  = header_data;
        end else begin
            wr_valid = fill_q != '0;
            wr_bank  = head_q[2:0];
            wr_row   = {head_page, head_q[3]};
            wr_data  = {2'b00, stage_q[0][27:14], 2'b00, stage_q[0][13:0]};
        end
    end

    // CLOSING

    // A rejected event drops its staged words. Words already in a bank's write register
    // land before the walker can hand its pages out again.
    always_comb begin
        state_next = state_q;
        case (state_q)
            IDLE: begin
                if (started) begin
                    state_next = CAPTURE;
                end
            end
            CAPTURE: begin
                if (rejected) begin
                    state_next = DISCARD;
                end else if (pack && word_q == last_word_q) begin
                    state_next = SETTLE;
                end
            end
            SETTLE: begin
                if (rejected) begin
                    state_next = DISCARD;
                end else if (settled_q) begin
                    state_next = HEADER;
                end
            end
            HEADER: begin
                if (wr_ack && header_index_q == 2'd3) begin
                    state_next = COMPLETE;
                end
            end
            COMPLETE: begin
                if (complete_ack) begin
                    state_next = IDLE;
                end
            end
            DISCARD: begin
                if (!alloc_req) begin
                    state_next = RETURN;
                end
            end
            default: begin
                if (return_ack) begin
                    state_next = IDLE;
                end
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q         <= IDLE;
            unreserve_pages <= '0;
        end else begin
            state_q         <= state_next;
            unreserve_pages <= state_q == RETURN && return_ack ? pages_left_q : 4'd0;
        end
    end

    assign complete_req   = state_q == COMPLETE;
    assign complete_first = first_q;
    assign complete_last  = previous_q;
    assign return_req     = state_q == RETURN;
    assign return_first   = first_q;
    assign return_last    = previous_q;

    // CHECKS

    // Checked in functional use only, since test mode leaves the state meaningless.
    always_ff @(posedge clk) begin
        if (rst_n && !test_enable) begin
            a_staging_overflow : assert (!(pack && !pop && fill_q == 3'd5));
            a_raw_line_overrun : assert (!(state_q == CAPTURE && !rejected && lag_q > 5'd27));
            a_hit_while_open : assert (!(hit && (state_q != IDLE || alloc_req)));
            a_complete_with_reserve : assert (!(complete_req && pages_left_q != '0));
        end
    end

endmodule
