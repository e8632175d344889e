// Page allocation, next-page table and chain of completed events for the waveform store.
module ppu_page_mgr (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            test_enable,

    // RESERVATION
    input  logic [4:0]      cfg_trace_len,    // as the register file holds it, a cycle ahead of the channels
    input  logic [7:0]      resv_req,
    input  logic [7:0][3:0] resv_pages,
    output logic [7:0]      resv_grant,
    input  logic [7:0][3:0] unreserve_pages,

    // ALLOCATION
    input  logic [7:0]      alloc_req,
    output logic [7:0]      alloc_grant,
    output logic [6:0]      alloc_page,

    // COMPLETION AND RETURN
    input  logic [7:0]      complete_req,
    input  logic [7:0][6:0] complete_first,
    input  logic [7:0][6:0] complete_last,
    output logic [7:0]      complete_ack,
    input  logic [7:0]      return_req,
    input  logic [7:0][6:0] return_first,
    input  logic [7:0][6:0] return_last,
    output logic [7:0]      return_ack,

    // READOUT
    input  logic            link_needed,      // readout reads link_page or start_page
    input  logic [6:0]      link_from,
    output logic [6:0]      link_page,        // next page of link_from
    output logic [6:0]      start_page,       // first page of the next event to read
    output logic            events_pending,
    output logic            completing,
    input  logic            read_start,
    input  logic            read_close,
    input  logic            free_valid,
    input  logic [6:0]      free_page,

    // STATUS
    output logic [7:0]      st_free_pages,
    output logic [7:0]      st_events_waiting
);

    // FREE LIST

    // Pages 0 to 127 are handed out from a counter first, which stands for the initial
    // content of the list, so the list entries need no reset.
    logic [7:0]        fresh_q;            // next page never handed out, 128 when all were
    logic [127:0][6:0] free_list_q;        // entries of the groups below
    logic [6:0]        list_head_q;
    logic [6:0]        list_tail_q;
    logic [7:0]        list_count_q;
    logic              take;
    logic              take_fresh;
    logic              put;
    logic [6:0]        put_page;

    assign take       = |alloc_grant;
    assign take_fresh = !fresh_q[7];
    assign alloc_page = take_fresh ? fresh_q[6:0] : free_list_q[list_head_q];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fresh_q      <= '0;
            list_head_q  <= '0;
            list_tail_q  <= '0;
            list_count_q <= '0;
        end else begin
            if (take && take_fresh) begin
                fresh_q <= fresh_q + 8'd1;
            end
            if (take && !take_fresh) begin
                list_head_q <= list_head_q + 7'd1;
            end
            if (put) begin
                list_tail_q <= list_tail_q + 7'd1;
            end
            list_count_q <= list_count_q + 8'(put) - 8'(take && !take_fresh);
        end
    end

    // Each edge writes at most one entry, so the entries are clocked in groups of four and
    // only the group that holds the tail sees the edge. The gate carries the write and the
    // group, and the low bits pick the entry. The gate stays shut during reset because
    // nothing is written then and the entries have no reset.
    for (genvar group = 0; group < 32; group++) begin : g_free_list
        logic            list_clock;
        logic [3:0][6:0] entries_q;

        clock_gate u_list_gate (
            .clk        (clk),
            .enable     (put && list_tail_q[6:2] == 5'(group)),
            .test_enable(test_enable),
            .gclk       (list_clock)
        );

        always_ff @(posedge list_clock) begin
            for (int entry = 0; entry < 4; entry++) begin
                if (list_tail_q[1:0] == 2'(entry)) begin
                    entries_q[entry] <= put_page;
                end
            end
        end

        assign free_list_q[4 * group +: 4] = entries_q;
    end

    // RESERVATION

    // The trace length is global, so every channel asks for the same number of pages and
    // one count serves all. A channel is granted when the requests up to and including its
    // own fit, which is the channel-order rule. The page counts for n requests are formed
    // from a registered request size, and nothing is granted in the one cycle after the
    // trace length changes it. The next free count is formed for every number of grants,
    // and the grants only select one. Both keep the request path short.
    logic [3:0]      request_size;
    logic [3:0]      request_size_q;
    logic [3:0]      unreserve_size;
    logic [8:0][6:0] multiple;             // n times the request size
    logic [7:0]      available_q;          // pages neither reserved nor held
    logic [7:0]      returned;
    logic [8:0]      fits;                 // n requests fit
    logic [1:0]      pair_01;
    logic [1:0]      pair_23;
    logic [1:0]      pair_45;
    logic [1:0]      pair_67;
    logic [2:0]      quad_0123;
    logic [2:0]      quad_4567;
    logic [7:0][3:0] rank;                 // requests at and below a channel
    logic [8:0]      granted;              // one-hot count of grants
    logic [7:0]      available_next;

    // Every channel reserves ceil((4 + N/2) / 16) pages, which is (TRACE_LEN + 4) / 4. The size
    // is registered on the same edge as the channels' copy of the trace settings.
    assign request_size = 4'((6'(cfg_trace_len) + 6'd4) >> 2);

    always_comb begin
        unreserve_size = '0;
        for (int c = 0; c < 8; c++) begin
            unreserve_size = unreserve_size | unreserve_pages[c];
        end
    end

    assign returned = available_q + 8'(put) + 8'(unreserve_size);

    always_comb begin
        for (int n = 0; n <= 8; n++) begin
            multiple[n] = 7'(n) * 7'(request_size_q);
            fits[n]     = 8'(multiple[n]) <= available_q;
        end
    end

    always_comb begin
        pair_01   = 2'(resv_req[0]) + 2'(resv_req[1]);
        pair_23   = 2'(resv_req[2]) + 2'(resv_req[3]);
        pair_45   = 2'(resv_req[4]) + 2'(resv_req[5]);
        pair_67   = 2'(resv_req[6]) + 2'(resv_req[7]);
        quad_0123 = 3'(pair_01) + 3'(pair_23);
        quad_4567 = 3'(pair_45) + 3'(pair_67);
        rank[0]   = 4'(resv_req[0]);
        rank[1]   = 4'(pair_01);
        rank[2]   = 4'(pair_01) + 4'(resv_req[2]);
        rank[3]   = 4'(quad_0123);
        rank[4]   = 4'(quad_0123) + 4'(resv_req[4]);
        rank[5]   = 4'(quad_0123) + 4'(pair_45);
        rank[6]   = 4'(quad_0123) + 4'(pair_45) + 4'(resv_req[6]);
        rank[7]   = 4'(quad_0123) + 4'(quad_4567);
        for (int c = 0; c < 8; c++) begin
            resv_grant[c] = resv_req[c] && fits[rank[c]];
        end
        for (int n = 0; n <= 8; n++) begin
            granted[n] = rank[7] >= 4'(n) && fits[n] && (n == 8 || rank[7] == 4'(n) || !fits[n + 1]);
        end
        available_next = '0;
        for (int n = 0; n <= 8; n++) begin
            available_next = available_next | ((returned - 8'(multiple[n])) & {8{granted[n]}});
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            available_q    <= 8'd120;
            request_size_q <= '0;
        end else begin
            available_q    <= available_next;
            request_size_q <= request_size;
        end
    end

    assign st_free_pages = available_q;

    // NEXT-PAGE TABLE

    // One write port serves the allocation link and the splice of a completed or returned
    // chain. A splice takes the port, and allocation waits for that cycle.
    logic [127:0][6:0] next_q;             // entries of the groups below
    logic              walk_busy_q;
    logic [6:0]        walk_page_q;
    logic [6:0]        walk_last_q;
    logic              splice;
    logic [6:0]        splice_page;
    logic [6:0]        splice_target;
    logic              link_write;
    logic [6:0]        link_target;
    logic [6:0]        link_data;

    // Clocked in groups of four entries, as the free list is.
    for (genvar group = 0; group < 32; group++) begin : g_next
        logic            next_clock;
        logic [3:0][6:0] entries_q;

        clock_gate u_next_gate (
            .clk        (clk),
            .enable     (link_write && link_target[6:2] == 5'(group)),
            .test_enable(test_enable),
            .gclk       (next_clock)
        );

        always_ff @(posedge next_clock) begin
            for (int entry = 0; entry < 4; entry++) begin
                if (link_target[1:0] == 2'(entry)) begin
                    entries_q[entry] <= link_data;
                end
            end
        end

        assign next_q[4 * group +: 4] = entries_q;
    end

    // The walker shares the lookup in cycles when the readout does not need it.
    logic [6:0] lookup_page;

    assign lookup_page = link_needed ? link_from : walk_page_q;
    assign link_page   = next_q[lookup_page];

    // ALLOCATION

    logic [7:0]      holding_q;             // channel holds a page since reset
    logic [7:0][6:0] held_q;                // last page given to the channel
    logic [6:0]      held_page;

    always_comb begin
        alloc_grant = '0;
        held_page   = '0;
        for (int c = 7; c >= 0; c--) begin
            if (alloc_req[c]) begin
                alloc_grant    = '0;
                alloc_grant[c] = !splice;
                held_page      = held_q[c];
            end
        end
    end

    // A grant needs a request, so the requests open the gate.
    logic held_clock;

    clock_gate u_held_gate (
        .clk        (clk),
        .enable     ((alloc_req != '0) | ~rst_n),
        .test_enable(test_enable),
        .gclk       (held_clock)
    );

    always_ff @(posedge held_clock or negedge rst_n) begin
        if (!rst_n) begin
            holding_q <= '0;
            held_q    <= '0;
        end else begin
            for (int c = 0; c < 8; c++) begin
                if (alloc_grant[c]) begin
                    holding_q[c] <= 1'b1;
                    held_q[c]    <= alloc_page;
                end
            end
        end
    end

    assign link_write  = splice || (take && (alloc_grant & holding_q) != '0);
    assign link_target = splice ? splice_target : held_page;
    assign link_data   = splice ? splice_page : alloc_page;

    // COMPLETED EVENTS

    // A completion links onto the tail of the chain while the readout has not yet issued
    // the tail event's last word. Otherwise the page goes to the readout directly, through
    // direct_page_q or in the same cycle, so no link lands in a page that is being freed.
    logic [7:0] waiting_q;
    logic [6:0] chain_tail_q;
    logic       chain_open_q;
    logic [6:0] direct_page_q;
    logic       direct_valid_q;
    logic [6:0] complete_first_page;
    logic [6:0] complete_last_page;

    always_comb begin
        complete_ack        = '0;
        complete_first_page = '0;
        complete_last_page  = '0;
        for (int c = 7; c >= 0; c--) begin
            if (complete_req[c]) begin
                complete_ack        = '0;
                complete_ack[c]     = 1'b1;
                complete_first_page = complete_first[c];
                complete_last_page  = complete_last[c];
            end
        end
    end

    assign completing        = |complete_req;
    assign events_pending    = waiting_q != '0;
    assign st_events_waiting = waiting_q;

    always_comb begin
        if (direct_valid_q) begin
            start_page = direct_page_q;
        end else if (events_pending) begin
            start_page = link_page;
        end else begin
            start_page = complete_first_page;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting_q      <= '0;
            chain_tail_q   <= '0;
            chain_open_q   <= 1'b0;
            direct_page_q  <= '0;
            direct_valid_q <= 1'b0;
        end else begin
            // The start comes late in the cycle, after ev_ready, so both sums are formed
            // ahead of it.
            if (completing && !read_start) begin
                waiting_q <= waiting_q + 8'd1;
            end else if (!completing && read_start) begin
                waiting_q <= waiting_q - 8'd1;
            end
            if (completing) begin
                chain_tail_q <= complete_last_page;
                chain_open_q <= 1'b1;
                if (!chain_open_q && !read_start) begin
                    direct_page_q  <= complete_first_page;
                    direct_valid_q <= 1'b1;
                end
            end else if (read_close) begin
                chain_open_q <= 1'b0;
            end
            if (read_start) begin
                direct_valid_q <= 1'b0;
            end
        end
    end

    // RETURNED CHAINS

    // Rejected chains are spliced into one list, which the walker hands back to the free
    // list a page a cycle whenever the readout neither frees a page nor follows a link.
    // Returns wait while a completion holds the splice.
    logic       walk_put;
    logic       walk_done;
    logic       return_take;
    logic [6:0] return_first_page;
    logic [6:0] return_last_page;

    always_comb begin
        return_ack        = '0;
        return_first_page = '0;
        return_last_page  = '0;
        for (int c = 7; c >= 0; c--) begin
            if (return_req[c]) begin
                return_ack        = '0;
                return_ack[c]     = !completing;
                return_first_page = return_first[c];
                return_last_page  = return_last[c];
            end
        end
    end

    assign return_take = |return_ack;
    assign walk_put    = walk_busy_q && !free_valid && !link_needed;
    assign walk_done   = walk_put && walk_page_q == walk_last_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_busy_q <= 1'b0;
            walk_page_q <= '0;
            walk_last_q <= '0;
        end else begin
            if (return_take) begin
                walk_busy_q <= 1'b1;
                walk_last_q <= return_last_page;
            end else if (walk_done) begin
                walk_busy_q <= 1'b0;
            end
            if (return_take && (!walk_busy_q || walk_done)) begin
                walk_page_q <= return_first_page;
            end else if (walk_put && !walk_done) begin
                walk_page_q <= link_page;
            end
        end
    end

    assign put      = free_valid || walk_put;
    assign put_page = free_valid ? free_page : walk_page_q;

    // SPLICE

    always_comb begin
        splice        = 1'b0;
        splice_target = chain_tail_q;
        splice_page   = complete_first_page;
        if (completing && chain_open_q) begin
            splice = 1'b1;
        end else if (return_take && walk_busy_q && !walk_done) begin
            splice        = 1'b1;
            splice_target = walk_last_q;
            splice_page   = return_first_page;
        end
    end

    // CHECKS

    logic       put_page_free;
    logic       link_target_free;
    logic [3:0] unreserving;

    always_comb begin
        unreserving = '0;
        for (int c = 0; c < 8; c++) begin
            unreserving = unreserving + 4'(unreserve_pages[c] != '0);
        end
        put_page_free    = !fresh_q[7] && {1'b0, put_page} >= fresh_q;
        link_target_free = !fresh_q[7] && {1'b0, link_target} >= fresh_q;
        for (int i = 0; i < 128; i++) begin
            if (8'(7'(i) - list_head_q) < list_count_q) begin
                if (free_list_q[i] == put_page) begin
                    put_page_free = 1'b1;
                end
                if (free_list_q[i] == link_target) begin
                    link_target_free = 1'b1;
                end
            end
        end
    end

    // Checked in functional use only, since test mode leaves the state meaningless.
    always_ff @(posedge clk) begin
        if (rst_n && !test_enable) begin
            a_page_freed_twice : assert (!(put && put_page_free));
            a_link_into_free_page : assert (!(link_write && link_target_free));
            a_free_list_overflow : assert (!(put && list_count_q == 8'd128));
            a_free_list_underflow : assert (!(take && !take_fresh && list_count_q == '0));
            a_reservation_above_free : assert (available_q <= list_count_q + 8'd128 - fresh_q);
            for (int c = 0; c < 8; c++) begin
                a_request_size : assert (!resv_req[c] || resv_pages[c] == request_size_q);
            end
            a_two_unreserves : assert (unreserving <= 4'd1);
            a_start_without_event : assert (!(read_start && !events_pending && !completing));
        end
    end

endmodule
