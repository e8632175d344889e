`timescale 1ns/1ps
module ppu_pages_tb;

    localparam int CHANNELS = 8;
    localparam int BASE = 1000;              // converter level between pulses
    localparam int HEIGHT = 4000;            // pulse step, far above the default threshold
    localparam int WIDTH = 8;                // samples in each pulse
    localparam int HISTORY = 1 << 17;
    localparam int IDLE_FREE_PAGES = 120;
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

    function automatic void fail(string text);
        errors++;
        if (errors <= 20) $display("BENCH FAIL at cycle %0d: %s", cycle, text);
    endfunction

    initial begin
        #8ms;
        $display("watchdog: run did not finish");
        $display("BENCH FAIL");
        $finish;
    end

    // CONVERTER INPUTS
    // Every channel carries a slow ramp, so each stored sample names the edge it came from,
    // and the fast filter stays far below its threshold except at a pulse.
    int          cycle = 0;                  // edges since the reset was released
    int          pulse_start [CHANNELS];
    logic [13:0] history [CHANNELS][HISTORY];

    function automatic logic [13:0] level(int channel, int edge_number);
        int value;
        value = BASE + 32 * channel + (edge_number % 64);
        if (pulse_start[channel] >= 0 && edge_number >= pulse_start[channel]
                && edge_number < pulse_start[channel] + WIDTH) begin
            value += HEIGHT;
        end
        return 14'(value);
    endfunction

    always @(posedge clk_sample) begin
        if (rst_sample_n) cycle <= cycle + 1;
    end

    always @(negedge clk_sample) begin
        int next;
        next = rst_sample_n ? cycle + 1 : 0;
        if (next < HISTORY) begin
            for (int c = 0; c < CHANNELS; c++) begin
                history[c][next] = level(c, next);
                adc_data[14 * c +: 14] <= history[c][next];
            end
        end
        ts_time <= 48'(next);
        ext_valid <= ext_high.exists(next);
    end

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk_sample);
    endtask

    // APB MASTER
    semaphore bus = new(1);

    task automatic apb(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data);
        int waits;
        bus.get(1);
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
        bus.put(1);
    endtask

    task automatic write_register(bit [11:0] address, bit [31:0] data);
        bit [31:0] unused;
        apb(1'b1, address, data, unused);
    endtask

    task automatic read_register(bit [11:0] address, output bit [31:0] data);
        apb(1'b0, address, 32'h0, data);
    endtask

    task automatic expect_register(bit [11:0] address, bit [31:0] mask, bit [31:0] value, string name);
        bit [31:0] data;
        read_register(address, data);
        if ((data & mask) !== value) fail($sformatf("%s reads %h, expected %h", name, data & mask, value));
    endtask

    task automatic expect_free_pages(int pages);
        bit [31:0] status;
        read_register(12'h010, status);
        if (status[7:0] != pages) fail($sformatf("FREE_PAGES reads %0d, expected %0d", status[7:0], pages));
    endtask

    // EXPECTED EVENTS
    typedef struct {
        int channel;
        int trigger;                         // edge of the first pulse sample
        int multiplicity;
        bit validated;
        bit pileup;
        bit optional;                        // the run allows this event to be missing
    } expected_t;

    expected_t expected [$];
    int trace_samples = 24;
    int pre_trig = 4;
    int events_checked = 0;

    // Stimulus changes 1 ns after a falling edge, away from every edge that reads it. A pulse
    // then starts two edges later on every channel of the mask, so their triggers share one sample.
    task automatic step_in();
        @(negedge clk_sample);
        #1;
    endtask

    task automatic fire(bit [7:0] mask, int multiplicity, bit validated = 1'b0, bit pileup = 1'b0,
                        bit optional = 1'b0);
        step_in();
        for (int c = 0; c < CHANNELS; c++) begin
            if (mask[c]) begin
                pulse_start[c] = cycle + 2;
                expected.push_back('{c, cycle + 2, multiplicity, validated, pileup, optional});
            end
        end
    endtask

    // pulse that must not give an event
    task automatic pulse(int channel);
        step_in();
        pulse_start[channel] = cycle + 2;
    endtask

    task automatic set_ready(bit value);
        step_in();
        ev_ready = value;
    endtask

    // ext_valid high for count samples from the given one
    bit ext_high [int];

    function automatic void validate(int first, int count);
        for (int n = first; n < first + count; n++) ext_high[n] = 1'b1;
    endfunction

    // STREAM MONITOR
    bit [31:0] words [$];
    bit        was_offered = 1'b0;
    bit [31:0] offered_data;
    bit        offered_last;
    int        words_sent = 0;

    always @(posedge clk_sample) begin
        if (rst_sample_n) begin
            if (was_offered && (ev_valid !== 1'b1 || ev_data !== offered_data || ev_last !== offered_last)) begin
                fail("the stream changed a word that had not moved");
            end
            if (ev_valid === 1'b1 && ev_ready === 1'b1) begin
                words.push_back(ev_data);
                words_sent++;
                if (ev_last === 1'b1) begin
                    check_event();
                    words.delete();
                end
            end
            was_offered = ev_valid === 1'b1 && ev_ready !== 1'b1;
            offered_data = ev_data;
            offered_last = ev_last;
        end
    end

    function automatic void check_event();
        int channel;
        int trigger;
        int found;
        bit [31:0] word;
        bit [31:0] sample_word;
        int first;
        expected_t e;

        if (words.size() < 4) begin
            fail($sformatf("event of %0d words", words.size()));
            return;
        end
        channel = int'(words[0][31:29]);
        trigger = int'(words[3]);

        found = -1;
        foreach (expected[i]) begin
            if (found < 0 && expected[i].channel == channel && expected[i].trigger == trigger) found = i;
        end
        if (found < 0) begin
            fail($sformatf("unexpected event: ch%0d at edge %0d, header %h %h %h %h", channel, trigger,
                           words[0], words[1], words[2], words[3]));
            return;
        end
        e = expected[found];
        expected.delete(found);

        // events of one channel leave in trigger order
        foreach (expected[i]) begin
            if (i < found && expected[i].channel == channel && !expected[i].optional) begin
                fail($sformatf("ch%0d event at edge %0d overtook or lost the one at edge %0d", channel, trigger,
                               expected[i].trigger));
            end
        end

        // header
        word = words[0];
        if (int'(word[28:25]) != e.multiplicity) begin
            fail($sformatf("ch%0d event at edge %0d: multiplicity %0d, expected %0d", channel, trigger,
                           word[28:25], e.multiplicity));
        end
        if (word[24]) fail($sformatf("ch%0d event at edge %0d: header word 0 %h has bit 24", channel, trigger, word));
        if (word[23] != e.validated) begin
            fail($sformatf("ch%0d event at edge %0d: VALIDATED %0d, expected %0d", channel, trigger, word[23],
                           e.validated));
        end
        if (word[21]) fail($sformatf("ch%0d event at edge %0d: PILEUP_BEFORE set", channel, trigger));
        if (word[20] != e.pileup) begin
            fail($sformatf("ch%0d event at edge %0d: PILEUP %0d, expected %0d", channel, trigger, word[20], e.pileup));
        end
        if (int'(word[7:0]) != 4 + trace_samples / 2 || words.size() != 4 + trace_samples / 2) begin
            fail($sformatf("ch%0d event at edge %0d: %0d words, header says %0d, expected %0d", channel, trigger,
                           words.size(), word[7:0], 4 + trace_samples / 2));
        end
        if (words[2][17:0] !== 18'h0) begin
            fail($sformatf("ch%0d event at edge %0d: header word 2 %h", channel, trigger, words[2]));
        end

        // sample words
        first = trigger - pre_trig;
        for (int j = 0; j < trace_samples / 2 && 4 + j < words.size(); j++) begin
            sample_word = {2'b00, history[channel][first + 2 * j + 1], 2'b00, history[channel][first + 2 * j]};
            if (words[4 + j] !== sample_word) begin
                fail($sformatf("ch%0d event at edge %0d: word %0d is %h, expected %h", channel, trigger, 4 + j,
                               words[4 + j], sample_word));
            end
        end
        events_checked++;
    endfunction

    // SETUP
    // Both resets start high and fall at 1 ns, so a two-state start still sees their edge.
    task automatic reset_design();
        #1;
        rst_sample_n = 1'b0;
        presetn = 1'b0;
        foreach (pulse_start[c]) pulse_start[c] = -1000;
        #200;
        presetn = 1'b1;
        #27;
        rst_sample_n = 1'b1;
        wait_cycles(60);
    endtask

    task automatic set_trace(int length, int pre);
        trace_samples = 8 * length;
        pre_trig = pre;
        write_register(12'h008, {19'h0, 5'(pre), 3'h0, 5'(length)});
    endtask

    // The filter starts again at an enable, so the channel is left quiet for a while after it.
    task automatic enable_channels(bit [7:0] mask);
        write_register(12'h004, {24'h0, mask});
        wait_cycles(60);
    endtask

    function automatic int required_events();
        int count = 0;
        foreach (expected[i]) count += !expected[i].optional;
        return count;
    endfunction

    task automatic drain(int limit = 20000);
        int waited;
        set_ready(1'b1);
        waited = 0;
        while (required_events() > 0 && waited < limit) begin
            wait_cycles(1);
            waited++;
        end
        wait_cycles(300);
        foreach (expected[i]) begin
            if (!expected[i].optional) fail($sformatf("ch%0d event at edge %0d never left", expected[i].channel,
                                                      expected[i].trigger));
        end
        expected.delete();
    endtask

    // RUNS
    // One channel takes one-page events, held in the store in batches with ev_ready low and
    // then sent. The free list turns over several times, so its tail passes every entry with
    // the list both nearly full and nearly empty.
    task automatic run_pages();
        int batches [] = '{1, 100, 3, 60, 117, 7, 90, 1, 40, 115, 25, 110};
        int spacing = 70;                    // above the dead time of 60 samples
        int pulses;

        // Every channel holds its idle page whether enabled or not, so one enabled channel still
        // leaves 120 free pages and the list never holds more than that.
        expect_free_pages(IDLE_FREE_PAGES);
        set_trace(3, 4);
        enable_channels(8'h01);
        expect_free_pages(IDLE_FREE_PAGES);

        pulses = 0;
        foreach (batches[b]) begin
            set_ready(b % 3 == 2);
            for (int i = 0; i < batches[b]; i++) begin
                fire(8'h01, 1);
                pulses++;
                wait_cycles(spacing);
            end
            if (b % 4 == 1) begin
                wait_cycles(100);
                if (ev_ready) expect_free_pages(IDLE_FREE_PAGES);
                else expect_free_pages(IDLE_FREE_PAGES - batches[b]);
            end
            drain();
            expect_free_pages(IDLE_FREE_PAGES);
        end

        // back to back with the stream open, one page taken and one freed in each event
        set_ready(1'b1);
        for (int i = 0; i < 300; i++) begin
            fire(8'h01, 1);
            pulses++;
            wait_cycles(spacing);
        end
        drain();

        expect_register(12'h114, 32'hFFFF, 16'(pulses), "HITS of channel 0");
        expect_register(12'h11C, 32'hFFFF, 16'h0, "DROPS of channel 0");
        expect_register(12'h014, 32'hFFFF, 16'(pulses), "ACCEPTED");
        expect_free_pages(IDLE_FREE_PAGES);
    endtask

    // Channel 6 takes long events. Between each coincidence decision and its header the other
    // channels trigger, channel 6 piles up, ext_valid rises, and the coincidence settings or
    // channel 6's enable change, none of which may reach the decision in its header.
    task automatic run_multiplicity();
        bit [31:0] unused;
        int rejects;

        set_trace(31, 2);
        write_register(12'h00C, 32'h0000_0104);
        enable_channels(8'h4F);

        rejects = 0;
        for (int round = 0; round < 12; round++) begin
            set_ready(round % 2 == 0);

            // A channel disabled during its capture may or may not send the event.
            fire(8'h40, 1, 1'b0, round % 3 == 1, round % 4 == 2);
            if (round % 2 == 1) validate(pulse_start[6] + 10, 4);
            wait_cycles(20);
            fire(8'h03, 2);
            wait_cycles(30);
            if (round % 3 == 1) pulse(6);
            case (round % 4)
                0: write_register(12'h00C, 32'h0000_0020);
                1: write_register(12'h00C, 32'h0001_0304);
                2: begin
                    write_register(12'h004, 32'h0000_000F);
                    write_register(12'h004, 32'h0000_004F);
                end
                3: read_register(12'h010, unused);
            endcase
            write_register(12'h00C, 32'h0000_0104);
            wait_cycles(40);
            fire(8'h0C, 2);
            wait_cycles(370);

            // channel 6 with channels 0 and 1 in one sample
            fire(8'h43, 3);
            wait_cycles(60);
            fire(8'h0C, 2);
            wait_cycles(400);

            // with validation on, channel 6 rejected with ext_valid just after its window, then accepted
            write_register(12'h00C, 32'h0001_0104);
            pulse(6);
            validate(pulse_start[6] + 5 + round % 4, 3);
            rejects++;
            wait_cycles(350);
            fire(8'h40, 1, 1'b1);
            validate(pulse_start[6] + 4, 1);
            validate(pulse_start[6] + 20, 20);
            wait_cycles(350);
            write_register(12'h00C, 32'h0000_0104);
            drain();
        end
        expect_register(12'h1DC, 32'hFFFF, 16'h0, "DROPS of channel 6");
        expect_register(12'h018, 32'hFFFF, 16'(rejects), "REJECTED");
        expect_free_pages(IDLE_FREE_PAGES);
    endtask

    // MAIN
    initial begin
        string test_name;
        if (!$value$plusargs("test=%s", test_name)) test_name = "pages";
        reset_design();

        case (test_name)
            "pages": run_pages();
            "multiplicity": run_multiplicity();
            default: fail($sformatf("no run named %s", test_name));
        endcase

        $display("run %s: %0d events checked, %0d words, %0d cycles", test_name, events_checked, words_sent, cycle);
        if (events_checked == 0) fail("no event was checked");
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
