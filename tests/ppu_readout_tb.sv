`timescale 1ns/1ps
module ppu_readout_tb;

    localparam int CHANNELS = 8;
    localparam int HISTORY = 1 << 16;
    localparam int IDLE_FREE_PAGES = 120;
    localparam int TRACE_LEN = 9;
    localparam int PRE_TRIG = 6;
    localparam int TRACE_SAMPLES = 8 * TRACE_LEN;
    localparam int EVENT_WORDS = 4 + TRACE_SAMPLES / 2;
    localparam int EVENT_PAGES = (EVENT_WORDS + 15) / 16;
    localparam int WINDOW = 1;
    localparam int MIN_MULT = 2;
    localparam int THRESHOLD = 1000;

    // filter settings at their reset values
    localparam int FAST_TAPS = 4;            // L, FAST_LEN 2
    localparam int FAST_GAP = 1;
    localparam int BL_SHIFT = 4;
    localparam int CFD_SHIFT = 1;            // S, CFD_FRAC 0
    localparam int CFD_LAG = 2;              // Dc, CFD_DELAY 1
    localparam int RISE = 8;
    localparam int FLAT = 4;
    localparam int DECAY = 'h4000;
    localparam int DEAD_TIME = TRACE_SAMPLES - PRE_TRIG + 40;   // N - P is the longest term here

    // pulse shape
    localparam int LEAD = 6;                 // small rising samples ahead of the step
    localparam int HEIGHT = 3700;
    localparam int SLOPE = 37;               // fall per sample
    localparam int PULSE_SAMPLES = 100;

    localparam real APB_HALF_NS = 20.0;
    localparam real SHIFT_HALF_NS = 25.0;
    localparam int SHIFT_CYCLES = 1000;
    localparam int CAPTURE_SHIFTS = 300;
    localparam int CAPTURE_GAP = 24;
    localparam bit [7:0] SCRATCH_ROW = 40;
    localparam int OPEN = 1 << 30;

    // DESIGN
    wire          clk_sample;
    logic         rst_sample_n = 1'b1;
    logic [111:0] adc_data = '0;
    wire  [31:0]  ev_data;
    wire          ev_valid;
    wire          ev_last;
    logic         ev_ready = 1'b0;
    logic [47:0]  ts_time = '0;
    logic         ext_valid = 1'b0;
    wire          trig_out;
    wire          pclk;
    logic         presetn = 1'b1;
    logic         psel = 1'b0;
    logic         penable = 1'b0;
    logic         pwrite = 1'b0;
    logic [11:0]  paddr = '0;
    logic [31:0]  pwdata = '0;
    wire  [31:0]  prdata;
    wire          pready;
    wire          pslverr;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [7:0]   scan_in = '0;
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
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // CLOCKS
    // Each functional clock ends its period low and then waits while the clocks are held, so the
    // switch to the common shift clock and back makes no extra edge.
    real  period_ns = 10.0;
    bit   clocks_held = 1'b0;
    bit   shift_clocks = 1'b0;
    logic sample_clock = 1'b0;
    logic apb_clock = 1'b0;
    logic shift_clock = 1'b0;

    assign clk_sample = shift_clocks ? shift_clock : sample_clock;
    assign pclk = shift_clocks ? shift_clock : apb_clock;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            wait (!clocks_held);
            #(period_ns / 2.0) sample_clock = 1'b1;
            #(period_ns / 2.0) sample_clock = 1'b0;
        end
    end

    initial begin
        #3.1;
        forever begin
            wait (!clocks_held);
            #(APB_HALF_NS) apb_clock = 1'b1;
            #(APB_HALF_NS) apb_clock = 1'b0;
        end
    end

    // REPORTING
    string test_name;
    int    cycle = 0;                        // number of the next sample edge
    int    errors = 0;
    int    events_checked = 0;
    int    words_sent = 0;

    function automatic void fail(string text);
        errors++;
        if (errors <= 20) $display("BENCH FAIL at sample %0d (%0t): %s", cycle, $time, text);
    endfunction

    initial begin
        #2ms;
        $display("BENCH FAIL: watchdog expired in run %s at sample %0d", test_name, cycle);
        $finish;
    end

    // CONVERTER INPUTS
    // Every channel sits on its own level. A pulse is a short rise of a few counts, a step at its
    // start sample and a linear fall, so the odd samples of an event all differ. Samples at even
    // offsets from the trigger keep the low byte of the level, an odd value above 128, so a stale
    // sample word never passes for a valid header word 0.
    int          pulse_start [CHANNELS];
    logic [13:0] history [CHANNELS][HISTORY];
    int unsigned random_state = 32'h2545_F491;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int level(int channel, int n);
        int base;
        int t;
        int height;
        base = 'h4C1 + 'h102 * channel;
        t = n - pulse_start[channel];
        if (t >= -LEAD && t < 0) return base + ((t % 2 != 0) ? LEAD + 1 + t : 0);
        if (t >= 0 && t < PULSE_SAMPLES) begin
            height = HEIGHT - SLOPE * t;
            if (t % 2 == 0) height = 256 * ((height + 128) / 256);
            return base + height;
        end
        return base;
    endfunction

    function automatic bit [47:0] timestamp_of(int n);
        return 48'h9C41_0000_5A00 + 48'(n) * 48'h0001_0003_0107;
    endfunction

    // LINK BLOCK
    // ev_ready high while words remain in the budget, or every other cycle when toggling.
    int ready_budget = 0;
    bit ready_toggle = 1'b0;

    always @(negedge clk_sample) begin
        if (cycle < HISTORY) begin
            for (int c = 0; c < CHANNELS; c++) begin
                history[c][cycle] = 14'(level(c, cycle));
                adc_data[14 * c +: 14] = history[c][cycle];
            end
        end else begin
            fail("run longer than the sample history");
        end
        ts_time = timestamp_of(cycle);
        if (ready_toggle) ev_ready = !ev_ready;
        else ev_ready = ready_budget > 0;
    end

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk_sample);
    endtask

    task automatic wait_until(int n);
        while (cycle < n) @(posedge clk_sample);
    endtask

    // Stimulus changes 1 ns after a falling edge. The inputs of the coming edge are already
    // driven then, so a pulse can start its rise one edge later at the earliest.
    task automatic step_in();
        @(negedge clk_sample);
        #1;
    endtask

    task automatic fire(bit [7:0] mask, output int start);
        step_in();
        start = cycle + LEAD + 1;
        for (int c = 0; c < CHANNELS; c++) begin
            if (mask[c]) pulse_start[c] = start;
        end
    endtask

    // REFERENCE MODEL
    typedef struct {
        int channel;
        int trigger;
        int baseline;
    } event_t;

    typedef struct {
        int channel;
        int sample;
    } hit_t;

    bit     checks_on = 1'b0;
    bit     enabled [CHANNELS];
    int     baseline_state [CHANNELS];       // B, 6 fraction bits
    int     busy_until [CHANNELS];
    int     hit_count [CHANNELS];
    int     pileup_count [CHANNELS];
    int     accepted_count = 0;
    int     rejected_count = 0;
    hit_t   hits [$];
    event_t pending [$];                     // captured, coincidence not yet decided
    event_t expected [$];                    // accepted, not yet sent
    bit     trig_due [int];

    function automatic int sample_at(int channel, int n);
        if (n < 2) return 0;
        return int'(history[channel][n]);
    endfunction

    function automatic int fast_at(int channel, int n);
        int sum = 0;
        for (int i = 0; i < FAST_TAPS; i++) begin
            sum += sample_at(channel, n - i) - sample_at(channel, n - FAST_TAPS - FAST_GAP - i);
        end
        return sum;
    endfunction

    function automatic int cfd_at(int channel, int n);
        return (fast_at(channel, n) >>> CFD_SHIFT) - fast_at(channel, n - CFD_LAG);
    endfunction

    function automatic bit [12:0] cfd_of(int channel, int trigger);
        for (int n = trigger + 1; n <= trigger + 15; n++) begin
            int previous;
            int current;
            int fraction;
            previous = cfd_at(channel, n - 1);
            current = cfd_at(channel, n);
            if (previous > 0 && current <= 0) begin
                fraction = (256 * previous) / (previous - current);
                if (fraction > 255) fraction = 255;
                return {1'b1, 12'(256 * (n - 1 - trigger) + fraction)};
            end
        end
        return 13'h0;
    endfunction

    function automatic int energy_of(int channel, int trigger);
        int peak;
        int sum;
        peak = trigger + RISE + FLAT / 2;
        sum = 0;
        for (int i = 0; i < RISE; i++) begin
            sum += sample_at(channel, peak - i) - sample_at(channel, peak - RISE - FLAT - i);
        end
        return int'((longint'(sum) * DECAY) >>> 14);
    endfunction

    function automatic int multiplicity_of(int trigger);
        bit [CHANNELS-1:0] seen = '0;
        foreach (hits[i]) begin
            if (hits[i].sample >= trigger - WINDOW && hits[i].sample <= trigger + WINDOW) seen[hits[i].channel] = 1'b1;
        end
        return $countones(seen);
    endfunction

    function automatic bit hit_between(int channel, int first, int last);
        foreach (hits[i]) begin
            if (hits[i].channel == channel && hits[i].sample >= first && hits[i].sample <= last) return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic void reset_model();
        for (int c = 0; c < CHANNELS; c++) begin
            enabled[c] = 1'b0;
            baseline_state[c] = 0;
            busy_until[c] = -1000;
            hit_count[c] = 0;
            pileup_count[c] = 0;
            pulse_start[c] = -1000;
        end
        accepted_count = 0;
        rejected_count = 0;
        hits.delete();
        pending.delete();
        expected.delete();
        trig_due.delete();
        ready_budget = 0;
        monitor_reset();
    endfunction

    function automatic void model_edge(int n);
        event_t decided;
        bit     due;

        // triggers and dead time
        for (int c = 0; c < CHANNELS; c++) begin
            if (enabled[c] && fast_at(c, n - 1) <= THRESHOLD && fast_at(c, n) > THRESHOLD) begin
                hits.push_back('{c, n});
                trig_due[n + 4] = 1'b1;
                if (n <= busy_until[c]) begin
                    pileup_count[c]++;
                end else begin
                    hit_count[c]++;
                    busy_until[c] = n + DEAD_TIME;
                    pending.push_back('{c, n, baseline_state[c] >>> 6});
                end
            end
        end

        // baseline
        for (int c = 0; c < CHANNELS; c++) begin
            if (!enabled[c]) baseline_state[c] = 64 * sample_at(c, n);
            else if (fast_at(c, n) <= THRESHOLD) begin
                baseline_state[c] += (64 * sample_at(c, n) - baseline_state[c]) >>> BL_SHIFT;
            end
        end

        // trigger output
        due = trig_due.exists(n);
        if (trig_out !== due) fail($sformatf("trig_out is %b, expected %b", trig_out, due));
        trig_due.delete(n);

        // coincidence
        while (pending.size() > 0 && pending[0].trigger + WINDOW <= n) begin
            decided = pending.pop_front();
            if (multiplicity_of(decided.trigger) >= MIN_MULT) begin
                accepted_count++;
                expected.push_back(decided);
            end else begin
                rejected_count++;
            end
        end
    endfunction

    // STREAM MONITOR
    bit [31:0] words [$];
    bit        held = 1'b0;
    bit [31:0] held_data;
    bit        held_last;
    int        gapless_words = 0;            // words that must leave one a cycle while ev_ready is high

    function automatic void monitor_reset();
        words.delete();
        held = 1'b0;
        gapless_words = 0;
    endfunction

    function automatic void monitor_edge();
        if (ev_valid !== 1'b0 && ev_valid !== 1'b1) fail("ev_valid is unknown");
        if (held && (ev_valid !== 1'b1 || ev_data !== held_data || ev_last !== held_last)) begin
            fail("the stream changed a word that had not moved");
        end
        if (ev_valid === 1'b1 && expected.size() == 0) fail($sformatf("word %h offered with no accepted event", ev_data));
        if (ev_ready === 1'b1 && gapless_words > 0) begin
            if (ev_valid !== 1'b1) begin
                fail($sformatf("idle cycle in the stream with %0d queued words still to leave", gapless_words));
                gapless_words = 0;
            end else begin
                gapless_words--;
            end
        end
        if (ev_valid === 1'b1 && ev_ready === 1'b1) begin
            words.push_back(ev_data);
            words_sent++;
            if (ready_budget > 0) ready_budget--;
            if (ev_last === 1'b1) begin
                check_event();
                words.delete();
            end else if (words.size() >= 128) begin
                fail("event runs past 128 words without ev_last");
                words.delete();
            end
        end
        held = ev_valid === 1'b1 && ev_ready !== 1'b1;
        held_data = ev_data;
        held_last = ev_last;
    endfunction

    function automatic void check_event();
        int        channel;
        int        found;
        int        first;
        int        reported;
        bit [12:0] cfd;
        bit [31:0] want [EVENT_WORDS];
        bit [47:0] stamp;
        event_t    e;

        channel = int'(words[0][31:29]);
        found = -1;
        foreach (expected[i]) begin
            if (found < 0 && expected[i].channel == channel) found = i;
        end
        if (found < 0) begin
            fail($sformatf("unexpected event of %0d words, header %h", words.size(), words[0]));
            return;
        end
        e = expected[found];

        // An event completes in the last 40 samples of its dead time, so only events whose
        // triggers lie closer than that may leave out of turn.
        for (int i = 0; i < found; i++) begin
            if (e.trigger - expected[i].trigger >= 40) begin
                fail($sformatf("ch%0d event of sample %0d left ahead of ch%0d event of sample %0d", channel,
                               e.trigger, expected[i].channel, expected[i].trigger));
            end
        end
        expected.delete(found);

        // expected words
        cfd = cfd_of(channel, e.trigger);
        stamp = timestamp_of(e.trigger);
        want[0] = {3'(channel), 4'(multiplicity_of(e.trigger)), 1'b0, 1'b0, cfd[12],
                   hit_between(channel, e.trigger - RISE - 1, e.trigger - 1),
                   hit_between(channel, e.trigger + 1, e.trigger + DEAD_TIME - 40), cfd[11:0], 8'(EVENT_WORDS)};
        want[1] = energy_of(channel, e.trigger);
        want[2] = {14'(e.baseline), 2'b00, stamp[47:32]};
        want[3] = stamp[31:0];
        first = e.trigger - PRE_TRIG;
        for (int j = 0; j < TRACE_SAMPLES / 2; j++) begin
            want[4 + j] = {2'b00, history[channel][first + 2 * j + 1], 2'b00, history[channel][first + 2 * j]};
        end

        if (words.size() != EVENT_WORDS) begin
            fail($sformatf("ch%0d event of sample %0d has %0d words, expected %0d", channel, e.trigger,
                           words.size(), EVENT_WORDS));
        end
        reported = 0;
        for (int w = 0; w < EVENT_WORDS && w < words.size(); w++) begin
            if (words[w] !== want[w] && reported < 3) begin
                fail($sformatf("ch%0d event of sample %0d: word %0d is %h, expected %h", channel, e.trigger, w,
                               words[w], want[w]));
                reported++;
            end
        end
        events_checked++;
    endfunction

    // SAMPLE EDGES
    // Edges are numbered from the first one that sees the reset released, as the model is.
    always @(posedge clk_sample) begin
        if (rst_sample_n !== 1'b1) begin
            if (ev_valid !== 1'b0) fail("ev_valid not low during the sample reset");
            reset_model();
            checks_on = 1'b1;
            cycle = 0;
        end else begin
            if (checks_on) begin
                model_edge(cycle);
                monitor_edge();
            end
            cycle++;
        end
    end

    // APB MASTER
    task automatic apb(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data);
        int waits;
        @(posedge pclk);
        #1;
        psel = 1'b1;
        pwrite = write;
        paddr = address;
        pwdata = data;
        @(posedge pclk);
        #1;
        penable = 1'b1;
        waits = 0;
        do begin
            @(posedge pclk);
            waits++;
        end while (pready !== 1'b1 && waits < 100);
        if (pready !== 1'b1) fail($sformatf("APB access to %h never ended", address));
        if (pslverr !== 1'b0) fail($sformatf("pslverr on an access to %h", address));
        read_data = prdata;
        #1;
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
    endtask

    task automatic write_register(bit [11:0] address, bit [31:0] data);
        bit [31:0] unused;
        apb(1'b1, address, data, unused);
    endtask

    task automatic expect_register(bit [11:0] address, bit [31:0] value, string name);
        bit [31:0] data;
        apb(1'b0, address, 32'h0, data);
        if (data !== value) fail($sformatf("%s reads %h, expected %h", name, data, value));
    endtask

    task automatic read_status(output int pages, output int waiting, output bit busy);
        bit [31:0] status;
        apb(1'b0, 12'h010, 32'h0, status);
        if (status[31:17] !== '0) fail($sformatf("STATUS %h has unlisted bits set", status));
        pages = int'(status[7:0]);
        waiting = int'(status[15:8]);
        busy = status[16];
    endtask

    // stalled readout, FREE_PAGES checked by the caller
    task automatic read_stalled_status(int waiting_expected, output int pages);
        int waiting;
        bit busy;
        read_status(pages, waiting, busy);
        if (waiting != waiting_expected || busy !== 1'b1) begin
            fail($sformatf("stalled readout: EVENTS_WAITING %0d and READOUT_BUSY %0d, expected %0d and 1", waiting,
                           busy, waiting_expected));
        end
    endtask

    // idle: every page back, nothing waiting, readout not busy
    task automatic expect_idle();
        expect_register(12'h010, 32'(IDLE_FREE_PAGES), "idle STATUS");
    endtask

    task automatic check_counters();
        expect_register(12'h014, 32'(accepted_count), "ACCEPTED");
        expect_register(12'h018, 32'(rejected_count), "REJECTED");
        for (int c = 0; c < CHANNELS; c++) begin
            expect_register(12'(12'h114 + 32 * c), 32'(hit_count[c]), $sformatf("HITS of ch%0d", c));
            expect_register(12'(12'h118 + 32 * c), 32'(pileup_count[c]), $sformatf("PILEUPS of ch%0d", c));
            expect_register(12'(12'h11C + 32 * c), 32'h0, $sformatf("DROPS of ch%0d", c));
        end
    endtask

    task automatic check_reset_values();
        expect_register(12'h000, 32'h5050_0001, "ID");
        expect_register(12'h004, 32'h0000_0000, "CTRL");
        expect_register(12'h008, 32'h0000_0804, "TRACE");
        expect_register(12'h00C, 32'h0000_0100, "COINC");
        expect_register(12'h014, 32'h0000_0000, "ACCEPTED");
        expect_register(12'h018, 32'h0000_0000, "REJECTED");
        for (int c = 0; c < CHANNELS; c++) begin
            bit [11:0] base;
            base = 12'(12'h100 + 32 * c);
            expect_register(base + 12'h00, 32'h0000_0100, $sformatf("THRESH of ch%0d", c));
            expect_register(base + 12'h04, 32'h0000_0412, $sformatf("FILTER of ch%0d", c));
            expect_register(base + 12'h08, 32'h0000_0001, $sformatf("CFD of ch%0d", c));
            expect_register(base + 12'h0C, 32'h0004_0800, $sformatf("ENERGY of ch%0d", c));
            expect_register(base + 12'h10, 32'h0000_4000, $sformatf("DECAY of ch%0d", c));
            expect_register(base + 12'h14, 32'h0000_0000, $sformatf("HITS of ch%0d", c));
            expect_register(base + 12'h18, 32'h0000_0000, $sformatf("PILEUPS of ch%0d", c));
            expect_register(base + 12'h1C, 32'h0000_0000, $sformatf("DROPS of ch%0d", c));
        end
    endtask

    // SETUP
    // Both resets start high and fall at 1 ns, so a two-state start still sees their edge. The
    // sample reset ends 1 ns after a falling edge, so the next rising edge is sample 0.
    task automatic release_resets();
        #200;
        presetn = 1'b1;
        @(negedge clk_sample);
        #1;
        rst_sample_n = 1'b1;
        wait_cycles(60);
    endtask

    task automatic configure();
        write_register(12'h008, {19'h0, 5'(PRE_TRIG), 3'h0, 5'(TRACE_LEN)});
        write_register(12'h00C, {20'h0, 4'(MIN_MULT), 8'(WINDOW)});
        for (int c = 0; c < CHANNELS; c++) write_register(12'(12'h100 + 32 * c), 32'(THRESHOLD));
        expect_register(12'h008, 32'h0000_0609, "TRACE");
        expect_register(12'h00C, 32'h0000_0201, "COINC");
        write_register(12'h004, 32'h0000_00FF);
        for (int c = 0; c < CHANNELS; c++) enabled[c] = 1'b1;

        // the inputs stay flat, so the enable edge has no effect on the model's baseline
        wait_cycles(100);
    endtask

    task automatic drain(int limit = 5000);
        int waited;
        ready_toggle = 1'b0;
        ready_budget = OPEN;
        waited = 0;
        while ((expected.size() > 0 || pending.size() > 0) && waited < limit) begin
            wait_cycles(1);
            waited++;
        end
        foreach (expected[i]) fail($sformatf("ch%0d event of sample %0d never left", expected[i].channel,
                                             expected[i].trigger));
        wait_cycles(50);
        expect_idle();
    endtask

    // SCAN SHIFT
    // Both clocks stop low, the chains shift random data on one 20 MHz clock, and both resets are
    // asserted before the scan controls fall, so the block never runs on shifted state.
    task automatic enter_test();
        clocks_held = 1'b1;
        #(2.0 * APB_HALF_NS + period_ns + 10.0);
        checks_on = 1'b0;
        scan_en = 1'b1;
        test_mode = 1'b1;
        #100;
        shift_clocks = 1'b1;
    endtask

    task automatic shift(int count);
        for (int i = 0; i < count; i++) begin
            #(SHIFT_HALF_NS / 2.0) scan_in = 8'(next_random());
            #(SHIFT_HALF_NS / 2.0) shift_clock = 1'b1;
            #(SHIFT_HALF_NS) shift_clock = 1'b0;
        end
    endtask

    task automatic leave_test();
        #100;

        // reset before functional use
        rst_sample_n = 1'b0;
        presetn = 1'b0;
        #100;
        scan_en = 1'b0;
        scan_in = '0;
        #50;
        test_mode = 1'b0;
        #50;
        shift_clocks = 1'b0;
        ready_toggle = 1'b0;
        clocks_held = 1'b0;
        release_resets();
    endtask

    task automatic scan_shift(int shifts);
        enter_test();
        shift(shifts);
        leave_test();
    endtask

    // The capture run reaches inside the design, which sign-off's builds of the bench do not
    // allow, so it is built only with STORE_PROBES defined.
`ifdef STORE_PROBES
    // STORE PROBES
    // The banks are separate instances, so their paths are spelled out bank by bank.
    logic        bank_wr_en [CHANNELS];
    logic [7:0]  bank_wr_row [CHANNELS];
    logic [31:0] bank_wr_data [CHANNELS];
    logic        bank_rd_en [CHANNELS];
    logic [7:0]  bank_rd_row [CHANNELS];
    logic [31:0] bank_dout [CHANNELS];

