`timescale 1ns/1ps
module ppu_channel_tb;

    localparam int CHANNELS = 8;
    localparam int HISTORY = 1 << 16;
    localparam int IDLE_FREE_PAGES = 120;
    localparam int DEAD_MARGIN = 40;
    localparam int CFD_SEARCH = 15;
    localparam int PULSE_LENGTH = 40;        // samples of a pulse before its tail is cut
    localparam int PAGE_MARGIN = 10;         // cycles after an event's last word until its pages surely count as free
    localparam int CLOSE_MARGIN = 16;        // cycles after a dead time until its event is on an idle stream
    localparam int TEST_CHANNEL = 3;
    localparam bit [31:0] FILL_TRACE = 32'h0000_0201;
    localparam bit [31:0] TEST_TRACE = 32'h0000_0606;
    localparam real APB_HALF_NS = 20.0;

    // DESIGN
    logic         clk_sample = 1'b0;
    logic         rst_sample_n = 1'b1;
    logic [111:0] adc_data = '0;
    wire  [31:0]  ev_data;
    wire          ev_valid;
    wire          ev_last;
    logic         ev_ready = 1'b0;
    logic [47:0]  ts_time = '0;
    logic         ext_valid = 1'b0;
    wire          trig_out;
    logic         pclk = 1'b0;
    logic         presetn = 1'b1;
    logic         psel = 1'b0;
    logic         penable = 1'b0;
    logic         pwrite = 1'b0;
    logic [11:0]  paddr = '0;
    logic [31:0]  pwdata = '0;
    wire  [31:0]  prdata;
    wire          pready;
    wire          pslverr;
    wire  [7:0]   scan_out;

    ppu dut (
        .clk_sample  (clk_sample),
        .rst_sample_n(rst_sample_n),
        .adc_data    (adc_data),
        .ev_data     (ev_data),
        .ev_valid    (ev_valid),
        .ev_last     (ev_last),
        .ev_ready    (ev_ready),
        .ts_time     (ts_time),
        .ext_valid   (ext_valid),
        .trig_out    (trig_out),
        .pclk        (pclk),
        .presetn     (presetn),
        .psel        (psel),
        .penable     (penable),
        .pwrite      (pwrite),
        .paddr       (paddr),
        .pwdata      (pwdata),
        .prdata      (prdata),
        .pready      (pready),
        .pslverr     (pslverr),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (8'h00),
        .scan_out    (scan_out)
    );

    // CLOCKS
    real period_ns = 10.0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0) clk_sample = 1'b1;
            #(period_ns / 2.0) clk_sample = 1'b0;
        end
    end

    initial begin
        #3.1;
        forever begin
            #(APB_HALF_NS) pclk = 1'b1;
            #(APB_HALF_NS) pclk = 1'b0;
        end
    end

    // REPORTING
    int errors = 0;
    int sample = -1;                         // latest sample edge since the reset was released

    // A broken design is stopped early, so a mutant costs no more time than a passing run.
    function automatic void fail(string text);
        errors++;
        $display("BENCH FAIL at sample %0d: %s", sample, text);
        if (errors == 40) begin
            $display("BENCH FAIL: stopped after %0d errors", errors);
            $finish;
        end
    endfunction

    initial begin
        #1ms;
        $display("BENCH FAIL: watchdog expired at sample %0d", sample);
        $finish;
    end

    // CONVERTER INPUTS
    logic [13:0] level [CHANNELS][HISTORY];
    int          base_level [CHANNELS];
    int          last_pulse [CHANNELS];
    int unsigned seed = 32'h2545_F491;
    bit          ready_level = 1'b0;         // ev_ready from the next edge on

    function automatic int unsigned next_random();
        seed ^= seed << 13;
        seed ^= seed >> 17;
        seed ^= seed << 5;
        return seed;
    endfunction

    function automatic int pick(int low, int high);
        return low + int'(next_random() % (high - low + 1));
    endfunction

    function automatic void clear_levels();
        for (int c = 0; c < CHANNELS; c++) begin
            last_pulse[c] = -1000;
            for (int n = 0; n < HISTORY; n++) level[c][n] = 14'(base_level[c]);
        end
    endfunction

    // A step that decays by an eighth each sample and is cut after PULSE_LENGTH samples.
    function automatic void add_pulse(int c, int start, int amplitude);
        int value;
        int sum;
        if (start <= sample + 1 || start + PULSE_LENGTH >= HISTORY) begin
            fail($sformatf("scenario: ch%0d pulse at sample %0d cannot be placed", c, start));
            return;
        end
        value = amplitude;
        for (int t = 0; t < PULSE_LENGTH; t++) begin
            sum = int'(level[c][start + t]) + value;
            if (sum > 16383) fail($sformatf("scenario: ch%0d pulse at sample %0d saturates", c, start));
            level[c][start + t] = 14'(sum);
            value = value * 7 / 8;
        end
        last_pulse[c] = start;
    endfunction

    function automatic bit [47:0] timestamp_of(int n);
        return 48'h9E37_0000_0000 + 48'(n) * 48'h0003_0001_0007;
    endfunction

    function automatic bit ext_of(int n);
        int unsigned hash;
        hash = int'(n) * 32'h9E37_79B9;
        return hash[19] & hash[23];
    endfunction

    always @(posedge clk_sample) begin
        int next;
        #1;
        next = sample + 1;
        if (next < HISTORY) begin
            for (int c = 0; c < CHANNELS; c++) adc_data[14 * c +: 14] = level[c][next];
        end
        ts_time = timestamp_of(next);
        ext_valid = ext_of(next);
        ev_ready = ready_level;
    end

    // SETTINGS IN FORCE
    bit [31:0] reg_ctrl;
    bit [31:0] reg_trace;
    bit [31:0] reg_coinc;
    bit [31:0] reg_thresh [CHANNELS];
    bit [31:0] reg_filter [CHANNELS];
    bit [31:0] reg_cfd [CHANNELS];
    bit [31:0] reg_energy [CHANNELS];
    bit [31:0] reg_decay [CHANNELS];

    function automatic int decim_of(bit [31:0] energy);
        return (energy[1:0] == 2'd0) ? 1 : (energy[1:0] == 2'd1) ? 2 : 4;
    endfunction

    function automatic int rise_of(bit [31:0] energy);
        return (energy[13:8] == 6'd0) ? 1 : int'(energy[13:8]);
    endfunction

    function automatic int flat_of(bit [31:0] energy);
        return int'(energy[21:16]);
    endfunction

    function automatic int trace_samples(bit [31:0] trace);
        return 8 * ((trace[4:0] == 5'd0) ? 1 : int'(trace[4:0]));
    endfunction

    function automatic int trace_pre(bit [31:0] trace);
        return (trace[12:8] > 5'd23) ? 23 : int'(trace[12:8]);
    endfunction

    function automatic int max3(int a, int b, int c);
        int m;
        m = (a > b) ? a : b;
        return (m > c) ? m : c;
    endfunction

    function automatic void reset_settings();
        reg_ctrl = 32'h0;
        reg_trace = 32'h0000_0804;
        reg_coinc = 32'h0000_0100;
        for (int c = 0; c < CHANNELS; c++) begin
            reg_thresh[c] = 32'h0000_0100;
            reg_filter[c] = 32'h0000_0412;
            reg_cfd[c] = 32'h0000_0001;
            reg_energy[c] = 32'h0004_0800;
            reg_decay[c] = 32'h0000_4000;
        end
    endfunction

    // Contents of a register that the bench writes, for the read data of its writes.
    function automatic bit shadow_of(bit [11:0] address, output bit [31:0] value);
        int c;
        c = int'(address[7:5]);
        value = 32'h0;
        if (address == 12'h004) value = reg_ctrl;
        else if (address == 12'h008) value = reg_trace;
        else if (address == 12'h00C) value = reg_coinc;
        else if (address >= 12'h100 && address < 12'h200) begin
            case (address[4:0])
                5'h00: value = reg_thresh[c];
                5'h04: value = reg_filter[c];
                5'h08: value = reg_cfd[c];
                5'h0C: value = reg_energy[c];
                5'h10: value = reg_decay[c];
                default: return 1'b0;
            endcase
        end else return 1'b0;
        return 1'b1;
    endfunction

    // EXPECTED EVENTS
    class expected_event;
        int channel;
        int trigger;
        int samples;
        int pre;
        int window;
        int min_mult;
        bit val_en;
        int decim;
        int rise;
        int flat;
        int decay;
        int cfd_delay;
        int cfd_frac;
        bit energy_unchecked;
        int words;
        int pages;
        int busy;
        bit pileup;
        bit pileup_unsure;
        bit pileup_before;
        bit decided;
        bit accepted;
        int received;
        int first_edge;
        int last_edge;
        bit done;
    endclass

    // MODEL
    bit            model_on = 1'b0;
    bit            manual_enable = 1'b0;     // the test schedules enable changes itself
    int            x_hist [CHANNELS][HISTORY];
    int            f_hist [CHANNELS][HISTORY];
    int            baseline_hist [CHANNELS][HISTORY];
    bit            trigger_at [HISTORY];
    int            baseline [CHANNELS];
    bit            enabled [CHANNELS];
    int            change_at [CHANNELS][$];
    bit            change_to [CHANNELS][$];
    int            busy_until [CHANNELS];
    int            last_trigger [CHANNELS];
    int            hit_samples [CHANNELS][$];
    expected_event current [CHANNELS];
    expected_event events [$];
    int            hits [CHANNELS];
    int            pileups [CHANNELS];
    int            drops [CHANNELS];
    int            accepted_count;
    int            rejected_count;
    int            events_checked = 0;

    function automatic void reset_model();
        for (int c = 0; c < CHANNELS; c++) begin
            baseline[c] = 0;
            enabled[c] = 1'b0;
            change_at[c].delete();
            change_to[c].delete();
            busy_until[c] = -1000;
            last_trigger[c] = -100000;
            hit_samples[c].delete();
            current[c] = null;
            hits[c] = 0;
            pileups[c] = 0;
            drops[c] = 0;
        end
        for (int n = 0; n < HISTORY; n++) trigger_at[n] = 1'b0;
        events.delete();
        accepted_count = 0;
        rejected_count = 0;
        reset_settings();
    endfunction

    function automatic void schedule_enable(int c, bit value, int at_sample);
        change_at[c].push_back(at_sample);
        change_to[c].push_back(value);
    endfunction

    function automatic int x_at(int c, int n);
        return (n < 2) ? 0 : x_hist[c][n];
    endfunction

    function automatic int f_at(int c, int n);
        return (n < 0) ? 0 : f_hist[c][n];
    endfunction

    function automatic void free_bounds(int at_edge, output int low, output int high);
        bit surely;
        bit maybe;
        low = IDLE_FREE_PAGES;
        high = IDLE_FREE_PAGES;
        foreach (events[i]) begin
            if (events[i].decided && !events[i].accepted) begin
                surely = at_edge > events[i].trigger + events[i].busy;
                maybe = 1'b1;
            end else begin
                surely = events[i].done && at_edge >= events[i].last_edge + PAGE_MARGIN;
                maybe = events[i].received > 0 || ev_ready || ready_level;
            end
            if (!surely) low -= events[i].pages;
            if (!maybe) high -= events[i].pages;
        end
    endfunction

    function automatic void take_trigger(int c, int n, inout int reserved);
        expected_event e;
        int previous;
        int low;
        int high;

        trigger_at[n] = 1'b1;
        hit_samples[c].push_back(n);
        previous = last_trigger[c];
        last_trigger[c] = n;

        // inside the dead time
        if (n <= busy_until[c]) begin
            pileups[c]++;
            if (current[c] != null) begin
                if (n <= current[c].trigger + current[c].busy - DEAD_MARGIN) current[c].pileup = 1'b1;
                else current[c].pileup_unsure = 1'b1;
            end
            return;
        end

        e = new();
        e.channel = c;
        e.trigger = n;
        e.samples = trace_samples(reg_trace);
        e.pre = trace_pre(reg_trace);
        e.window = int'(reg_coinc[7:0]);
        e.min_mult = int'(reg_coinc[11:8]);
        e.val_en = reg_coinc[16];
        e.decim = decim_of(reg_energy[c]);
        e.rise = rise_of(reg_energy[c]);
        e.flat = flat_of(reg_energy[c]);
        e.decay = int'(reg_decay[c][15:0]);
        e.cfd_delay = int'(reg_cfd[c][2:0]);
        e.cfd_frac = int'(reg_cfd[c][5:4]);
        e.words = 4 + e.samples / 2;
        e.pages = (e.words + 15) / 16;
        e.busy = max3(e.samples - e.pre, (n / e.decim + e.rise + e.flat / 2 + 1) * e.decim - n, e.window)
                 + DEAD_MARGIN;
        e.pileup_before = n - previous >= 1 && n - previous <= (e.rise + 1) * e.decim;

        // reservation in the hit cycle, lowest channel first
        free_bounds(n + 2, low, high);
        low -= reserved;
        high -= reserved;
        if (low >= e.pages) begin
            hits[c]++;
            reserved += e.pages;
            busy_until[c] = n + e.busy;
            current[c] = e;
            events.push_back(e);
        end else if (high < e.pages) begin
            drops[c]++;
        end else begin
            fail($sformatf("scenario: ch%0d trigger at sample %0d meets %0d to %0d free pages, %0d needed",
                           c, n, low, high, e.pages));
        end
    endfunction

    function automatic int multiplicity_of(expected_event e);
        int count;
        count = 0;
        for (int c = 0; c < CHANNELS; c++) begin
            bit seen;
            seen = 1'b0;
            for (int i = 0; i < hit_samples[c].size(); i++) begin
                if (hit_samples[c][i] >= e.trigger - e.window && hit_samples[c][i] <= e.trigger + e.window) seen = 1'b1;
            end
            count += seen;
        end
        return count;
    endfunction

    function automatic bit validated_of(expected_event e);
        bit validated;
        validated = 1'b0;
        for (int n = e.trigger; n <= e.trigger + e.window; n++) validated |= ext_of(n);
        return validated;
    endfunction

    function automatic void decide(expected_event e);
        e.accepted = multiplicity_of(e) >= e.min_mult && (!e.val_en || validated_of(e));
        e.decided = 1'b1;
        if (e.accepted) accepted_count++;
        else rejected_count++;
    endfunction

    function automatic void model_sample(int n);
        int reserved;
        int length;
        int gap;
        int sum;
        int thresh;

        if (n >= HISTORY) begin
            if (n == HISTORY) fail("run longer than the bench history");
            return;
        end
        for (int c = 0; c < CHANNELS; c++) begin
            while (change_at[c].size() > 0 && change_at[c][0] <= n) begin
                enabled[c] = change_to[c][0];
                void'(change_at[c].pop_front());
                void'(change_to[c].pop_front());
            end

            // input, fast filter and baseline
            if (adc_data[14 * c +: 14] !== level[c][n]) fail($sformatf("ch%0d input differs from its plan", c));
            x_hist[c][n] = reg_filter[c][12] ? 16383 - int'(level[c][n]) : int'(level[c][n]);
            length = 1 << reg_filter[c][1:0];
            gap = int'(reg_filter[c][6:4]);
            sum = 0;
            for (int i = 0; i < length; i++) sum += x_at(c, n - i) - x_at(c, n - length - gap - i);
            f_hist[c][n] = sum;
            baseline_hist[c][n] = baseline[c];
            thresh = int'(reg_thresh[c][15:0]);
            if (!enabled[c]) baseline[c] = 64 * x_at(c, n);
            else if (sum <= thresh) baseline[c] += (64 * x_at(c, n) - baseline[c]) >>> reg_filter[c][11:8];
        end

        reserved = 0;
        for (int c = 0; c < CHANNELS; c++) begin
            thresh = int'(reg_thresh[c][15:0]);
            if (enabled[c] && n >= 1 && f_hist[c][n - 1] <= thresh && thresh < f_hist[c][n]) begin
                take_trigger(c, n, reserved);
            end
        end

        foreach (events[i]) begin
            if (!events[i].decided && n >= events[i].trigger + events[i].window) decide(events[i]);
        end
        for (int i = events.size() - 1; i >= 0; i--) begin
            if (events[i].decided && events[i].done && n >= events[i].last_edge + PAGE_MARGIN) events.delete(i);
            else if (events[i].decided && !events[i].accepted && n > events[i].trigger + events[i].busy) events.delete(i);
        end
    endfunction

    // FIGURES OF AN EVENT
    function automatic longint block_sum(int c, int m, int d);
        longint sum;
        sum = 0;
        for (int j = 0; j < d; j++) sum += longint'(x_at(c, m * d + j));
        return sum;
    endfunction

    function automatic int energy_of(int c, int n_t, int d, int k, int flat, int decay);
        longint trapezoid;
        int m_e;
        m_e = n_t / d + k + flat / 2;
        trapezoid = 0;
        for (int i = 0; i < k; i++) trapezoid += block_sum(c, m_e - i, d) - block_sum(c, m_e - k - flat - i, d);
        return int'((trapezoid * longint'(decay)) >>> 14);
    endfunction

    function automatic void cfd_of(expected_event e, output bit valid, output int cfd_time);
        int shift;
        int delay;
        int scaled;
        longint ahead;
        longint behind;
        longint fraction;
        shift = e.cfd_frac + 1;
        delay = e.cfd_delay + 1;
        valid = 1'b0;
        cfd_time = 0;
        for (int n_z = e.trigger + 1; n_z <= e.trigger + CFD_SEARCH; n_z++) begin
            scaled = f_at(e.channel, n_z - 1) >>> shift;
            ahead = longint'(scaled) - longint'(f_at(e.channel, n_z - 1 - delay));
            scaled = f_at(e.channel, n_z) >>> shift;
            behind = longint'(scaled) - longint'(f_at(e.channel, n_z - delay));
            if (ahead > 0 && behind <= 0) begin
                fraction = (256 * ahead) / (ahead - behind);
                if (fraction > 255) fraction = 255;
                valid = 1'b1;
                cfd_time = 256 * (n_z - 1 - e.trigger) + int'(fraction);
                return;
            end
        end
    endfunction

    function automatic string name_of(expected_event e);
        return $sformatf("ch%0d event at sample %0d", e.channel, e.trigger);
    endfunction

    // STREAM MONITOR
    bit [31:0]     words [$];
    int            first_word_edge;
    expected_event receiving;
    bit            held_valid = 1'b0;
    bit [31:0]     held_data;
    bit            held_last;
    int            last_trig_edge = -1;
    int            release_goal = -1;        // free pages at which ev_ready falls after an event
    int            release_events = 0;       // events to let through before ev_ready falls
    event          sampled;

    function automatic int pages_after_sent();
        int free;
        free = IDLE_FREE_PAGES;
        foreach (events[i]) begin
            if (!events[i].done && !(events[i].decided && !events[i].accepted)) free -= events[i].pages;
        end
        return free;
    endfunction

    function automatic void check_header(expected_event e, int at_edge);
        bit [31:0] expected;
        bit [31:0] mask;
        bit        cfd_valid;
        int        cfd_time;
        int        energy;
        bit [47:0] stamp;
        int        needed;

        needed = max3(e.trigger + CFD_SEARCH, e.trigger - e.pre + e.samples - 1,
                      (e.trigger / e.decim + e.rise + e.flat / 2 + 1) * e.decim - 1);
        if (at_edge <= e.trigger + e.busy - DEAD_MARGIN) begin
            fail($sformatf("%s: first word at edge %0d, before its pileup range ended at sample %0d", name_of(e),
                           at_edge, e.trigger + e.busy - DEAD_MARGIN));
        end
        if (sample < needed) fail($sformatf("%s sent before its sample %0d had arrived", name_of(e), needed));
        if (!e.accepted) fail($sformatf("%s was rejected but sent", name_of(e)));

        // events that surely completed earlier leave earlier
        foreach (events[i]) begin
            if (events[i] != e && events[i].received == 0 && events[i].decided && events[i].accepted
                    && events[i].trigger + events[i].busy < e.trigger + e.busy - DEAD_MARGIN) begin
                fail($sformatf("%s left ahead of %s, which completed before it", name_of(e), name_of(events[i])));
            end
        end

        cfd_of(e, cfd_valid, cfd_time);
        expected = {3'(e.channel), 4'(multiplicity_of(e)), 1'b0, validated_of(e), cfd_valid, e.pileup_before, e.pileup,
                    12'(cfd_time), 8'(e.words)};
        mask = e.pileup_unsure ? 32'hFFEF_FFFF : 32'hFFFF_FFFF;
        if ((words[0] & mask) !== (expected & mask)) begin
            fail($sformatf("%s: header word 0 %h, expected %h", name_of(e), words[0], expected));
        end

        energy = energy_of(e.channel, e.trigger, e.decim, e.rise, e.flat, e.decay);
        if (!e.energy_unchecked && words[1] !== energy) begin
            fail($sformatf("%s: header word 1 %h, expected %h", name_of(e), words[1], energy));
        end

        stamp = timestamp_of(e.trigger);
        expected = {14'(baseline_hist[e.channel][e.trigger] >>> 6), 2'b00, stamp[47:32]};
        if (words[2] !== expected) fail($sformatf("%s: header word 2 %h, expected %h", name_of(e), words[2], expected));
    endfunction

    function automatic void check_samples(expected_event e);
        bit [31:0] expected;
        int first;
        first = e.trigger - e.pre;
        for (int j = 0; j < e.samples / 2 && 4 + j < words.size(); j++) begin
            expected = {2'b00, level[e.channel][first + 2 * j + 1], 2'b00, level[e.channel][first + 2 * j]};
            if (words[4 + j] !== expected) begin
                fail($sformatf("%s: word %0d %h, expected %h", name_of(e), 4 + j, words[4 + j], expected));
                return;
            end
        end
    endfunction

    function automatic void take_word(bit [31:0] data, bit last, int at_edge);
        words.push_back(data);
        if (words.size() == 1) first_word_edge = at_edge;
        if (words.size() == 4 && receiving == null) begin
            bit [47:0] stamp;
            stamp = {words[2][15:0], words[3]};
            foreach (events[i]) begin
                if (receiving == null && events[i].received == 0 && events[i].channel == int'(words[0][31:29])
                        && timestamp_of(events[i].trigger) == stamp) begin
                    receiving = events[i];
                end
            end
            if (receiving == null) begin
                fail($sformatf("unexpected event: header %h %h %h %h", words[0], words[1], words[2], words[3]));
            end else begin
                receiving.first_edge = first_word_edge;
                check_header(receiving, first_word_edge);
            end
        end
        if (receiving != null) receiving.received = words.size();

        if (last) begin
            if (words.size() < 4) fail($sformatf("ev_last on header word %0d", words.size() - 1));
            if (receiving != null) begin
                if (words.size() != receiving.words) begin
                    fail($sformatf("%s: %0d words, expected %0d", name_of(receiving), words.size(), receiving.words));
                end
                check_samples(receiving);
                receiving.done = 1'b1;
                receiving.last_edge = at_edge;
                events_checked++;
            end
            words.delete();
            receiving = null;

            // ev_ready falls between events, so no page is freed while it is low
            if (release_events > 0) begin
                release_events--;
                if (release_events == 0) ready_level = 1'b0;
            end
            if (release_goal >= 0 && pages_after_sent() >= release_goal) begin
                release_goal = -1;
                ready_level = 1'b0;
            end
        end else if (receiving != null && words.size() >= receiving.words) begin
            fail($sformatf("%s: no ev_last on word %0d", name_of(receiving), words.size() - 1));
            receiving.done = 1'b1;
            receiving.last_edge = at_edge;
            words.delete();
            receiving = null;
        end else if (words.size() > 128) begin
            fail("event runs past 128 words without ev_last");
            words.delete();
        end
    endfunction

    always @(posedge clk_sample) begin
        if (rst_sample_n !== 1'b1) begin
            sample = -1;
            held_valid = 1'b0;
        end else begin
            sample = sample + 1;
            if (trig_out === 1'b1) last_trig_edge = sample;
            if (model_on) begin
                model_sample(sample);
                if (sample >= 4 && trig_out !== trigger_at[sample - 4]) begin
                    fail($sformatf("trig_out %b at edge %0d, expected %b", trig_out, sample, trigger_at[sample - 4]));
                end
                if (held_valid && (ev_valid !== 1'b1 || ev_data !== held_data || ev_last !== held_last)) begin
                    fail("the stream changed a word that had not moved");
                end
                if (ev_valid === 1'b1 && ev_ready === 1'b1) take_word(ev_data, ev_last, sample);
                held_valid = ev_valid === 1'b1 && ev_ready !== 1'b1;
                held_data = ev_data;
                held_last = ev_last;
            end
        end
        -> sampled;
    end

    // Tests wake after the model has taken the edge, and before the inputs for the next one change.
    task automatic wait_cycles(int count);
        repeat (count) @(sampled);
    endtask

    task automatic wait_sample(int n);
        while (sample < n) @(sampled);
    endtask

    // APB MASTER
    semaphore bus = new(1);
    int       setup_sample [3];              // sample at the setup phase of each access of a burst
    int       bursts_started = 0;
    bit       burst_done = 1'b0;

    // Writes back to back: each setup phase starts at the edge that ends the access before.
    task automatic write_burst(int count, bit [11:0] address [3], bit [31:0] data [3]);
        int waits;
        bit [31:0] contents;
        bus.get(1);
        burst_done = 1'b0;
        @(posedge pclk);
        for (int i = 0; i < count; i++) begin
            #1;
            psel = 1'b1;
            penable = 1'b0;
            pwrite = 1'b1;
            paddr = address[i];
            pwdata = data[i];
            setup_sample[i] = sample;
            if (i == 0) bursts_started++;
            @(posedge pclk);
            #1;
            penable = 1'b1;
            waits = 0;
            do begin
                @(posedge pclk);
                waits++;
            end while (pready !== 1'b1 && waits < 100);
            if (pready !== 1'b1) fail($sformatf("APB write to %h never ended", address[i]));
            if (pslverr !== 1'b0) fail($sformatf("pslverr on a write to %h", address[i]));
            if (shadow_of(address[i], contents) && prdata !== contents) begin
                fail($sformatf("write to %h returned %h, expected the contents %h", address[i], prdata, contents));
            end
            written(address[i], data[i]);
        end
        #1;
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
        burst_done = 1'b1;
        bus.put(1);
    endtask

    task automatic write_register(bit [11:0] address, bit [31:0] data);
        bit [11:0] addresses [3];
        bit [31:0] values [3];
        addresses[0] = address;
        values[0] = data;
        write_burst(1, addresses, values);
    endtask

    task automatic read_register(bit [11:0] address, output bit [31:0] data);
        int waits;
        bus.get(1);
        @(posedge pclk);
        #1;
        psel = 1'b1;
        pwrite = 1'b0;
        paddr = address;
        @(posedge pclk);
        #1;
        penable = 1'b1;
        waits = 0;
        do begin
            @(posedge pclk);
            waits++;
        end while (pready !== 1'b1 && waits < 100);
        if (pready !== 1'b1) fail($sformatf("APB read of %h never ended", address));
        if (pslverr !== 1'b0) fail($sformatf("pslverr on a read of %h", address));
        data = prdata;
        #1;
        psel = 1'b0;
        penable = 1'b0;
        bus.put(1);
    endtask

    // The model takes a setting once its write has ended, which is after it lands.
    function automatic void written(bit [11:0] address, bit [31:0] data);
        int c;
        c = int'(address[7:5]);
        if (address == 12'h004) begin
            if (!manual_enable) begin
                for (int ch = 0; ch < CHANNELS; ch++) begin
                    if (data[ch] != reg_ctrl[ch]) schedule_enable(ch, data[ch], sample + 1);
                end
            end
            reg_ctrl = data & 32'hFF;
        end else if (address == 12'h008) reg_trace = data & 32'h1F1F;
        else if (address == 12'h00C) reg_coinc = data & 32'h0001_0FFF;
        else if (address >= 12'h100 && address < 12'h200) begin
            case (address[4:0])
                5'h00: reg_thresh[c] = data & 32'hFFFF;
                5'h04: reg_filter[c] = data & 32'h1F73;
                5'h08: reg_cfd[c] = data & 32'h37;
                5'h0C: reg_energy[c] = data & 32'h003F_3F03;
                5'h10: reg_decay[c] = data & 32'hFFFF;
                default: ;
            endcase
        end
    endfunction

    task automatic expect_counter(bit [11:0] address, int count, string name);
        bit [31:0] data;
        read_register(address, data);
        if (data !== {16'h0, 16'(count)}) fail($sformatf("%s reads %h, expected %h", name, data, 16'(count)));
    endtask

    task automatic check_channel_counters(int c);
        bit [11:0] base;
        base = 12'(12'h100 + 32 * c);
        expect_counter(base + 12'h14, hits[c], $sformatf("HITS of ch%0d", c));
        expect_counter(base + 12'h18, pileups[c], $sformatf("PILEUPS of ch%0d", c));
        expect_counter(base + 12'h1C, drops[c], $sformatf("DROPS of ch%0d", c));
    endtask

    // With the design settled, the readout has fetched the first word of the head event only.
    task automatic check_status();
        bit [31:0] status;
        bit [31:0] expected;
        int low;
        int high;
        int waiting;
        free_bounds(sample, low, high);
        if (low != high) begin
            fail($sformatf("scenario: STATUS read while %0d to %0d pages are free", low, high));
            return;
        end
        waiting = 0;
        foreach (events[i]) waiting += events[i].accepted && events[i].received == 0;
        expected = {15'h0, waiting > 0, 8'((waiting > 0) ? waiting - 1 : 0), 8'(low)};
        read_register(12'h010, status);
        if (status !== expected) fail($sformatf("STATUS reads %h, expected %h", status, expected));
    endtask

    task automatic check_idle();
        bit [31:0] status;
        read_register(12'h010, status);
        if (status !== 32'(IDLE_FREE_PAGES)) fail($sformatf("idle STATUS reads %h, expected %h", status, IDLE_FREE_PAGES));
        expect_counter(12'h014, accepted_count, "ACCEPTED");
        expect_counter(12'h018, rejected_count, "REJECTED");
        for (int c = 0; c < CHANNELS; c++) check_channel_counters(c);
    endtask

    // WAITING
    function automatic bit all_closed();
        int low;
        int high;
        for (int c = 0; c < CHANNELS; c++) begin
            if (busy_until[c] >= sample) return 1'b0;
        end
        foreach (events[i]) begin
            if (!events[i].decided) return 1'b0;
        end
        free_bounds(sample, low, high);
        return low == high && receiving == null;
    endfunction

    task automatic settle();
        int waited;
        waited = 0;
        while (!all_closed() && waited < 1500) begin
            wait_cycles(1);
            waited++;
        end
        if (!all_closed()) fail("events still open or unsent 1500 cycles after the last trigger");
    endtask

    task automatic drain();
        int waited;
        int open;
        ready_level = 1'b1;
        waited = 0;
        do begin
            wait_cycles(1);
            waited++;
            open = 0;
            foreach (events[i]) open += events[i].accepted && !events[i].done;
        end while ((open > 0 || receiving != null) && waited < 20000);
        wait_cycles(60);
        foreach (events[i]) begin
            if (events[i].accepted && !events[i].done) fail($sformatf("%s never left", name_of(events[i])));
        end
    endtask

    // RESETS
    task automatic reset_sample_side();
        bus.get(1);
        @(negedge clk_sample);
        #2;
        rst_sample_n = 1'b0;
        model_on = 1'b0;
        ready_level = 1'b0;
        words.delete();
        receiving = null;
        reset_model();
        clear_levels();
        #200;
        rst_sample_n = 1'b1;
        bus.put(1);
        model_on = 1'b1;
        wait_cycles(60);
    endtask

    // DROPPED HIT
    int fill_next = 0;
    int fill_time = 0;
    int fill_order [7] = '{0, 1, 2, 4, 5, 6, 7};

    task automatic set_trace(bit [31:0] value);
        if (reg_trace != value) write_register(12'h008, value);
    endtask

    task automatic set_enable(bit [7:0] mask);
        write_register(12'h004, {24'h0, mask});
    endtask

    // One-page events on the other channels, one every five samples.
    task automatic fill(int count);
        int c;
        int t;
        int hits_before;
        int hits_after;
        set_trace(FILL_TRACE);
        hits_before = 0;
        foreach (fill_order[i]) hits_before += hits[fill_order[i]];
        for (int i = 0; i < count; i++) begin
            c = fill_order[fill_next % 7];
            fill_next++;
            t = sample + 3;
            if (t < fill_time) t = fill_time;
            if (t < last_pulse[c] + PULSE_LENGTH + 24) t = last_pulse[c] + PULSE_LENGTH + 24;
            wait_sample(t - 3);
            add_pulse(c, t, pick(1500, 3500));
            fill_time = t + 5;
        end
        wait_sample(fill_time + 2);
        hits_after = 0;
        foreach (fill_order[i]) hits_after += hits[fill_order[i]];
        if (hits_after - hits_before != count) begin
            fail($sformatf("scenario: %0d of %0d filling hits captured", hits_after - hits_before, count));
        end
        settle();
    endtask

    // Words to send from the head of the stream until the given number of pages is back.
    function automatic int words_to_free(int pages);
        int words_sum;
        int freed;
        int best;
        bit taken [$];
        taken = {};
        foreach (events[i]) taken.push_back(events[i].done || events[i].received > 0 || !events[i].accepted);
        words_sum = 0;
        freed = 0;
        while (freed < pages) begin
            best = -1;
            foreach (events[i]) begin
                if (!taken[i] && (best < 0 || events[i].trigger + events[i].busy < events[best].trigger + events[best].busy)) begin
                    best = i;
                end
            end
            if (best < 0) return 1 << 20;
            taken[best] = 1'b1;
            words_sum += events[best].words;
            freed += events[best].pages;
        end
        return words_sum;
    endfunction

    task automatic release_one();
        release_events = 1;
        ready_level = 1'b1;
        wait (ready_level == 1'b0);
        settle();
    endtask

    // Brings the store to the given number of free pages, with ev_ready low and an event at the
    // head of the stream short enough to give two pages back within the budget.
    task automatic prepare(int start_free, int budget);
        int low;
        int high;
        for (int round = 0; round < 400; round++) begin
            settle();
            free_bounds(sample, low, high);
            if (low > start_free) fill(low - start_free);
            else if (low < start_free || words_to_free(2 - low) > budget) release_one();
            else return;
        end
        fail("scenario: the store could not be prepared");
    endtask

    task automatic configure_test_channel(bit [31:0] energy, bit [31:0] decay);
        int wait_samples;
        if (reg_energy[TEST_CHANNEL] == energy && reg_decay[TEST_CHANNEL] == decay) return;
        settle();
        set_enable(8'hFF & ~(8'h1 << TEST_CHANNEL));
        write_register(12'(12'h10C + 32 * TEST_CHANNEL), energy);
        write_register(12'(12'h110 + 32 * TEST_CHANNEL), decay);
        set_enable(8'hFF);
        wait_samples = (rise_of(energy) + flat_of(energy) + 1) * decim_of(energy) + 60;
        if (last_pulse[TEST_CHANNEL] < sample + wait_samples - PULSE_LENGTH - 24) begin
            last_pulse[TEST_CHANNEL] = sample + wait_samples - PULSE_LENGTH - 24;
        end
    endtask

    int cases_run = 0;

    task automatic dropped_case(bit [31:0] energy, bit [31:0] decay, int delta, int phase, int start_free, int extra_triggers);
        int d;
        int k;
        int flat;
        int t0;
        int fin;
        int t1;
        int ready_at;
        int budget;
        int span;
        int pileup_end;
        int hits_before;
        int drops_before;
        int pileups_before;
        expected_event e;

        configure_test_channel(energy, decay);
        d = decim_of(energy);
        k = rise_of(energy);
        flat = flat_of(energy);

        // fin - t0 lies within d - 1 of span
        span = (k + flat / 2 + 1) * d + 18;
        budget = span - (d - 1) - 8 + 2 - PAGE_MARGIN - 3 - 1;
        prepare(start_free, budget);
        set_trace(TEST_TRACE);

        t0 = sample + 4;
        if (t0 < last_pulse[TEST_CHANNEL] + PULSE_LENGTH + 24) t0 = last_pulse[TEST_CHANNEL] + PULSE_LENGTH + 24;
        t0 += (phase - t0 % d + d) % d;
        fin = (t0 / d + k + flat / 2 + 1) * d + 18;
        t1 = fin + delta;
        ready_at = t0 + 25;
        if (ready_at > t1 + 1 - PAGE_MARGIN - words_to_free(2 - start_free)) begin
            ready_at = t1 + 1 - PAGE_MARGIN - words_to_free(2 - start_free);
        end
        if (ready_at < t0 + 3) fail($sformatf("scenario: no time to free pages before sample %0d", t1));

        hits_before = hits[TEST_CHANNEL];
        drops_before = drops[TEST_CHANNEL];
        pileups_before = pileups[TEST_CHANNEL];
        wait_sample(t0 - 3);
        add_pulse(TEST_CHANNEL, t0, pick(1800, 3000));
        wait_sample(ready_at - 1);
        release_goal = 2;
        ready_level = 1'b1;

        wait_sample(t1 - 3);
        add_pulse(TEST_CHANNEL, t1, pick(1800, 2400));
        // The last pileup falls at the end of the range, where only a header written in time sees it.
        pileup_end = max3(trace_samples(TEST_TRACE) - trace_pre(TEST_TRACE), (t1 / d + k + flat / 2 + 1) * d - t1, 0);
        for (int i = extra_triggers - 1; i >= 0; i--) begin
            wait_sample(t1 + pileup_end - 1 - 14 * i - 3);
            add_pulse(TEST_CHANNEL, t1 + pileup_end - 1 - 14 * i, pick(2800, 3400));
        end
        wait_sample(t1 + 1);
        e = current[TEST_CHANNEL];
        if (e == null || e.trigger != t1) begin
            fail($sformatf("scenario: ch%0d trigger at sample %0d was not captured", TEST_CHANNEL, t1));
        end else begin
            wait_sample(t1 + e.busy + 2);
        end
        if (drops[TEST_CHANNEL] != drops_before + 1 || hits[TEST_CHANNEL] != hits_before + 1
                || pileups[TEST_CHANNEL] != pileups_before + extra_triggers) begin
            fail($sformatf("scenario: ch%0d case at sample %0d gave %0d drops, %0d hits, %0d pileups", TEST_CHANNEL, t0,
                           drops[TEST_CHANNEL] - drops_before, hits[TEST_CHANNEL] - hits_before,
                           pileups[TEST_CHANNEL] - pileups_before));
        end
        if (release_goal >= 0) fail("scenario: the pages never came back");
        check_channel_counters(TEST_CHANNEL);
        settle();
        check_status();
        cases_run++;
    endtask

    task automatic configure_fill_channels();
        for (int i = 0; i < 7; i++) begin
            int c;
            c = fill_order[i];
            write_register(12'(12'h100 + 32 * c), 32'(200 + 40 * c));
            write_register(12'(12'h108 + 32 * c), {26'h0, 2'(c % 4), 1'b0, 3'((3 * c) % 8)});
            write_register(12'(12'h10C + 32 * c), {10'h0, 6'(c % 4), 2'b00, 6'(2 + c % 5), 6'h0, 2'(c % 2)});
            write_register(12'(12'h110 + 32 * c), 32'(16'h4000 - 16'h0230 * c));
        end
    endtask

    task automatic run_dropped_hit();
        bit [31:0] energies [$];
        bit [31:0] decays [$];
        int code;
        int k;
        int flat;
        int d;

        configure_fill_channels();
        write_register(12'(12'h10C + 32 * TEST_CHANNEL), 32'h0000_1002);
        write_register(12'h00C, 32'h0000_0100);
        set_trace(FILL_TRACE);
        set_enable(8'hFF);
        wait_cycles(80);

        // D = 4, K = 16, F = 0, then other decimations, rises and flat tops
        energies.push_back(32'h0000_1002);
        decays.push_back(32'h0000_4000);
        for (int v = 0; v < 4; v++) begin
            do begin
                code = v % 3;
                d = decim_of(32'(code));
                k = pick(1, 16);
                flat = pick(0, 16 - k);
            end while ((k + flat / 2 + 1) * d + 18 - (d - 1) - 8 + 2 - PAGE_MARGIN - 4 < 9);
            energies.push_back({10'h0, 6'(flat), 2'b00, 6'(k), 6'h0, 2'(code)});
            decays.push_back(32'(pick(16'h3000, 16'h4FFF)));
        end

        // Every offset of t1 from fin - 8 to fin + 8, with the phase of t0 against the decimation
        // in turn, and the three offsets round fin - 2 at every phase of the first setting.
        foreach (energies[v]) begin
            d = decim_of(energies[v]);
            for (int delta = -8; delta <= 8; delta++) begin
                dropped_case(energies[v], decays[v], delta, (delta + 8) % d, (v == 0) ? (delta + 8) % 2 : 1,
                             1 + (delta + 8) % 3);
            end
            if (v == 0) begin
                for (int delta = -3; delta <= -1; delta++) begin
                    for (int phase = 1; phase < d; phase++) begin
                        dropped_case(energies[v], decays[v], delta, (delta + 8 + phase) % d, phase % 2, 1 + phase % 3);
                    end
                end
            end
        end

        drain();
        settle();
        check_idle();
    endtask

    // SETTINGS CHANGE
    int landing [3];                         // first sample with each write of a burst in force

    // Channels 6 and 7 trigger on alternate samples. A burst whose last write disables both shows,
    // by the last trig_out, the first sample at which that write is in force.
    task automatic calibrate();
        bit [11:0] addresses [3];
        bit [31:0] values [3];
        model_on = 1'b0;
        for (int n = 0; n < HISTORY; n++) begin
            level[6][n] = 14'((n % 2 == 0) ? 2500 : 1000);
            level[7][n] = 14'((n % 2 == 1) ? 2500 : 1000);
        end
        write_register(12'h1C4, 32'h0000_0400);
        write_register(12'h1E4, 32'h0000_0400);
        for (int round = 0; round < 3; round++) begin
            set_enable(8'hC0);
            wait_cycles(60);
            for (int i = 0; i < round; i++) begin
                addresses[i] = 12'h1B0;
                values[i] = 32'h0000_4000;
            end
            addresses[round] = 12'h004;
            values[round] = 32'h0;
            write_burst(round + 1, addresses, values);
            wait_cycles(12);
            landing[round] = last_trig_edge - 4 + 1 - setup_sample[0];
        end
        $display("APB writes of a burst are in force %0d, %0d and %0d samples after its setup", landing[0], landing[1],
                 landing[2]);
        if (landing[0] < 4 || landing[1] - landing[0] < 16 || landing[1] - landing[0] > 32
                || landing[2] - landing[1] < 16 || landing[2] - landing[1] > 32) begin
            fail("scenario: APB landing times out of range");
        end
    endtask

    int sequences_run = 0;

    // Channel 2 triggers at t0. While its event is in processing, the channel is disabled, its
    // ENERGY changed and the channel enabled again, and it triggers again after its dead time.
    task automatic settings_sequence(bit [31:0] first, bit [31:0] second, int lead, int delay, bit companion);
        bit [11:0] addresses [3];
        bit [31:0] values [3];
        int started;
        int setup;
        int t0;
        int t2;
        int t3;
        int exact_from;
        int in_force;
        int m_t;
        int d;
        int k;
        int flat;
        int hits_before;
        bit [31:0] status;
        expected_event first_event;
        expected_event second_event;

        // back to the first setting, with the channel disabled
        addresses = '{12'h004, 12'h14C, 12'h004};
        if (reg_energy[2] != first) begin
            values = '{reg_ctrl & ~32'h4, first, reg_ctrl};
            write_burst(3, addresses, values);
            wait_cycles((rise_of(first) + flat_of(first) + 1) * decim_of(first) + 60);
        end
        settle();
        wait_sample(last_pulse[2] + PULSE_LENGTH + 30);
        hits_before = hits[2];

        // The burst starts at the next pclk edge, whose sample is known one pclk period ahead.
        values = '{reg_ctrl & ~32'h4, second, reg_ctrl};
        manual_enable = 1'b1;
        @(posedge pclk);
        setup = sample;
        @(posedge pclk);
        setup = 2 * sample - setup;
        t0 = setup + landing[0] - lead;
        add_pulse(2, t0, 2600);
        if (companion) add_pulse(5, t0 + 1, 2200);
        schedule_enable(2, 1'b0, setup + landing[0]);
        schedule_enable(2, 1'b1, setup + landing[2]);
        started = bursts_started;
        fork
            write_burst(3, addresses, values);
        join_none
        wait (bursts_started != started);
        if (setup_sample[0] != setup) fail($sformatf("scenario: burst set up at sample %0d, not %0d", setup_sample[0], setup));

        // where the ENERGY write lands in the first event's filter
        in_force = setup + landing[1];
        d = decim_of(first);
        k = rise_of(first);
        flat = flat_of(first);
        m_t = t0 / d;
        if (d == decim_of(second) && in_force >= (m_t + k + flat / 2) * d) begin
            fail($sformatf("scenario: ENERGY in force at sample %0d, after the gap of the trigger at %0d", in_force, t0));
        end
        if (d != decim_of(second) && (in_force <= (m_t + 1) * d || in_force > (m_t + k + flat / 2) * d)) begin
            fail($sformatf("scenario: ENERGY in force at sample %0d, outside the rise of the trigger at %0d", in_force, t0));
        end
        if (t0 + PULSE_LENGTH >= setup + landing[2]) fail("scenario: pulse still on at the enable");

        wait_sample(t0);
        first_event = current[2];
        if (first_event == null || first_event.trigger != t0) begin
            fail($sformatf("scenario: ch2 trigger at sample %0d was not captured", t0));
            manual_enable = 1'b0;
            return;
        end
        t2 = t0 + first_event.busy + delay;
        wait_sample(t2 - 3);
        add_pulse(2, t2, 2400);

        // The energy of the new setting is exact only from (K + F + 1) * D samples after the
        // change or after the dead time in progress, so the second event's is left unchecked and
        // a third trigger checks it.
        wait (burst_done == 1'b1);
        wait_sample(t2);
        second_event = current[2];
        exact_from = (in_force > t0 + first_event.busy) ? in_force + 1 : t0 + first_event.busy + 1;
        exact_from += (rise_of(second) + flat_of(second) + 1) * decim_of(second);
        if (second_event == null || second_event.trigger != t2) begin
            fail($sformatf("scenario: ch2 trigger at sample %0d was not taken as a hit", t2));
            manual_enable = 1'b0;
            return;
        end
        second_event.energy_unchecked = t2 < exact_from;
        t3 = t2 + second_event.busy + 3 + delay % 4;
        if (t3 < exact_from) fail("scenario: third trigger inside the settling of the new energy setting");
        wait_sample(t3 - 3);
        add_pulse(2, t3, 2000);

        wait_sample(t2 + second_event.busy + CLOSE_MARGIN + second_event.words);
        if (first_event.received == 0 || first_event.first_edge > t0 + first_event.busy + CLOSE_MARGIN) begin
            fail($sformatf("%s not on the stream by sample %0d, %0d after its dead time", name_of(first_event),
                           t0 + first_event.busy + CLOSE_MARGIN, CLOSE_MARGIN));
        end
        if (!second_event.done) fail($sformatf("%s was not sent", name_of(second_event)));
        manual_enable = 1'b0;
        settle();
        if (hits[2] != hits_before + 3) fail("scenario: ch2 did not take three hits");
        read_register(12'h010, status);
        if (status !== 32'(IDLE_FREE_PAGES)) fail($sformatf("STATUS reads %h after the sequence, expected %h", status,
                                                             IDLE_FREE_PAGES));
        check_channel_counters(2);
        expect_counter(12'h014, accepted_count, "ACCEPTED");
        sequences_run++;
    endtask

    task automatic run_settings_change();
        int leads [$];
        int phase;
        int spacing;

        // The calibration leaves events and counts behind, so the sample side starts again.
        calibrate();
        reset_sample_side();

        write_register(12'h008, 32'h0000_0001);
        write_register(12'h00C, 32'h0000_0101);
        write_register(12'h14C, 32'h000F_0102);
        write_register(12'h1AC, 32'h0002_0401);
        write_register(12'h1A8, 32'h0000_0023);
        set_enable(8'h24);
        ready_level = 1'b1;
        wait_cycles(100);

        // The APB clock is four sample periods, so every setup phase falls at one phase of the
        // decimation. Each lead of the trigger ahead of the first write gives another phase of the
        // trigger, and only leads that keep the ENERGY write inside the gap are used.
        phase = setup_sample[0] % 4;
        spacing = landing[1] - landing[0];
        for (int lead = 2; lead <= 5; lead++) begin
            if (lead + (phase + landing[0] - lead) % 4 + spacing < 31) leads.push_back(lead);
        end
        if (leads.size() < 3) fail("scenario: too few leads keep the ENERGY write inside the gap");

        for (int i = 0; i < 5; i++) begin
            settings_sequence(32'h000F_0102, 32'h0000_1002, leads[i % leads.size()], 1 + 19 * i / 4, i[0]);
        end
        for (int i = 0; i < 3; i++) begin
            settings_sequence(32'h0000_1001, 32'h0000_1002, leads[i % leads.size()], 1 + 19 * i / 2, i[0]);
        end

        settle();
        check_idle();
    endtask

    // ENERGY CHANGE AFTER A DROPPED HIT
    localparam int DROP_CHANNEL = 0;
    int landed [4];                          // ENERGY writes in the gap, the sum, the closing, after it

    // Offsets from a trigger to the last sample of its measurement's gap and sum, and to the edge
    // at which its energy is final.
    function automatic void measurement_span(bit [31:0] energy, int n_t, output int gap_end, output int sum_end,
                                             output int final_at);
        int d;
        int m_e;
        d = decim_of(energy);
        m_e = n_t / d + rise_of(energy) + flat_of(energy) / 2;
        gap_end = (m_e - rise_of(energy) + 1) * d - 1 - n_t;
        sum_end = (m_e + 1) * d - 1 - n_t;
        final_at = sum_end + 19;
    endfunction

    // The channel triggers at t0 while the store lacks pages, so the hit is dropped and only its
    // energy measurement runs. A burst disables the channel, writes the second setting, in force
    // from place samples after t0, and enables the channel again. Pages come back, and the channel
    // triggers again at the end of the settling time of the new setting, or after the enable.
    task automatic change_after_drop(bit [31:0] first, bit [31:0] second, bit [31:0] decay, int place, int extra,
                                     int start_free);
        bit [11:0] addresses [3];
        bit [31:0] values [3];
        int settling;
        int t2_offset;
        int edge_sample;
        int pclk_samples;
        int setup;
        int periods;
        int started;
        int t0;
        int t2;
        int in_force;
        int enable_from;
        int ready_at;
        int gap_end;
        int sum_end;
        int final_at;
        int hits_before;
        int drops_before;
        int pileups_before;
        expected_event e;

        // first setting, with the channel disabled
        settle();
        set_enable(8'hFF & ~(8'h1 << DROP_CHANNEL));
        write_register(12'(12'h10C + 32 * DROP_CHANNEL), first);
        if (reg_decay[DROP_CHANNEL] != decay) write_register(12'(12'h110 + 32 * DROP_CHANNEL), decay);
        set_enable(8'hFF);

        // The write reaches the register file at edge in_force + 2, where the trigger of sample
        // in_force takes its settings, so the settling time is counted from that edge.
        settling = (rise_of(second) + flat_of(second) + 1) * decim_of(second);
        t2_offset = place + 2 + settling;
        if (t2_offset <= place + landing[2] - landing[1]) t2_offset = place + landing[2] - landing[1] + 1;
        t2_offset += extra;
        prepare(start_free, t2_offset - PAGE_MARGIN - 6);
        set_trace(TEST_TRACE);
        hits_before = hits[DROP_CHANNEL];
        drops_before = drops[DROP_CHANNEL];
        pileups_before = pileups[DROP_CHANNEL];

        // Setup phases fall on the pclk grid, so the burst waits for the first edge that leaves
        // room to place the pulse at t0.
        addresses = '{12'h004, 12'(12'h10C + 32 * DROP_CHANNEL), 12'h004};
        values = '{reg_ctrl & ~(32'h1 << DROP_CHANNEL), second, reg_ctrl};
        manual_enable = 1'b1;
        @(posedge pclk);
        edge_sample = sample;
        @(posedge pclk);
        pclk_samples = sample - edge_sample;
        setup = sample + pclk_samples;
        periods = 0;
        while (setup + landing[1] - place < sample + 3
                || setup + landing[1] - place < last_pulse[DROP_CHANNEL] + PULSE_LENGTH + 24) begin
            setup += pclk_samples;
            periods++;
        end
        t0 = setup + landing[1] - place;
        t2 = t0 + t2_offset;
        in_force = setup + landing[1];
        enable_from = setup + landing[2];
        if (t0 >= setup + landing[0]) fail($sformatf("scenario: trigger at sample %0d after the disable", t0));
        if (busy_until[DROP_CHANNEL] >= t0) fail($sformatf("scenario: dead time still running at sample %0d", t0));

        add_pulse(DROP_CHANNEL, t0, pick(1800, 3000));
        schedule_enable(DROP_CHANNEL, 1'b0, setup + landing[0]);
        schedule_enable(DROP_CHANNEL, 1'b1, enable_from);
        started = bursts_started;
        fork
            begin
                repeat (periods) @(posedge pclk);
                write_burst(3, addresses, values);
            end
        join_none
        wait (bursts_started != started);
        if (setup_sample[0] != setup) fail($sformatf("scenario: burst set up at sample %0d, not %0d", setup_sample[0], setup));

        measurement_span(first, t0, gap_end, sum_end, final_at);
        if (place <= gap_end) landed[0]++;
        else if (place <= sum_end) landed[1]++;
        else if (place <= final_at) landed[2]++;
        else landed[3]++;

        ready_at = t2 + 1 - PAGE_MARGIN - words_to_free(2 - start_free) - 2;
        if (ready_at < t0 + 3) fail($sformatf("scenario: no time to free pages before sample %0d", t2));

        // dropped hit, then pages back
        wait_sample(t0);
        if (drops[DROP_CHANNEL] != drops_before + 1) begin
            fail($sformatf("scenario: ch%0d trigger at sample %0d was not dropped", DROP_CHANNEL, t0));
        end
        wait_sample(ready_at - 1);
        release_goal = 2;
        ready_level = 1'b1;

        // second trigger
        wait_sample(t2 - 3);
        if (reg_energy[DROP_CHANNEL] != second) fail("scenario: ENERGY write not ended before the second trigger");
        add_pulse(DROP_CHANNEL, t2, pick(1800, 2600));
        wait_sample(t2);
        e = current[DROP_CHANNEL];
        wait (burst_done == 1'b1);
        manual_enable = 1'b0;
        if (e == null || e.trigger != t2) begin
            fail($sformatf("scenario: ch%0d trigger at sample %0d was not captured", DROP_CHANNEL, t2));
        end else begin
            wait_sample(t2 + e.busy + 2);
        end
        if (drops[DROP_CHANNEL] != drops_before + 1 || hits[DROP_CHANNEL] != hits_before + 1
                || pileups[DROP_CHANNEL] != pileups_before) begin
            fail($sformatf("scenario: ch%0d case at sample %0d gave %0d drops, %0d hits, %0d pileups", DROP_CHANNEL, t0,
                           drops[DROP_CHANNEL] - drops_before, hits[DROP_CHANNEL] - hits_before,
                           pileups[DROP_CHANNEL] - pileups_before));
        end
        if (release_goal >= 0) fail("scenario: the pages never came back");
        check_channel_counters(DROP_CHANNEL);
        settle();
        check_status();
        cases_run++;
    endtask

    task automatic run_dropped_settings();
        bit [31:0] firsts [5] = '{32'h0000_1002, 32'h000E_0202, 32'h0008_0801, 32'h0006_0A01, 32'h000A_0602};
        bit [31:0] seconds [5] = '{32'h0000_0800, 32'h0003_0C01, 32'h0002_0602, 32'h000B_0500, 32'h0004_0C02};
        bit [31:0] decays [5] = '{32'h0000_4000, 32'h0000_3C80, 32'h0000_4400, 32'h0000_3A00, 32'h0000_4100};
        int places [$];
        int earliest;
        int d;
        int sum_start;
        int gap_end;
        int sum_end;
        int final_at;

        // Calibration leaves counts behind, so the sample side is reset after it.
        calibrate();
        reset_sample_side();

        fill_order = '{1, 2, 3, 4, 5, 6, 7};
        configure_fill_channels();
        write_register(12'(12'h100 + 32 * DROP_CHANNEL), 32'h0000_00DC);
        set_trace(FILL_TRACE);
        set_enable(8'hFF);
        wait_cycles(80);

        // The disable must land after t0 and the ENERGY write lands one access later, so the
        // earliest place is one sample more than the spacing of the two.
        earliest = landing[1] - landing[0] + 1;
        foreach (firsts[p]) begin
            d = decim_of(firsts[p]);
            measurement_span(firsts[p], 0, gap_end, sum_end, final_at);
            places = '{earliest};
            if (gap_end >= earliest + 2) places.push_back((earliest + gap_end) / 2);
            sum_start = (gap_end + 1 > earliest) ? gap_end + 1 : earliest;
            if (sum_end >= sum_start + 4) places.push_back((sum_start + sum_end) / 2);
            if (sum_end - d + 1 > places[$] + 1) places.push_back(sum_end - d + 1);
            places.push_back(final_at - d - 1);
            foreach (places[i]) begin
                change_after_drop(firsts[p], seconds[p], decays[p], places[i], 0, i % 2);
                change_after_drop(firsts[p], seconds[p], decays[p], places[i], 1 + i % 3, (i + 1) % 2);
            end
        end
        $display("ENERGY writes in a dropped hit's measurement: %0d in the gap, %0d in the sum, %0d in the closing, %0d after it",
                 landed[0], landed[1], landed[2], landed[3]);

        drain();
        settle();
        check_idle();
    endtask

    // MAIN
    initial begin
        string test_name;
        if (!$value$plusargs("test=%s", test_name)) test_name = "dropped_hit";
        reset_model();
        for (int c = 0; c < CHANNELS; c++) base_level[c] = (test_name == "settings_change") ? 900 + 310 * c : 700 + 230 * c;
        clear_levels();

        // Both resets start high and fall at 1 ns, so a two-state start still sees their edge.
        #1;
        rst_sample_n = 1'b0;
        presetn = 1'b0;
        #200;
        presetn = 1'b1;
        #27;
        rst_sample_n = 1'b1;
        model_on = 1'b1;
        wait_cycles(60);

        case (test_name)
            "dropped_hit": run_dropped_hit();
            "settings_change": run_settings_change();
            "dropped_settings": run_dropped_settings();
            default: fail($sformatf("no run named %s", test_name));
        endcase

        $display("run %s: %0d cases, %0d sequences, %0d events checked, %0d samples", test_name, cases_run,
                 sequences_run, events_checked, sample);
        if (events_checked == 0) fail("no event was checked");
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
