// Event readout: chain follower, store read pipeline and skid buffer of the event stream.
module ppu_readout (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,

    // CHAIN
    output logic             link_needed,
    output logic [6:0]       link_from,
    input  logic [6:0]       link_page,
    input  logic [6:0]       start_page,
    input  logic             events_pending,
    input  logic             completing,
    output logic             read_start,
    output logic             read_close,
    output logic             free_valid,
    output logic [6:0]       free_page,

    // STORE READ
    output logic [7:0]       rd_en,            // one bank, or none
    output logic [7:0]       rd_row,
    input  logic [7:0][31:0] rd_capture,

    // EVENT STREAM
    output logic [31:0]      ev_data,
    output logic             ev_valid,
    output logic             ev_last,
    input  logic             ev_ready,

    output logic             st_readout_busy
);

    // READ REQUEST

    logic [6:0] page_q;
    logic [3:0] word_q;                    // word in the page
    logic [6:0] index_q;                   // word in the event
    logic [6:0] last_before_q;             // index of the word before the last one
    logic       ended_q;                   // last request was an event's last word
    logic       holding_q;                 // page_q not yet freed
    logic       link_held_q;               // link_hold_q holds the next page
    logic [6:0] link_hold_q;
    logic       link_wanted;
    logic [2:0] used_q;                    // words requested and not yet sent
    logic       depart;
    logic       room;
    logic       issue;
    logic       new_page;
    logic       next_last;
    logic [6:0] next_page;
    logic [3:0] next_word;

    // A word that leaves at this edge frees its place for the request made at the same
    // edge. Without it the five places could not keep one word a cycle moving.
    assign depart = ev_valid && ev_ready;
    assign room   = used_q != 3'd5 || depart;
    assign issue  = room && (!ended_q || events_pending || completing);

    assign new_page  = ended_q || word_q == 4'd15;
    assign next_last = !ended_q && index_q == last_before_q;
    assign next_word = new_page ? 4'd0 : word_q + 4'd1;

    always_comb begin
        if (link_held_q) begin
            next_page = link_hold_q;
        end else if (ended_q) begin
            next_page = start_page;
        end else if (word_q == 4'd15) begin
            next_page = link_page;
        end else begin
            next_page = page_q;
        end
    end

    // A request that waits for room keeps the page that it looked up, so the walker can
    // use the lookup for the rest of the stall. The hold is loaded whether the request
    // issues or not, because issue comes late through ev_ready.
    assign link_wanted = ended_q ? events_pending : word_q == 4'd15;
    assign link_needed = link_wanted && !link_held_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_held_q <= 1'b0;
            link_hold_q <= '0;
        end else begin
            link_held_q <= link_wanted && !issue;
            if (link_needed) begin
                link_hold_q <= ended_q ? start_page : link_page;
            end
        end
    end

    assign link_from   = page_q;
    assign read_start = ended_q && (events_pending || completing) && room;
    assign read_close = issue && next_last && !events_pending && !completing;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            page_q     <= '0;
            word_q     <= '0;
            index_q    <= '0;
            ended_q    <= 1'b1;
            holding_q  <= 1'b0;
            free_valid <= 1'b0;
            free_page  <= '0;
        end else begin
            free_valid <= issue && ((new_page && holding_q) || read_close);
            free_page  <= page_q;
            if (issue) begin
                page_q    <= next_page;
                word_q    <= next_word;
                index_q   <= ended_q ? 7'd0 : index_q + 7'd1;
                ended_q   <= next_last;
                holding_q <= !read_close;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            used_q <= '0;
        end else begin
            used_q <= used_q + 3'(issue) - 3'(depart);
        end
    end

    assign rd_row = {page_q, word_q[3]};

    // READ PIPELINE

    // The request register drives the banks, the macros sample it at the next edge, and
    // the bank's capture register holds the word one edge later.
    logic [7:0] request_bank_q;
    logic       request_first_q;
    logic       request_last_q;
    logic [7:0] macro_bank_q;
    logic       macro_first_q;
    logic       macro_last_q;
    logic [7:0] capture_bank_q;
    logic       capture_first_q;
    logic       capture_last_q;
    logic       select_valid_q;
    logic       select_last_q;
    logic [31:0] select_data_q;
    logic [31:0] select_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_bank_q  <= '0;
            request_first_q <= 1'b0;
            request_last_q  <= 1'b0;
            macro_bank_q    <= '0;
            macro_first_q   <= 1'b0;
            macro_last_q    <= 1'b0;
            capture_bank_q  <= '0;
            capture_first_q <= 1'b0;
            capture_last_q  <= 1'b0;
            select_valid_q  <= 1'b0;
            select_last_q   <= 1'b0;
        end else begin
            request_bank_q  <= issue ? 8'b1 << next_word[2:0] : 8'd0;
            request_first_q <= read_start;
            request_last_q  <= issue && next_last;
            macro_bank_q    <= request_bank_q;
            macro_first_q   <= request_first_q;
            macro_last_q    <= request_last_q;
            capture_bank_q  <= macro_bank_q;
            capture_first_q <= macro_first_q;
            capture_last_q  <= macro_last_q;
            select_valid_q  <= capture_bank_q != '0;
            select_last_q   <= capture_last_q;
        end
    end

    assign rd_en = request_bank_q;

    always_comb begin
        select_data = '0;
        for (int b = 0; b < 8; b++) begin
            select_data = select_data | (rd_capture[b] & {32{capture_bank_q[b]}});
        end
    end

    always_ff @(posedge clk) begin
        select_data_q <= select_data;
    end

    // EVENT LENGTH

    // Word 0 of an event is in bank 0, so its length is taken from that capture register.
    // Until then no request can be the last, since an event has at least eight words.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_before_q <= '1;
        end else if (read_start) begin
            last_before_q <= '1;
        end else if (capture_first_q) begin
            last_before_q <= 7'(rd_capture[0][7:0] - 8'd2);
        end
    end

    // SKID BUFFER

    // ev_data is the head of five places, and four more words wait in a ring behind it.
    // Every selected word is written at the ring's write pointer, which only advances when
    // the word stays there, so ev_ready reaches just the pointers and the output register.
    logic [3:0][32:0] buffer_q;          // the entries below
    logic [1:0]       write_index_q;
    logic [1:0]       read_index_q;
    logic [2:0]       buffer_count_q;
    logic             load_output;
    logic             buffer_take;
    logic             buffer_fill;

    assign load_output = !ev_valid || depart;
    assign buffer_take = load_output && buffer_count_q != '0;
    assign buffer_fill = select_valid_q && !(load_output && buffer_count_q == '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_valid       <= 1'b0;
            ev_last        <= 1'b0;
            ev_data        <= '0;
            write_index_q  <= '0;
            read_index_q   <= '0;
            buffer_count_q <= '0;
        end else begin
            if (load_output) begin
                ev_valid <= buffer_count_q != '0 || select_valid_q;
                if (buffer_count_q != '0) begin
                    {ev_last, ev_data} <= buffer_q[read_index_q];
                end else begin
                    {ev_last, ev_data} <= {select_last_q, select_data_q};
                end
            end
            write_index_q  <= write_index_q + 2'(buffer_fill);
            read_index_q   <= read_index_q + 2'(buffer_take);
            buffer_count_q <= buffer_count_q + 3'(buffer_fill) - 3'(buffer_take);
        end
    end

    for (genvar i = 0; i < 4; i++) begin : g_buffer
        logic        entry_clock;
        logic [32:0] entry_q;

        clock_gate u_entry_gate (
            .clk        (clk),
            .enable     ((select_valid_q && write_index_q == 2'(i)) | ~rst_n),
            .test_enable(test_enable),
            .gclk       (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            if (select_valid_q && write_index_q == 2'(i)) begin
                entry_q <= {select_last_q, select_data_q};
            end
        end

        assign buffer_q[i] = entry_q;
    end

    assign st_readout_busy = !ended_q || used_q != '0;

    // CHECKS

    // Checked in functional use only, since test mode leaves the state meaningless.
    always_ff @(posedge clk) begin
        if (rst_n && !test_enable) begin
            a_skid_overflow : assert (!(select_valid_q && buffer_count_q == 3'd4));
            a_used_range : assert (used_q <= 3'd5);
            a_last_on_new_page : assert (!(issue && next_last && new_page));
            a_event_length : assert (!(capture_first_q && (rd_capture[0][7:0] < 8'd8 || rd_capture[0][7:0] > 8'd128 || rd_capture[0][1:0] != 2'd0)));
        end
    end

endmodule