`define STORE_PROBE(n) \
    assign bank_wr_en[n] = dut.u_store.u_bank``n``.wr_en; \
    assign bank_wr_row[n] = dut.u_store.u_bank``n``.wr_row; \
    assign bank_wr_data[n] = dut.u_store.u_bank``n``.wr_data; \
    assign bank_rd_en[n] = dut.u_store.u_bank``n``.rd_en; \
    assign bank_rd_row[n] = dut.u_store.u_bank``n``.rd_row; \
    assign bank_dout[n] = dut.u_store.u_bank``n``.u_macro.dout1;

    `STORE_PROBE(0)
    `STORE_PROBE(1)
    `STORE_PROBE(2)
    `STORE_PROBE(3)
    `STORE_PROBE(4)
    `STORE_PROBE(5)
    `STORE_PROBE(6)
    `STORE_PROBE(7)
`undef STORE_PROBE

    function automatic logic [31:0] stored_word(int bank, bit [7:0] row);
        case (bank)
            0: return dut.u_store.u_bank0.u_macro.mem[row];
            1: return dut.u_store.u_bank1.u_macro.mem[row];
            2: return dut.u_store.u_bank2.u_macro.mem[row];
            3: return dut.u_store.u_bank3.u_macro.mem[row];
            4: return dut.u_store.u_bank4.u_macro.mem[row];
            5: return dut.u_store.u_bank5.u_macro.mem[row];
            6: return dut.u_store.u_bank6.u_macro.mem[row];
            default: return dut.u_store.u_bank7.u_macro.mem[row];
        endcase
    endfunction

    // CAPTURE CYCLES
    // The state of a capture cycle is written into the store's write registers and the readout's
    // read request while scan_en is high, as a scan load would leave it, and every flop takes its
    // next value at the capture edge.
    bit [7:0]  capture_writes;               // banks whose write port is selected
    bit [7:0]  capture_reads;                // banks whose read port is selected
    bit [7:0]  capture_read_row;             // one read row for every bank
    bit [7:0]  capture_rows [CHANNELS];      // write row of each bank
    bit [31:0] capture_words [CHANNELS];
    int        capture_count = 0;
    int        full_collisions = 0;          // capture edges with every bank on one row at both ports

    // The registers stay forced through the capture edge and are released just after it. A plain
    // write from the bench would be a second writer of an always_ff variable, and a force released
    // before the edge is undone at once in Verilator.
`define LOAD_BANK(n) \
        force dut.u_store.g_bank[n].bank_row_q = capture_rows[n]; \
        force dut.u_store.g_bank[n].bank_data_q = capture_words[n];
`define FREE_BANK(n) \
        release dut.u_store.g_bank[n].bank_row_q; \
        release dut.u_store.g_bank[n].bank_data_q;

    task automatic load_capture_state();
        force dut.u_store.bank_valid_q = capture_writes;
        force dut.u_readout.request_bank_q = capture_reads;
        force dut.u_readout.page_q = capture_read_row[7:1];
        force dut.u_readout.word_q = {capture_read_row[0], 3'b000};
        `LOAD_BANK(0)
        `LOAD_BANK(1)
        `LOAD_BANK(2)
        `LOAD_BANK(3)
        `LOAD_BANK(4)
        `LOAD_BANK(5)
        `LOAD_BANK(6)
        `LOAD_BANK(7)
    endtask

    task automatic release_capture_state();
        release dut.u_store.bank_valid_q;
        release dut.u_readout.request_bank_q;
        release dut.u_readout.page_q;
        release dut.u_readout.word_q;
        `FREE_BANK(0)
        `FREE_BANK(1)
        `FREE_BANK(2)
        `FREE_BANK(3)
        `FREE_BANK(4)
        `FREE_BANK(5)
        `FREE_BANK(6)
        `FREE_BANK(7)
    endtask
`undef LOAD_BANK
`undef FREE_BANK

    // One capture edge between shift edges. A bank whose state selects one row on both ports must
    // write that row with its read port deselected. The store model changes dout1 only on a
    // selected read, so its unchanged read data shows the deselect. Any other selected read
    // returns the row's word.
    task automatic capture();
        logic [31:0] read_before [CHANNELS];
        logic [31:0] row_before [CHANNELS];
        bit          collision [CHANNELS];
        int          collisions;
        string       bank;

        #(SHIFT_HALF_NS / 4.0);
        load_capture_state();
        #(SHIFT_HALF_NS / 4.0);
        scan_en = 1'b0;
        #(SHIFT_HALF_NS / 2.0);

        // state at the bank inputs
        if (dut.u_store.scan_en !== 1'b0 || dut.u_store.test_enable !== 1'b1) begin
            fail("store not in a capture cycle before the capture edge");
        end
        collisions = 0;
        for (int b = 0; b < CHANNELS; b++) begin
            bank = $sformatf("capture %0d, bank %0d", capture_count, b);
            collision[b] = capture_writes[b] && capture_reads[b] && capture_rows[b] == capture_read_row;
            if (collision[b]) collisions++;
            if (bank_wr_en[b] !== capture_writes[b] || bank_rd_en[b] !== capture_reads[b]) begin
                fail($sformatf("%s: wr_en %b and rd_en %b, expected %b and %b", bank, bank_wr_en[b], bank_rd_en[b],
                               capture_writes[b], capture_reads[b]));
            end
            if (capture_writes[b] && (bank_wr_row[b] !== capture_rows[b] || bank_wr_data[b] !== capture_words[b])) begin
                fail($sformatf("%s: writes %h at row %0d, expected %h at row %0d", bank, bank_wr_data[b],
                               bank_wr_row[b], capture_words[b], capture_rows[b]));
            end
            if (capture_reads[b] && bank_rd_row[b] !== capture_read_row) begin
                fail($sformatf("%s: reads row %0d, expected %0d", bank, bank_rd_row[b], capture_read_row));
            end
            read_before[b] = bank_dout[b];
            row_before[b] = stored_word(b, capture_read_row);

            // A read that went ahead must change the read data, or the checks below see nothing.
            if (capture_reads[b] && (read_before[b] === row_before[b]
                                     || (capture_writes[b] && read_before[b] === capture_words[b]))) begin
                fail($sformatf("%s: read data %h already equals the word of row %0d", bank, read_before[b],
                               capture_read_row));
            end
        end
        if (collisions == CHANNELS) full_collisions++;

        shift_clock = 1'b1;
        #1 release_capture_state();
        #(SHIFT_HALF_NS - 1.0) shift_clock = 1'b0;
        #(SHIFT_HALF_NS / 4.0);

        // store after the edge
        for (int b = 0; b < CHANNELS; b++) begin
            bank = $sformatf("capture %0d, bank %0d", capture_count, b);
            if (capture_writes[b] && stored_word(b, capture_rows[b]) !== capture_words[b]) begin
                fail($sformatf("%s: row %0d holds %h, expected the written %h", bank, capture_rows[b],
                               stored_word(b, capture_rows[b]), capture_words[b]));
            end
            if (capture_reads[b] && !collision[b]) begin
                if (bank_dout[b] !== row_before[b]) begin
                    fail($sformatf("%s: read data %h, expected %h from row %0d", bank, bank_dout[b], row_before[b],
                                   capture_read_row));
                end
            end else if (bank_dout[b] !== read_before[b]) begin
                fail($sformatf("%s: read data changed from %h to %h, expected it kept", bank, read_before[b],
                               bank_dout[b]));
            end
        end
        capture_count++;
        scan_en = 1'b1;
        #(SHIFT_HALF_NS / 4.0);
    endtask

    // one write row for every bank, each with a word of its own
    task automatic set_capture(bit [7:0] writes, bit [7:0] row, bit [7:0] reads, bit [7:0] read_row);
        capture_writes = writes;
        capture_reads = reads;
        capture_read_row = read_row;
        for (int b = 0; b < CHANNELS; b++) begin
            capture_rows[b] = row;
            capture_words[b] = {8'hD5, 8'(capture_count), 8'(b), row};
        end
    endtask
`endif

    // RUNS
    // Four accepted events wait, the link block takes a few words and stalls, and a lone hit on
    // channel 0 is rejected while the readout waits. The stall is placed around the first word of
    // the first event's second page and around that event's last word, with the next event linked.
    task automatic stall_case(int taken, int hit_delay);
        int first;
        int second;
        int hit;
        int free_before;
        int pages;
        int started;
        int waiting;

        ready_budget = 0;
        fire(8'h0C, first);
        wait_cycles(50);
        fire(8'h30, second);
        wait_until(second + DEAD_TIME + 20);
        if (expected.size() != 4) fail($sformatf("%0d accepted events wait, expected 4", expected.size()));
        if (ev_valid !== 1'b1) fail("no word offered while events wait");
        read_stalled_status(3, pages);
        if (pages != IDLE_FREE_PAGES - 4 * EVENT_PAGES) begin
            fail($sformatf("FREE_PAGES reads %0d with four events waiting, expected %0d", pages,
                           IDLE_FREE_PAGES - 4 * EVENT_PAGES));
        end

        // stall after a few words
        gapless_words = 4 * EVENT_WORDS;
        ready_budget = taken;
        wait (ready_budget == 0);
        wait_cycles(hit_delay);

        // Five words are requested and not sent once the skid buffer has filled again, so the
        // second event is waiting until its first word is requested.
        waiting = taken + 5 > EVENT_WORDS ? 2 : 3;
        read_stalled_status(waiting, free_before);
        if (free_before < IDLE_FREE_PAGES - 4 * EVENT_PAGES || free_before > IDLE_FREE_PAGES - 3 * EVENT_PAGES) begin
            fail($sformatf("FREE_PAGES reads %0d after %0d words, expected %0d to %0d", free_before, taken,
                           IDLE_FREE_PAGES - 4 * EVENT_PAGES, IDLE_FREE_PAGES - 3 * EVENT_PAGES));
        end

        // Polls fall every 24 samples over 300, one of them on the first sample after the dead
        // time. Only a poll that starts after the dead time must find every page back.
        fire(8'h01, hit);
        for (int poll = 0; poll < 13; poll++) begin
            wait_until(hit + DEAD_TIME + 1 + 24 * (poll - 4));
            started = cycle;
            read_stalled_status(waiting, pages);
            if (started > hit + DEAD_TIME) begin
                if (pages != free_before) begin
                    fail($sformatf("stall after %0d words: FREE_PAGES reads %0d %0d samples after the rejected hit, expected %0d by the end of its dead time of %0d",
                                   taken, pages, started - hit, free_before, DEAD_TIME));
                end
            end else if (pages < free_before - EVENT_PAGES || pages > free_before) begin
                fail($sformatf("stall after %0d words: FREE_PAGES reads %0d %0d samples after the rejected hit, expected %0d to %0d",
                               taken, pages, started - hit, free_before - EVENT_PAGES, free_before));
            end
        end
        if (ev_valid !== 1'b1) fail("the stalled stream dropped its word");

        drain();
        if (gapless_words != 0) fail($sformatf("%0d queued words did not leave", gapless_words));
    endtask

    task automatic run_stall_return();
        int taken [] = '{8, 9, 10, 11, 12, 13, 32, 33, 34, 35, 36, 37, 38};
        configure();
        expect_idle();
        foreach (taken[i]) stall_case(taken[i], 3 + 4 * (i % 5));
        if (rejected_count != taken.size() || accepted_count != 4 * taken.size()) begin
            fail($sformatf("%0d accepted and %0d rejected events, expected %0d and %0d", accepted_count,
                           rejected_count, 4 * taken.size(), taken.size()));
        end
        check_counters();
        expect_idle();
    endtask

    // Six accepted events wait while the link block takes every other word. The shift starts in
    // the last page of an event, so the readout fetches the next header while the store is
    // deselected.
    task automatic hold_events();
        int start;

        configure();
        expect_idle();
        ready_budget = 0;
        fire(8'h03, start);
        wait_cycles(50);
        fire(8'h0C, start);
        wait_cycles(50);
        fire(8'h30, start);
        wait_until(start + DEAD_TIME + 20);
        if (expected.size() != 6) fail($sformatf("%0d accepted events wait, expected 6", expected.size()));
        ready_toggle = 1'b1;
        wait_cycles(60);
        if (expected.size() < 4) fail("the store ran empty before the shift");
        wait (words.size() == 33);
    endtask

    // After the test the block is reset, and ordinary events are captured and sent.
    task automatic run_after_test();
        int start;

        if (ev_valid !== 1'b0) fail("ev_valid high after the reset");
        check_reset_values();
        expect_idle();
        configure();

        // four pairs, one lone hit, then a pair sent with ev_ready toggling
        ready_budget = OPEN;
        fire(8'h03, start);
        wait_cycles(50);
        fire(8'h0C, start);
        wait_cycles(50);
        fire(8'h30, start);
        wait_cycles(50);
        fire(8'hC0, start);
        wait_cycles(150);
        fire(8'h04, start);
        wait_cycles(150);
        ready_toggle = 1'b1;
        fire(8'h42, start);
        wait_until(start + DEAD_TIME + 40);
        drain();
        if (accepted_count != 10 || rejected_count != 1) begin
            fail($sformatf("%0d accepted and %0d rejected events after the reset, expected 10 and 1",
                           accepted_count, rejected_count));
        end
        check_counters();
        expect_idle();
    endtask

    // The chains shift for 50 us with events waiting.
    task automatic run_scan_shift();
        hold_events();
        scan_shift(SHIFT_CYCLES);
        run_after_test();
    endtask

`ifdef STORE_PROBES
    // Capture edges run on scan-loaded store state with events waiting. Every bank first reads a
    // known word. Then every bank reads and writes one row at each of eight edges. At two more
    // edges half of the banks do so while each bank of the other half writes the read row with
    // one bit flipped, a different bit in every bank, so each of the eight row bits alone must
    // let the read go ahead. All banks share one read row, so one edge cannot give each bank a
    // row of its own.
    task automatic run_capture_collision();
        bit [7:0] rows [] = '{152, 3, 61, 97, 118, 190, 224, 255};

        hold_events();
        enter_test();
        shift(CAPTURE_SHIFTS);

        // known read data
        set_capture(8'hFF, SCRATCH_ROW, 8'h00, SCRATCH_ROW);
        capture();
        shift(CAPTURE_GAP);
        set_capture(8'h00, SCRATCH_ROW, 8'hFF, SCRATCH_ROW);
        capture();
        shift(CAPTURE_GAP);

        // both ports on one row
        foreach (rows[i]) begin
            set_capture(8'hFF, rows[i], 8'hFF, rows[i]);
            capture();
            shift(CAPTURE_GAP);
        end

        // even banks collide, odd banks flip bits 0 to 3
        set_capture(8'hFF, rows[0], 8'hFF, rows[0]);
        for (int b = 1; b < CHANNELS; b += 2) capture_rows[b] = rows[0] ^ (8'd1 << (b / 2));
        capture();
        shift(CAPTURE_GAP);

        // The odd banks now hold the read row's word as read data. The row gets a new word before
        // they collide on it, or a read that went ahead there would leave the read data unchanged.
        set_capture(8'hAA, rows[0], 8'h00, rows[0]);
        capture();
        shift(CAPTURE_GAP);

        // odd banks collide, even banks flip bits 4 to 7
        set_capture(8'hFF, rows[0], 8'hFF, rows[0]);
        for (int b = 0; b < CHANNELS; b += 2) capture_rows[b] = rows[0] ^ (8'd1 << (4 + b / 2));
        capture();
        shift(CAPTURE_SHIFTS);

        if (full_collisions != rows.size()) begin
            fail($sformatf("%0d capture edges with every bank on one row, expected %0d", full_collisions, rows.size()));
        end
        leave_test();
        run_after_test();
    endtask
`endif

    // MAIN
    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "stall_return";
        reset_model();
        #1;
        rst_sample_n = 1'b0;
        presetn = 1'b0;
        release_resets();

        case (test_name)
            "stall_return": run_stall_return();
            "scan_shift": run_scan_shift();
`ifdef STORE_PROBES
            "capture_collision": run_capture_collision();
`endif
            default: fail($sformatf("no run named %s", test_name));
        endcase

        $display("run %s: %0d events checked, %0d words, %0d samples since the last reset", test_name,
                 events_checked, words_sent, cycle);
        if (events_checked == 0) fail("no event was checked");
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
