package ppu_stimulus_pkg;
  import ppu_model_pkg::*;

  // BENCH SIGNALS
  // Shared with the bench's APB process and its edge counter.
  bit        apb_request;
  bit        apb_request_write;
  bit        apb_request_aligned;
  bit [11:0] apb_request_address;
  bit [31:0] apb_request_data;
  bit [31:0] apb_response_data;
  bit        apb_response_error;
  bit        apb_response_aborted;
  longint    edge_now;

  // CHANNEL SETTINGS
  typedef struct {
    int thresh;
    int fast_len;
    int fast_gap;
    int bl_shift;
    bit polarity;
    int cfd_delay;
    int cfd_frac;
    int decim;
    int rise;
    int flat;
    int decay;
  } channel_setup_t;

  function automatic channel_setup_t plain_setup();
    channel_setup_t s;
    s.thresh = 400;
    s.fast_len = 2;
    s.fast_gap = 1;
    s.bl_shift = 4;
    s.polarity = 1'b0;
    s.cfd_delay = 1;
    s.cfd_frac = 0;
    s.decim = 0;
    s.rise = 8;
    s.flat = 4;
    s.decay = 16'h4000;
    return s;
  endfunction

  // STIMULUS SCENE
  typedef struct {
    longint start;
    int     amplitude;
    int     rise;
    real    tau;
  } pulse_t;

  typedef struct {
    longint at;
    int     offset;
  } mark_t;

  // Converter inputs of every channel: a level, pulses with a linear rise and an exponential
  // decay, single marked samples and seeded noise.
  class stimulus_scene;
    pulse_t pulses [CHANNELS][$];
    mark_t  marks [CHANNELS][$];
    int     base_level [CHANNELS];
    int     noise_amplitude [CHANNELS];
    bit     noise_on;
    int unsigned noise_state [CHANNELS];
    int unsigned random_state;

    function new();
      random_state = 32'h1F2E_3D4C;
      noise_on = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        base_level[c] = 1000;
        noise_amplitude[c] = 0;
        noise_state[c] = 32'h1234_5678 + 32'h0101_0101 * c;
      end
    endfunction

    // A private generator keeps the stimulus the same in every simulator and start state.
    function int unsigned next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(next_random() % (high - low + 1));
    endfunction

    function void set_levels(int base, int step, int noise);
      for (int c = 0; c < CHANNELS; c++) begin
        base_level[c] = base + step * c;
        noise_amplitude[c] = noise;
      end
    endfunction

    function void add_pulse(int c, longint start, int amplitude, int rise = 1, real tau = 25.0);
      pulse_t p;
      p.start = start;
      p.amplitude = amplitude;
      p.rise = rise;
      p.tau = tau;
      pulses[c].push_back(p);
    endfunction

    function void add_mark(int c, longint at, int offset);
      mark_t m;
      m.at = at;
      m.offset = offset;
      marks[c].push_back(m);
    endfunction

    function void clear_pulses();
      for (int c = 0; c < CHANNELS; c++) begin
        pulses[c].delete();
        marks[c].delete();
      end
    endfunction

    function int value(int c, longint at);
      real level;
      int result;
      level = real'(base_level[c]);
      for (int i = 0; i < pulses[c].size(); i++) begin
        longint t;
        t = at - pulses[c][i].start;
        if (t >= 0) begin
          if (t < pulses[c][i].rise) begin
            level += real'(pulses[c][i].amplitude) * real'(t + 1) / real'(pulses[c][i].rise);
          end else begin
            level += real'(pulses[c][i].amplitude) * $exp(-real'(t - pulses[c][i].rise) / pulses[c][i].tau);
          end
        end
      end
      for (int i = 0; i < marks[c].size(); i++) begin
        if (marks[c][i].at == at) level += real'(marks[c][i].offset);
      end
      if (noise_on && noise_amplitude[c] > 0) begin
        noise_state[c] = noise_state[c] * 1103515245 + 12345;
        level += real'(int'((noise_state[c] >> 16) % (2 * noise_amplitude[c] + 1)) - noise_amplitude[c]);
      end
      result = $rtoi($floor(level + 0.5));
      if (result < 0) result = 0;
      if (result > 16383) result = 16383;
      return result;
    endfunction

    function void prune(longint at);
      for (int c = 0; c < CHANNELS; c++) begin
        for (int i = pulses[c].size() - 1; i >= 0; i--) begin
          if (at > pulses[c][i].start + pulses[c][i].rise + longint'(16.0 * pulses[c][i].tau)) pulses[c].delete(i);
        end
        for (int i = marks[c].size() - 1; i >= 0; i--) begin
          if (marks[c][i].at < at) marks[c].delete(i);
        end
      end
    endfunction

    function bit quiet();
      for (int c = 0; c < CHANNELS; c++) begin
        if (pulses[c].size() != 0 || marks[c].size() != 0) return 1'b0;
      end
      return 1'b1;
    endfunction
  endclass

  // REGISTER PORT
  // Register accesses and waits for the tests, checked against the model.
  class bench_port;
    ppu_model model;

    function new(ppu_model shared_model);
      model = shared_model;
    endfunction

    // Returns 2 ns after the rising edge `count` edges ahead.
    task automatic wait_cycles(int count);
      longint target;
      target = edge_now + count;
      wait (edge_now >= target);
      #2;
    endtask

    task automatic transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error, output bit aborted,
                            input bit aligned = 1'b1);
      apb_request_write = write;
      apb_request_address = address;
      apb_request_data = data;
      apb_request_aligned = aligned;
      apb_request = 1'b1;
      wait (apb_request == 1'b0);
      read_data = apb_response_data;
      error = apb_response_error;
      aborted = apb_response_aborted;
    endtask

    task automatic write(bit [11:0] address, bit [31:0] data);
      bit [31:0] contents;
      bit [31:0] contents_alternate;
      bit [31:0] later;
      bit [31:0] later_alternate;
      bit [31:0] read_data;
      bit expected_error;
      bit is_status;
      bit error;
      bit aborted;
      model.expected_read(address, contents, contents_alternate, expected_error, is_status);
      transfer(1'b1, address, data, read_data, error, aborted);
      model.expected_read(address, later, later_alternate, expected_error, is_status);
      if (error != model.unmapped(address)) begin
        report_error($sformatf("write to %h ended with pslverr %0d", address, error));
      end

      // A counter that the model moves during the access may return either count, so that
      // write is left unchecked. STATUS is judged by the caller.
      if (!aborted && !is_status && (error || contents == later)) begin
        model.check_write(address, contents, contents_alternate, read_data, error);
      end
      if (!error && !aborted) model.write_register(address, data);
    endtask

    task automatic read(bit [11:0] address, output bit [31:0] data, output bit error);
      bit aborted;
      transfer(1'b0, address, 0, data, error, aborted);
    endtask

    task automatic check(bit [11:0] address);
      bit [31:0] data;
      bit error;
      read(address, data, error);
      model.check_read(address, data, error);
    endtask

    task automatic read_status(output int free_pages, output int waiting, output bit busy);
      bit [31:0] data;
      bit error;
      read(12'h010, data, error);
      if (error) report_error("STATUS read ended with pslverr");
      if (data[31:17] != 0) report_error($sformatf("STATUS unused bits set: %h", data));
      free_pages = int'(data[7:0]);
      waiting = int'(data[15:8]);
      busy = data[16];
    endtask

    task automatic check_status_idle();
      int free_pages;
      int waiting;
      bit busy;
      read_status(free_pages, waiting, busy);
      if (free_pages != IDLE_FREE_PAGES || waiting != 0 || busy) begin
        report_error($sformatf("idle STATUS: FREE_PAGES %0d, EVENTS_WAITING %0d, READOUT_BUSY %0d",
                               free_pages, waiting, busy));
      end
    endtask

    task automatic check_counters();
      check(12'h014);
      check(12'h018);
      for (int c = 0; c < CHANNELS; c++) begin
        check(12'(12'h114 + 32 * c));
        check(12'(12'h118 + 32 * c));
        check(12'(12'h11C + 32 * c));
      end
    endtask

    task automatic check_all_registers();
      check(12'h000);
      check(12'h004);
      check(12'h008);
      check(12'h00C);
      check(12'h014);
      check(12'h018);
      for (int c = 0; c < CHANNELS; c++) begin
        for (int r = 0; r < 8; r++) check(12'(12'h100 + 32 * c + 4 * r));
      end
    endtask

    task automatic write_channel(int c, channel_setup_t s);
      bit [11:0] base;
      base = 12'(12'h100 + 32 * c);
      write(base + 12'h00, 32'(s.thresh));
      write(base + 12'h04, {19'b0, s.polarity, 4'(s.bl_shift), 1'b0, 3'(s.fast_gap), 2'b0, 2'(s.fast_len)});
      write(base + 12'h08, {26'b0, 2'(s.cfd_frac), 1'b0, 3'(s.cfd_delay)});
      write(base + 12'h0C, {10'b0, 6'(s.flat), 2'b0, 6'(s.rise), 6'b0, 2'(s.decim)});
      write(base + 12'h10, 32'(s.decay));
    endtask

    task automatic set_trace(int trace_len, int pre_trig);
      write(12'h008, {19'b0, 5'(pre_trig), 3'b0, 5'(trace_len)});
    endtask

    // A TRACE write that may meet a trigger: the model allows either setting for it.
    task automatic race_trace(int trace_len, int pre_trig);
      bit [31:0] value;
      value = {19'b0, 5'(pre_trig), 3'b0, 5'(trace_len)};
      model.announce_trace(value);
      write(12'h008, value);
    endtask

    task automatic set_coinc(int window, int min_mult, bit val_en);
      write(12'h00C, {15'b0, val_en, 4'b0, 4'(min_mult), 8'(window)});
    endtask
  endclass

endpackage

module ppu_tb;
  import ppu_model_pkg::*;
  import ppu_stimulus_pkg::*;

  // DUT PORTS
  logic         clk_sample;
  logic         rst_sample_n;
  logic [111:0] adc_data;
  logic [31:0]  ev_data;
  logic         ev_valid;
  logic         ev_last;
  logic         ev_ready;
  logic [47:0]  ts_time;
  logic         ext_valid;
  logic         trig_out;
  logic         pclk;
  logic         presetn;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  ppu dut (
    .clk_sample   (clk_sample),
    .rst_sample_n (rst_sample_n),
    .adc_data     (adc_data),
    .ev_data      (ev_data),
    .ev_valid     (ev_valid),
    .ev_last      (ev_last),
    .ev_ready     (ev_ready),
    .ts_time      (ts_time),
    .ext_valid    (ext_valid),
    .trig_out     (trig_out),
    .pclk         (pclk),
    .presetn      (presetn),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // BENCH STATE
  ppu_model model;
  string    test_name;
  real      period_ns;
  real      pclk_half_ns;
  real      pclk_stretch_ns;
  longint   edge_count = 0;
  bit       reset_pulse_seen = 1'b0;
  bit       monitor_reset_seen = 1'b0;
  bit       checks_on = 1'b0;              // set once reset has acted, so a random start is never judged
  real      sample_reset_start_ns;
  real      sample_reset_end_ns;
  real      apb_setup_ns;                  // when psel last rose
  int       hits_before [CHANNELS];
  int       pileups_before [CHANNELS];

  // CLOCKS
  initial begin
    period_ns = 13.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_sample = 1'b0;
    forever begin
      #(period_ns / 2.0) clk_sample = 1'b1;
      #(period_ns / 2.0) clk_sample = 1'b0;
    end
  end

  // The APB clock is nearly a multiple of the sample clock, so sweeps move its phase with a
  // one-off stretch of its low time.
  initial begin
    real stretch;
    pclk = 1'b0;
    pclk_half_ns = 20.0;
    pclk_stretch_ns = 0.0;
    #7.3;
    forever begin
      pclk = 1'b1;
      #(pclk_half_ns);
      pclk = 1'b0;
      stretch = pclk_stretch_ns;
      pclk_stretch_ns = 0.0;
      #(pclk_half_ns + stretch);
    end
  end

  // STIMULUS
  stimulus_scene scene;
  bench_port     port;
  bit            ext_high [longint];

  function automatic int random_range(int low, int high);
    return scene.random_range(low, high);
  endfunction

  function automatic bit [47:0] timestamp_of(longint at);
    return 48'h1A2B_0C0D_0000 + 48'(at) * 48'h0003_0101_0001;
  endfunction

  // READY POLICY
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_STALLS, READY_FOLLOW} ready_mode_e;
  ready_mode_e ready_mode;
  bit          random_ready_state;
  int          random_ready_left;
  int          stall_left;
  int          stall_part;
  int          last_stall_event;
  int          last_stall_position;
  bit          stall_seen [20][7];

  // MONITOR STATE
  model_event  active;
  bit          active_unknown;
  int          active_index;
  bit [31:0]   header_buffer [4];
  int          events_seen;
  int          part_events;
  bit          offered;
  longint      first_offer_cycle;
  longint      event_first_edge;
  bit          previous_valid;
  bit          previous_ready;
  bit          previous_last;
  bit [31:0]   previous_data;
  longint      ready_high_since;
  int          ready_low_run;
  bit          valid_through_low;
  bit          release_armed;
  longint      release_cycle;
  int          release_transfers;
  bit          expect_valid_next;
  int          back_to_back_checks;
  int          seen_cfd_invalid;
  int          seen_pileup;
  int          seen_pileup_before;
  int          seen_validated;
  int          seen_multiple;
  int          seen_negative_energy;
  int          mismatch_reports;

  // FIGURES
  int          link_idle_cycles;
  int          drain_latency_max;
  int          drain_latency_count;
  int          event_cycles_32_max;
  int          event_cycles_32_count;
  real         capture_rate;
  bit          capture_rate_valid;

  // Stall plan of the stall run: length of the stall before word `position` of event `index`.
  function automatic int stall_plan(int index, int position);
    if (stall_part == 0) begin
      for (int s = 0; s < 3; s++) begin
        int k;
        k = 3 * index + s;
        if (k < 120 && (7 * k) % 20 == position) return 1 + k / 20;
      end
      return 0;
    end
    if (stall_part == 2) return (position == index % 8) ? 6 + index % 3 : 0;
    if (position == 0) return 6;
    if (position % 16 == 15 || (position % 16 == 0)) return 1 + index % 6;
    return 0;
  endfunction

  // INPUT DRIVER
  // Inputs change 1 ns after each rising edge, so the value at edge n is unambiguous.
  always @(posedge clk_sample) begin
    longint next_edge;
    #1;
    next_edge = edge_count + 1;
    for (int c = 0; c < CHANNELS; c++) adc_data[14*c +: 14] = 14'(scene.value(c, next_edge));
    ts_time = timestamp_of(next_edge);
    ext_valid = ext_high.exists(next_edge);
    scene.prune(next_edge);
    case (ready_mode)
      READY_HIGH: ev_ready = 1'b1;
      READY_LOW: ev_ready = 1'b0;
      READY_RANDOM: begin
        if (random_ready_left == 0) begin
          random_ready_state = !random_ready_state;
          random_ready_left = random_ready_state ? random_range(1, 24) : random_range(1, 9);
        end
        random_ready_left--;
        ev_ready = random_ready_state;
      end
      READY_FOLLOW: ev_ready = previous_valid;
      READY_STALLS: begin
        if (stall_left > 0) begin
          stall_left--;
          ev_ready = 1'b0;
        end else if (ev_valid === 1'b1 && stall_plan(part_events, active_index) > 0
                     && !(last_stall_event == part_events && last_stall_position == active_index)) begin
          stall_left = stall_plan(part_events, active_index) - 1;
          if (stall_part == 0 && active_index < 20) stall_seen[active_index][stall_left + 1] = 1'b1;
          last_stall_event = part_events;
          last_stall_position = active_index;
          ev_ready = 1'b0;
        end else begin
          ev_ready = 1'b1;
        end
      end
      default: ev_ready = 1'b1;
    endcase
  end

  // MODEL SAMPLING
  always @(negedge rst_sample_n) begin
    reset_pulse_seen = 1'b1;
    monitor_reset_seen = 1'b1;
    sample_reset_start_ns = $realtime;
  end

  always @(posedge rst_sample_n) sample_reset_end_ns = $realtime;

  always @(posedge clk_sample) begin
    edge_count++;
    edge_now = edge_count;
    if (rst_sample_n !== 1'b1) begin
      model.reset_sample_domain(edge_count);
    end else begin
      if (reset_pulse_seen) model.reset_sample_domain(edge_count);
      model.sample(edge_count, adc_data, ts_time, ext_valid);
    end
    reset_pulse_seen = 1'b0;
  end

  // STREAM MONITOR
  function automatic void monitor_reset();
    active = null;
    active_unknown = 1'b0;
    active_index = 0;
    offered = 1'b0;
    release_armed = 1'b0;
    expect_valid_next = 1'b0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    ready_low_run = 0;
    valid_through_low = 1'b0;
  endfunction

  function automatic void end_of_event(longint at);
    if (!is_null(active)) begin
      active.done = 1'b1;
      active.last_edge = at;
      active.ready_held = (ready_high_since <= first_offer_cycle);
      if (!active.cfd_valid) seen_cfd_invalid++;
      if (active.pileup) seen_pileup++;
      if (active.pileup_before) seen_pileup_before++;
      if (active.validated) seen_validated++;
      if (active.multiplicity > 1) seen_multiple++;
      if (active.energy < 0) seen_negative_energy++;
      if (active.samples == 32 && active.ready_held) begin
        int cycles;
        cycles = int'(at - active.first_edge) + 1;
        event_cycles_32_count++;
        if (cycles > event_cycles_32_max) event_cycles_32_max = cycles;
      end
    end
    events_seen++;
    part_events++;
    active = null;
    active_unknown = 1'b0;
    active_index = 0;
    offered = 1'b0;
  endfunction

  function automatic void take_word(bit [31:0] data, bit last, longint at, longint cycle);
    if (is_null(active) && !active_unknown) begin
      header_buffer[active_index] = data;
      if (active_index == 0) event_first_edge = at;
      active_index++;
      if (last) begin
        report_error($sformatf("ev_last on header word %0d", active_index - 1));
        end_of_event(at);
        return;
      end
      if (active_index == 4) begin
        active = model.match_header(header_buffer, at);
        if (is_null(active)) begin
          active_unknown = 1'b1;
        end else begin
          bit [31:0] expected;
          bit [31:0] mask;
          active.first_edge = event_first_edge;
          active.received = 4;
          expected = active.header_word();
          mask = active.header_mask();
          if ((header_buffer[0] & mask) != (expected & mask)) begin
            report_error($sformatf("%s: header word 0 %h, expected %h (mask %h)", active.name(),
                                   header_buffer[0], expected, mask));
            active.mismatch = 1'b1;
          end
          for (int w = 1; w < 4; w++) begin
            if (header_buffer[w] != active.body[w-1]) begin
              report_error($sformatf("%s: header word %0d %h, expected %h", active.name(), w,
                                     header_buffer[w], active.body[w-1]));
              active.mismatch = 1'b1;
            end
          end
        end
      end
      return;
    end

    if (!is_null(active)) begin
      if (active_index >= active.words) begin
        report_error($sformatf("%s: word %0d beyond its length", active.name(), active_index));
      end else begin
        if (data !== active.body[active_index-1]) begin
          if (!active.mismatch || mismatch_reports < 3) begin
            report_error($sformatf("%s: word %0d %h, expected %h", active.name(), active_index, data,
                                   active.body[active_index-1]));
          end
          mismatch_reports++;
          active.mismatch = 1'b1;
        end
        if (last != (active_index == active.words - 1)) begin
          report_error($sformatf("%s: ev_last %0d on word %0d of %0d",
                                 active.name(), last, active_index, active.words));
          active.mismatch = 1'b1;
        end
      end
      active.received++;
    end
    active_index++;
    if (active_unknown && active_index > 128) begin
      report_error("unknown event runs past 128 words without ev_last");
      last = 1'b1;
    end
    if (last) begin
      if (!is_null(active) && model.waiting_event(cycle - 12, active) && ready_high_since <= cycle - 12) begin
        expect_valid_next = 1'b1;
      end
      end_of_event(at);
    end
  endfunction

  always @(negedge clk_sample) begin
    longint cycle;
    cycle = edge_count;
    if (!checks_on) begin
      monitor_reset();
    end else if (rst_sample_n !== 1'b1 || monitor_reset_seen) begin
      if (rst_sample_n !== 1'b1 && ev_valid !== 1'b0) report_error("ev_valid not low during rst_sample_n");
      if (rst_sample_n !== 1'b1 && trig_out !== 1'b0) report_error("trig_out not low during rst_sample_n");
      if (rst_sample_n === 1'b1) monitor_reset_seen = 1'b0;
      monitor_reset();
    end else begin
      monitor_cycle(cycle);
    end
  end

  function automatic void monitor_cycle(longint cycle);
    bit expected_trigger;

    // known outputs
    if ($isunknown(ev_valid) || $isunknown(trig_out)) begin
      report_error($sformatf("unknown ev_valid or trig_out in cycle %0d", cycle));
    end
    if (ev_valid === 1'b1 && ($isunknown(ev_data) || $isunknown(ev_last))) begin
      report_error($sformatf("unknown ev_data or ev_last with ev_valid in cycle %0d", cycle));
    end

    // trigger output
    expected_trigger = model.trigger_edges.exists(cycle - 3);
    if (trig_out !== expected_trigger) begin
      report_error($sformatf("trig_out %b in cycle %0d, expected %b (sample %0d)", trig_out, cycle,
                             expected_trigger, cycle - model.edge_zero));
    end

    // valid holds until the word moves
    if (previous_valid && !previous_ready) begin
      if (ev_valid !== 1'b1) report_error($sformatf("ev_valid fell without a transfer in cycle %0d", cycle));
      else if (ev_data !== previous_data || ev_last !== previous_last) begin
        report_error($sformatf("ev_data or ev_last changed while stalled in cycle %0d", cycle));
      end
    end

    if (ev_valid === 1'b1 && active_index == 0 && !offered) begin
      offered = 1'b1;
      first_offer_cycle = cycle;
    end
    if (ev_ready && !previous_ready) ready_high_since = cycle;

    // release after a full skid buffer
    if (ev_ready && !previous_ready && ready_low_run >= 6 && valid_through_low) begin
      int pending;
      pending = model.pending_words(cycle, active);
      if (is_null(active)) pending -= active_index;
      if (pending >= 6) begin
        release_armed = 1'b1;
        release_cycle = cycle;
        release_transfers = 0;
      end
    end

    // idle cycles inside an event
    if (active_index > 0 && ev_ready && ev_valid !== 1'b1) begin
      link_idle_cycles++;
      if (ready_high_since <= first_offer_cycle) begin
        report_error($sformatf("idle cycle %0d inside an event with ev_ready held high", cycle));
      end
    end

    if (release_armed) begin
      if (!ev_ready) begin
        release_armed = 1'b0;
      end else if (ev_valid !== 1'b1) begin
        report_error($sformatf("gap in cycle %0d, %0d cycles after ev_ready rose on a full skid buffer",
                               cycle, cycle - release_cycle));
        release_armed = 1'b0;
      end else begin
        release_transfers++;
        if (release_transfers == 6) begin
          int latency;
          latency = int'(cycle - release_cycle) - 1;
          drain_latency_count++;
          if (latency > drain_latency_max) drain_latency_max = latency;
          release_armed = 1'b0;
        end
      end
    end

    if (expect_valid_next) begin
      expect_valid_next = 1'b0;
      if (ev_ready) back_to_back_checks++;
      if (ev_ready && ev_valid !== 1'b1) begin
        report_error($sformatf("idle cycle %0d between waiting events", cycle));
      end
    end

    // transfer at the next edge
    if (ev_valid === 1'b1 && ev_ready) take_word(ev_data, ev_last, cycle + 1, cycle);

    if (!ev_ready) begin
      ready_low_run++;
      if (ev_valid !== 1'b1) valid_through_low = 1'b0;
    end else begin
      ready_low_run = 0;
      valid_through_low = 1'b1;
    end
    previous_valid = (ev_valid === 1'b1);
    previous_ready = ev_ready;
    previous_data = ev_data;
    previous_last = ev_last;
  endfunction

  // APB MONITOR
  always @(negedge pclk) begin
    if (checks_on && presetn !== 1'b1 && pready !== 1'b0) report_error("pready not low during presetn");
  end

  // WAITING
  task automatic wait_quiet(int margin = 10, int limit = 20000);
    int waited;
    waited = 0;
    while (!(scene.quiet() && model.all_idle(margin))) begin
      port.wait_cycles(1);
      waited++;
      if (waited > limit) begin
        report_error("scenario: inputs never became quiet");
        return;
      end
    end
  endtask

  task automatic wait_free(int pages, int limit = 20000);
    int waited;
    waited = 0;
    while (model.free_lo(edge_count) < pages) begin
      port.wait_cycles(1);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("scenario: %0d pages never became free", pages));
        return;
      end
    end
  endtask

  task automatic wait_drained(int limit = 30000);
    int waited;
    waited = 0;
    while (!(scene.quiet() && model.outstanding() == 0 && active_index == 0)) begin
      port.wait_cycles(1);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("stream did not drain: %0d events outstanding", model.outstanding()));
        return;
      end
    end
  endtask

  // APB MASTER
  // Accesses run in this one process and tests post requests to it through the stimulus
  // package, which keeps the bench small where the simulator copies a task into every caller.
  initial begin
    apb_request = 1'b0;
    forever begin
      wait (apb_request == 1'b1);
      apb_cycle();
      apb_request = 1'b0;
    end
  end

  task automatic apb_cycle();
    int waits;
    apb_response_aborted = 1'b0;
    apb_response_data = 0;
    apb_response_error = 1'b0;
    if (apb_request_aligned) begin
      @(posedge pclk);
      #1;
    end
    psel = 1'b1;
    penable = 1'b0;
    apb_setup_ns = $realtime;
    pwrite = apb_request_write;
    paddr = apb_request_address;
    pwdata = apb_request_data;
    @(posedge pclk);
    #1;
    if (presetn !== 1'b1) begin
      apb_response_aborted = 1'b1;
    end else begin
      penable = 1'b1;
      waits = 0;
      forever begin
        @(negedge pclk);
        if (presetn !== 1'b1) begin
          apb_response_aborted = 1'b1;
          break;
        end
        if (pready === 1'b1) break;
        if ($isunknown(pready)) report_error("unknown pready in an access phase");
        waits++;
        if (waits > 400) begin
          report_error($sformatf("APB access to %h never ended", apb_request_address));
          break;
        end
      end
    end
    if (apb_response_aborted) begin
      psel = 1'b0;
      penable = 1'b0;
      return;
    end
    apb_response_data = prdata;
    apb_response_error = pslverr;
    if ($isunknown(pslverr) || (!apb_request_write && $isunknown(prdata))) begin
      report_error($sformatf("unknown prdata or pslverr from %h", apb_request_address));
    end
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'(scene.next_random());
    pwdata = scene.next_random();
  endtask

  // SETTINGS
  // Inputs are held constant around every settings change, so the exact cycle at which a
  // change takes effect never matters.
  task automatic begin_settings();
    wait_quiet();
    scene.noise_on = 1'b0;
    port.wait_cycles(40);
  endtask

  task automatic end_settings(bit with_noise = 1'b1);
    port.wait_cycles(30);
    scene.noise_on = with_noise;
    port.wait_cycles(SETTLE_SAMPLES + 10);
  endtask

  // Trace and coincidence settings are taken at each trigger, so a quiet channel is enough.
  task automatic change_trace(int trace_len, int pre_trig);
    wait_quiet();
    port.set_trace(trace_len, pre_trig);
    port.wait_cycles(10);
  endtask

  // Pulse amplitude as seen by the processing, turned for channels of reversed polarity.
  function automatic int pulse_sign(int c);
    return model.polarity(c) ? -1 : 1;
  endfunction

  // RESETS
  // Both resets fall just after time zero, so they have a falling edge in two-state simulation.
  task automatic reset_all();
    checks_on = 1'b0;
    rst_sample_n = 1'b1;
    presetn = 1'b1;
    #1;
    rst_sample_n = 1'b0;
    presetn = 1'b0;
    #133.7;
    presetn = 1'b1;
    #27.1;
    rst_sample_n = 1'b1;
    port.wait_cycles(4);
    checks_on = 1'b1;
    port.wait_cycles(40);
  endtask

  task automatic check_settled_after_reset();
    port.wait_cycles(30);
    port.check_status_idle();
  endtask

  // RESULT
  task automatic finish_run();
    ready_mode = READY_HIGH;
    wait_drained();
    port.wait_cycles(40);
    if (active_index != 0) report_error("a partial event is left on the stream");
    port.check_counters();
    port.check_status_idle();
    $display("FIGURE cycles %0d", edge_count);
    $display("run %s: %0d events checked, %0d triggers, %0d captured, %0d pileups, %0d drops",
             test_name, events_seen, model.total_triggers, model.total_captures, model.total_pileups,
             model.total_drops);
    $display("events sent with CFD_VALID clear %0d, PILEUP %0d, PILEUP_BEFORE %0d, VALIDATED %0d",
             seen_cfd_invalid, seen_pileup, seen_pileup_before, seen_validated);
    $display("events sent with multiplicity above 1 %0d, negative energy %0d", seen_multiple, seen_negative_energy);
    report_covers();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  function automatic void print_stream_figures(bit require_all);
    if (drain_latency_count > 0) $display("FIGURE drain_latency_cycles %0d", drain_latency_max);
    else if (require_all) report_error("drain latency never measured");
    $display("FIGURE link_idle_cycles %0d", link_idle_cycles);
    if (require_all) begin
      if (event_cycles_32_count > 0) $display("FIGURE event_cycles_32 %0d", event_cycles_32_max);
      else report_error("no 32-sample event left with ev_ready held high");
      if (capture_rate_valid) $display("FIGURE capture_words_per_cycle %0.3f", capture_rate);
      else report_error("capture rate never measured");
    end
  endfunction

  // WORKLOAD
  task automatic test_workload();
    longint next_pulse [CHANNELS];
    longint phase_end;
    longint burst_edge;
    real start_ns;

    scene.set_levels(900, 410, 2);
    scene.base_level[5] = 15100;
    scene.base_level[6] = 14600;
    begin_settings();
    for (int c = 0; c < CHANNELS; c++) begin
      channel_setup_t s;
      s.fast_len = c % 4;
      s.fast_gap = (3 * c) % 8;
      s.thresh = 100 + 40 * (1 << s.fast_len);
      s.bl_shift = 3 + c % 4;
      s.polarity = (c == 5 || c == 6);
      s.cfd_delay = (c * 5) % 8;
      s.cfd_frac = (c / 2) % 4;
      s.decim = c % 4;
      s.rise = 3 + (c * 3) % 10;
      s.flat = c % 5;
      s.decay = 16'h3800 + 16'h0123 * c;
      port.write_channel(c, s);
    end
    port.set_trace(8, 8);
    port.set_coinc(12, 1, 1'b0);
    port.write(12'h004, 32'hFF);
    end_settings();

    // steady traffic under random back-pressure
    ready_mode = READY_RANDOM;
    start_ns = $realtime;
    for (int c = 0; c < CHANNELS; c++) next_pulse[c] = edge_count + random_range(20, 300);
    phase_end = edge_count + 3000;
    while (edge_count < phase_end) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (edge_count + 2 >= next_pulse[c]) begin
          int amplitude;
          amplitude = random_range(300, 3000);
          scene.add_pulse(c, next_pulse[c] + 1, pulse_sign(c) * amplitude,
                          random_range(1, (model.fast_length(c) > 4) ? 4 : model.fast_length(c)),
                          real'(random_range(8, 40)));
          if (random_range(0, 9) == 0) begin
            scene.add_pulse(c, next_pulse[c] + 1 + random_range(30, 80), pulse_sign(c) * random_range(800, 2500),
                            1, 20.0);
          end
          if (random_range(0, 3) == 0) ext_high[next_pulse[c] + 1 + random_range(0, 12)] = 1'b1;
          next_pulse[c] += random_range(300, 800);
        end
      end
      port.wait_cycles(1);
    end
    $display("FIGURE workload_steady_start_ns %0.1f", start_ns);
    $display("FIGURE workload_steady_end_ns %0.1f", $realtime);

    // all eight channels capture long traces at once
    wait_drained();
    change_trace(31, 0);
    burst_edge = edge_count + 20;
    for (int c = 0; c < CHANNELS; c++) begin
      scene.add_pulse(c, burst_edge + (c % 3), pulse_sign(c) * 2500, 1, 30.0);
    end
    wait_drained();
    measure_capture_rate(burst_edge);

    // 32-sample events with ev_ready held high
    change_trace(4, 2);
    ready_mode = READY_HIGH;
    for (int round = 0; round < 3; round++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        scene.add_pulse(c, edge_count + 10 + 3 * c, pulse_sign(c) * 2000, 1, 15.0);
      end
      port.wait_cycles(150);
    end
    wait_drained();
    print_stream_figures(1'b1);
  endtask

  // Sample words accepted per cycle while all eight channels capture, from the events read out.
  task automatic measure_capture_rate(longint burst_edge);
    longint first;
    longint last;
    longint total;
    model_event burst [CHANNELS];
    first = 0;
    last = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int c = 0; c < CHANNELS; c++) begin
      burst[c] = model.event_at(c, int'(burst_edge + (c % 3) - model.edge_zero));
      if (is_null(burst[c])) begin
        report_error($sformatf("scenario: no burst event on ch%0d", c));
        return;
      end
      if (burst[c].trigger_edge - burst[c].pre > first) first = burst[c].trigger_edge - burst[c].pre;
      if (burst[c].trigger_edge - burst[c].pre + burst[c].samples - 1 < last) begin
        last = burst[c].trigger_edge - burst[c].pre + burst[c].samples - 1;
      end
    end
    total = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (burst[c].done && !burst[c].mismatch) total += last - first + 1;
    end
    capture_rate = real'(total) / 2.0 / real'(last - first + 1);
    capture_rate_valid = 1'b1;
  endtask

  // SIMULTANEOUS TRIGGERS
  function automatic longint phase_edge(longint earliest, int phase);
    int now_phase;
    now_phase = int'((earliest - model.edge_zero) % 8);
    return earliest + ((phase - now_phase) % 8 + 8) % 8;
  endfunction

  task automatic test_simultaneous();
    scene.set_levels(1200, 300, 2);
    begin_settings();
    for (int c = 0; c < CHANNELS; c++) port.write_channel(c, plain_setup());
    port.set_coinc(0, 1, 1'b0);
    port.write(12'h004, 32'hFF);
    end_settings();

    // two-page traces, trigger time and pre-trigger stepped over every slot phase
    ready_mode = READY_RANDOM;
    for (int round = 0; round < 8; round++) begin
      longint at;
      change_trace((round % 2 == 0) ? 4 : 7, (round * 5) % 24);
      at = phase_edge(edge_count + 10, (3 * round) % 8);
      for (int c = 0; c < CHANNELS; c++) scene.add_pulse(c, at, 1500 + 50 * c, 1, 20.0);
      port.wait_cycles(250);
    end
    wait_drained();

    // eight-page traces, the second round as soon as its pages are certainly free
    ready_mode = READY_HIGH;
    for (int round = 0; round < 2; round++) begin
      longint at;
      change_trace(31, 7 + 9 * round);
      wait_free(8 * event_pages(248));
      at = phase_edge(edge_count + 10, 2 * round + 1);
      for (int c = 0; c < CHANNELS; c++) scene.add_pulse(c, at, 1800, 1, 30.0);
      port.wait_cycles(300);
    end
  endtask

  // DROPS
  task automatic test_drop();
    int free_pages;
    int waiting;
    bit busy;
    int rounds;

    scene.set_levels(800, 500, 2);
    begin_settings();
    for (int c = 0; c < CHANNELS; c++) port.write_channel(c, plain_setup());
    port.set_trace(4, 4);
    port.set_coinc(0, 1, 1'b0);
    port.write(12'h004, 32'hFF);
    end_settings();

    // fill the store with ev_ready low
    ready_mode = READY_LOW;
    rounds = 0;
    while (model.total_drops == 0 && rounds < 20) begin
      longint at;
      at = edge_count + 10;
      for (int c = 0; c < CHANNELS; c++) scene.add_pulse(c, at, 1600, 1, 20.0);
      port.wait_cycles(100);
      rounds++;
    end
    if (model.total_drops == 0) report_error("scenario: no drop after 20 rounds");
    port.wait_cycles(60);
    port.read_status(free_pages, waiting, busy);
    $display("FIGURE free_pages_at_drop %0d", free_pages);
    if (free_pages != model.free_lo(edge_count) || free_pages >= event_pages(32)) begin
      report_error($sformatf("FREE_PAGES %0d at the first drop, model %0d, one event needs %0d",
                             free_pages, model.free_lo(edge_count), event_pages(32)));
    end
    if (waiting != model.outstanding() && waiting != model.outstanding() - 1) begin
      report_error($sformatf("EVENTS_WAITING %0d with %0d events stored", waiting, model.outstanding()));
    end
    if (!busy) report_error("READOUT_BUSY clear while an event is offered");
    port.check_counters();

    // the free list is dry: every hit is dropped
    for (int c = 0; c < CHANNELS; c++) scene.add_pulse(c, edge_count + 10 + c, 1600, 1, 20.0);
    port.wait_cycles(100);
    port.check_counters();
    port.write(12'h11C + 32 * 6, 0);
    port.check(12'h11C + 32 * 6);
    port.check(12'h11C + 32 * 7);

    // drain with ev_ready high, then capture again
    ready_mode = READY_HIGH;
    wait_drained();
    port.wait_cycles(40);
    port.check_status_idle();
    for (int c = 0; c < CHANNELS; c++) scene.add_pulse(c, edge_count + 10 + 5 * c, 1600, 1, 20.0);
    port.wait_cycles(150);
  endtask

  // PRE-TRIGGER
  task automatic pretrig_round(int channel_first, int channel_last, int stagger);
    longint at;
    wait_quiet();
    at = edge_count + 40;
    for (int c = channel_first; c <= channel_last; c++) begin
      longint start;
      start = at + stagger * c;
      scene.add_pulse(c, start, 1000, 1, 12.0);
      scene.add_mark(c, start - MAX_PRE_TRIG, 37);
      scene.add_mark(c, start - MAX_PRE_TRIG - 1, -29);
      scene.add_mark(c, start - MAX_PRE_TRIG + 1, 11);
    end
    port.wait_cycles(120);
    for (int c = channel_first; c <= channel_last; c++) begin
      model_event e;
      e = model.event_at(c, int'(at + stagger * c - model.edge_zero));
      if (is_null(e)) begin
        report_error($sformatf("scenario: no pre-trigger event on ch%0d", c));
      end else if (e.finalized && e.body[3][13:0] != scene.base_level[c] + 37) begin
        report_error($sformatf("scenario: ch%0d first stored sample %0d is not the marked one", c,
                               e.body[3][13:0]));
      end
    end
  endtask

  task automatic test_pretrig();
    channel_setup_t s;
    scene.set_levels(2000, 700, 0);
    begin_settings();
    s = plain_setup();
    s.fast_len = 1;
    s.fast_gap = 0;
    s.thresh = 300;
    for (int c = 0; c < CHANNELS; c++) port.write_channel(c, s);
    port.set_trace(4, MAX_PRE_TRIG);
    port.set_coinc(0, 1, 1'b0);
    port.write(12'h004, 32'hFF);
    end_settings(1'b0);
    ready_mode = READY_RANDOM;

    pretrig_round(3, 3, 0);
    pretrig_round(0, 7, 0);
    change_trace(1, 31);
    pretrig_round(0, 7, 1);
    pretrig_round(5, 5, 0);
    change_trace(0, 23);
    pretrig_round(0, 7, 3);
  endtask

  // STALLS
  task automatic test_stall();
    scene.set_levels(1000, 400, 2);
    begin_settings();
    for (int c = 0; c < CHANNELS; c++) port.write_channel(c, plain_setup());
    port.set_trace(4, 4);
    port.set_coinc(0, 1, 1'b0);
    port.write(12'h004, 32'hFF);
    end_settings();

    // 32-sample events, every word position and stall length
    ready_mode = READY_LOW;
    for (int round = 0; round < 5; round++) begin
      for (int c = 0; c < CHANNELS; c++) scene.add_pulse(c, edge_count + 10 + c, 1500, 1, 20.0);
      port.wait_cycles(90);
    end
    wait_quiet();
    stall_part = 0;
    part_events = 0;
    stall_left = 0;
    last_stall_event = -1;
    ready_mode = READY_STALLS;
    wait_drained();
    for (int position = 0; position < 20; position++) begin
      for (int length = 1; length <= 6; length++) begin
        if (!stall_seen[position][length]) begin
          report_error($sformatf("scenario: no stall of %0d cycles before word %0d", length, position));
        end
      end
    end

    // eight-page events, stalls at the header and at every page link
    change_trace(31, 0);
    ready_mode = READY_LOW;
    for (int c = 0; c < CHANNELS; c++) scene.add_pulse(c, edge_count + 10 + 2 * c, 1500, 1, 20.0);
    wait_quiet();
    stall_part = 1;
    part_events = 0;
    last_stall_event = -1;
    ready_mode = READY_STALLS;
    wait_drained();

    // one-page events queued, a full skid buffer released at every word position
    change_trace(1, 2);
    ready_mode = READY_LOW;
    for (int round = 0; round < 3; round++) begin
      for (int c = 0; c < CHANNELS; c++) scene.add_pulse(c, edge_count + 10 + c, 1500, 1, 20.0);
      port.wait_cycles(90);
    end
    wait_quiet();
    stall_part = 2;
    part_events = 0;
    last_stall_event = -1;
    ready_mode = READY_STALLS;
    wait_drained();
    if (drain_latency_count == 0) report_error("scenario: no release of a full skid buffer");
    print_stream_figures(1'b0);
  endtask

  // COINCIDENCE
  task automatic coinc_phase(int window, int min_mult, bit val_en, int trace_len);
    wait_quiet();
    port.set_trace(trace_len, 2);
    port.set_coinc(window, min_mult, val_en);
    port.wait_cycles(10);
  endtask

  task automatic expect_accept(int c, longint at, bit accepted, int multiplicity);
    model_event e;
    e = model.event_at(c, int'(at - model.edge_zero));
    if (is_null(e)) begin
      report_error($sformatf("scenario: no event on ch%0d at sample %0d", c, at - model.edge_zero));
    end else if (!e.decided) begin
      report_error($sformatf("scenario: no decided event on ch%0d at sample %0d", c, at - model.edge_zero));
    end else if (e.accepted != accepted || e.multiplicity != multiplicity) begin
      report_error($sformatf("scenario: ch%0d event accepted %0d multiplicity %0d, intended %0d and %0d",
                             c, e.accepted, e.multiplicity, accepted, multiplicity));
    end
  endtask

  task automatic test_coinc();
    channel_setup_t s;
    longint t;
    int free_pages;
    int waiting;
    bit busy;

    scene.set_levels(1500, 250, 2);
    begin_settings();
    s = plain_setup();
    for (int c = 0; c < CHANNELS; c++) port.write_channel(c, s);
    port.write(12'h004, 32'hFF);
    end_settings();
    ready_mode = READY_RANDOM;

    // window and multiplicity
    coinc_phase(20, 2, 1'b0, 2);
    t = edge_count + 20;
    scene.add_pulse(0, t, 1200);
    scene.add_pulse(1, t + 10, 1200);
    scene.add_pulse(2, t + 300, 1200);
    scene.add_pulse(3, t + 600, 1200);
    scene.add_pulse(4, t + 625, 1200);
    scene.add_pulse(5, t + 900, 1200);
    scene.add_pulse(6, t + 920, 1200);
    scene.add_pulse(7, t + 941, 1200);
    wait_quiet();
    expect_accept(0, t, 1, 2);
    expect_accept(1, t + 10, 1, 2);
    expect_accept(2, t + 300, 0, 1);
    expect_accept(3, t + 600, 0, 1);
    expect_accept(4, t + 625, 0, 1);
    expect_accept(5, t + 900, 1, 2);
    expect_accept(6, t + 920, 1, 2);
    expect_accept(7, t + 941, 0, 1);

    coinc_phase(15, 3, 1'b0, 2);
    t = edge_count + 20;
    scene.add_pulse(0, t, 1200);
    scene.add_pulse(1, t + 7, 1200);
    scene.add_pulse(2, t + 15, 1200);
    scene.add_pulse(3, t + 300, 1200);
    scene.add_pulse(4, t + 305, 1200);
    wait_quiet();
    expect_accept(0, t, 1, 3);
    expect_accept(2, t + 15, 1, 3);
    expect_accept(3, t + 300, 0, 2);

    // a lone event whose channel waits while a later group is decided
    coinc_phase(10, 1, 1'b0, 8);
    for (int c = 0; c < CHANNELS; c++) begin
      t = edge_count + 20;
      scene.add_pulse(c, t, 1200);
      for (int other = 1; other < 4; other++) scene.add_pulse((c + other) % CHANNELS, t + 20 + other, 1200);
      wait_quiet();
      expect_accept(c, t, 1, 1);
      expect_accept((c + 2) % CHANNELS, t + 22, 1, 3);
    end

    // validation
    coinc_phase(30, 1, 1'b1, 2);
    t = edge_count + 20;
    scene.add_pulse(0, t, 1200);
    ext_high[t + 30] = 1'b1;
    scene.add_pulse(1, t + 300, 1200);
    ext_high[t + 331] = 1'b1;
    scene.add_pulse(2, t + 600, 1200);
    ext_high[t + 599] = 1'b1;
    scene.add_pulse(3, t + 900, 1200);
    ext_high[t + 900] = 1'b1;
    wait_quiet();
    expect_accept(0, t, 1, 1);
    expect_accept(1, t + 300, 0, 1);
    expect_accept(2, t + 600, 0, 1);
    expect_accept(3, t + 900, 1, 1);

    coinc_phase(10, 0, 1'b0, 2);
    t = edge_count + 20;
    scene.add_pulse(4, t, 1200);
    ext_high[t + 3] = 1'b1;
    wait_quiet();
    expect_accept(4, t, 1, 1);
    coinc_phase(10, 9, 1'b0, 2);
    t = edge_count + 20;
    for (int c = 0; c < CHANNELS; c++) scene.add_pulse(c, t + c, 1200);
    wait_quiet();
    expect_accept(7, t + 7, 0, 8);

    // rejects while sample words are staged, next to accepted captures
    coinc_phase(5, 2, 1'b0, 31);
    t = edge_count + 20;
    scene.add_pulse(3, t, 1200);
    scene.add_pulse(0, t + 100, 1200);
    scene.add_pulse(1, t + 102, 1200);
    scene.add_pulse(5, t + 160, 1200);
    scene.add_pulse(4, t + 420, 1200);
    scene.add_pulse(5, t + 423, 1200);
    scene.add_pulse(2, t + 700, 1200);
    wait_quiet();
    expect_accept(3, t, 0, 1);
    expect_accept(0, t + 100, 1, 2);
    expect_accept(5, t + 160, 0, 1);
    expect_accept(4, t + 420, 1, 2);
    expect_accept(2, t + 700, 0, 1);
    coinc_phase(3, 2, 1'b0, 4);
    for (int k = 0; k < 12; k++) begin
      t = edge_count + 10;
      scene.add_pulse(k % 8, t, 1200);
      scene.add_pulse((k + 3) % 8, t + 2 + k % 3, 1200);
      scene.add_pulse((k + 5) % 8, t + 40, 1200);
      port.wait_cycles(120);
    end
    wait_drained();
    port.read_status(free_pages, waiting, busy);
    if (free_pages != IDLE_FREE_PAGES) report_error($sformatf("FREE_PAGES %0d after rejects", free_pages));

    // long rejected chains returned while the readout follows the page links of a pair
    coinc_phase(100, 2, 1'b0, 31);
    for (int round = 0; round < 3; round++) begin
      t = edge_count + 20;
      scene.add_pulse(0, t, 1200);
      scene.add_pulse(1, t + 2, 1200);
      for (int j = 0; j < 3; j++) scene.add_pulse(2 + (3 * round + j) % 6, t + 200 + 110 * j + 5 * round, 1200);
      wait_quiet();
      expect_accept(0, t, 1, 2);
      for (int j = 0; j < 3; j++) expect_accept(2 + (3 * round + j) % 6, t + 200 + 110 * j + 5 * round, 0, 1);
    end

    // pileup inside a long window
    begin_settings();
    port.write(12'h004, 32'hFC);
    port.wait_cycles(20);
    s = plain_setup();
    s.rise = 8;
    s.flat = 0;
    port.write_channel(0, s);
    port.write_channel(1, s);
    port.set_trace(1, 0);
    port.set_coinc(200, 1, 1'b0);
    port.wait_cycles(20);
    port.write(12'h004, 32'hFF);
    end_settings();
    pileups_before[0] = model.pileups[0];
    t = edge_count + 20;
    scene.add_pulse(0, t, 1200, 1, 15.0);
    scene.add_pulse(0, t + 100, 1200, 1, 15.0);
    scene.add_pulse(1, t + 150, 1200, 1, 15.0);
    wait_quiet();
    begin
      model_event e;
      e = model.event_at(0, int'(t - model.edge_zero));
      if (is_null(e) || e.multiplicity != 2 || !e.pileup || e.pileup_dont_care) begin
        report_error("scenario: window case does not give multiplicity 2 with PILEUP on ch0");
      end
      if (!is_null(model.event_at(0, int'(t + 100 - model.edge_zero)))
          || model.pileups[0] - pileups_before[0] != 1) begin
        report_error("scenario: window case captured the trigger inside the dead time");
      end
    end
  endtask

  // PAGE LINKS AND BACK-TO-BACK EVENTS
  task automatic test_link();
    scene.set_levels(1100, 350, 2);
    begin_settings();
    for (int c = 0; c < CHANNELS; c++) port.write_channel(c, plain_setup());
    port.set_trace(31, 0);
    port.set_coinc(0, 1, 1'b0);
    port.write(12'h004, 32'hFF);
    end_settings();

    // the link block answers ev_valid, starting from an idle stream with ev_ready low
    ready_mode = READY_FOLLOW;
    scene.add_pulse(5, edge_count + 10, 1500, 1, 20.0);
    wait_drained();
    change_trace(4, 3);
    for (int c = 0; c < CHANNELS; c++) scene.add_pulse(c, edge_count + 10 + 4 * c, 1500, 1, 20.0);
    wait_drained();

    // eight-page events with ev_ready held high, one alone and two back to back
    ready_mode = READY_HIGH;
    change_trace(31, 0);
    scene.add_pulse(0, edge_count + 10, 1500, 1, 20.0);
    wait_drained();
    scene.add_pulse(1, edge_count + 10, 1500, 1, 20.0);
    scene.add_pulse(2, edge_count + 15, 1500, 1, 20.0);
    scene.add_pulse(3, edge_count + 15, 1500, 1, 20.0);
    wait_drained();

    // short events back to back, and completions near the end of the stream
    change_trace(4, 3);
    for (int c = 0; c < CHANNELS; c++) scene.add_pulse(c, edge_count + 10, 1500, 1, 20.0);
    port.wait_cycles(250);
    for (int delta = -6; delta <= 6; delta++) begin
      scene.add_pulse(0, edge_count + 10, 1500, 1, 20.0);
      scene.add_pulse(1, edge_count + 10 + 20 + delta, 1500, 1, 20.0);
      scene.add_pulse(2, edge_count + 10 + 40 + 2 * delta, 1500, 1, 20.0);
      port.wait_cycles(160);
    end
    wait_drained();

    // a second completion swept across the last request of the first event
    for (int other = 4; other <= 6; other++) begin
      for (int offset = 17; offset <= 26; offset++) begin
        scene.add_pulse(0, edge_count + 10, 1500, 1, 20.0);
        scene.add_pulse(other, edge_count + 10 + offset, 1500, 1, 20.0);
        port.wait_cycles(160);
      end
    end
    wait_drained();

    ready_mode = READY_FOLLOW;
    change_trace(31, 0);
    scene.add_pulse(6, edge_count + 10, 1500, 1, 20.0);
    scene.add_pulse(7, edge_count + 12, 1500, 1, 20.0);
    wait_drained();
    if (back_to_back_checks == 0) report_error("scenario: no event waited behind another with ev_ready high");
    print_stream_figures(1'b0);
  endtask

  // PULSE PROCESSING AND PILEUP
  task automatic processing_round(int decim);
    begin_settings();
    for (int c = 0; c < CHANNELS; c++) begin
      channel_setup_t s;
      s.fast_len = (c + decim) % 4;
      s.fast_gap = (c * 5 + decim) % 8;
      s.thresh = 120 + 50 * (1 << s.fast_len);
      s.bl_shift = (c * 3 + decim) % 16;
      s.polarity = (c % 3 == 1);
      s.cfd_delay = (c + 3 * decim) % 8;
      s.cfd_frac = (c + decim) % 4;
      s.decim = decim;
      case (c)
        0: begin s.rise = 8;  s.flat = 4;  s.decay = 16'h4000; end
        1: begin s.rise = 4;  s.flat = 0;  s.decay = 16'h4321; end
        2: begin s.rise = 12; s.flat = 4;  s.decay = 16'h3C00; end
        3: begin s.rise = 1;  s.flat = 15; s.decay = 16'h5000; end
        4: begin s.rise = 16; s.flat = 0;  s.decay = 16'h2000; end
        5: begin s.rise = 6;  s.flat = 7;  s.decay = 16'hFFFF; end
        6: begin s.rise = 0;  s.flat = 2;  s.decay = 16'h4000; end
        default: begin s.rise = 10; s.flat = 6; s.decay = 16'h0001; end
      endcase
      port.write_channel(c, s);
    end
    port.write(12'h004, 32'hFF);
    end_settings();
    // every trigger phase within a decimation block on every channel
    for (int k = 0; k < 4; k++) begin
      longint at;
      at = phase_edge(edge_count + 10, 0);
      for (int c = 0; c < CHANNELS; c++) begin
        scene.add_pulse(c, at + 4 * random_range(0, 10) + (k + c) % 4, pulse_sign(c) * random_range(600, 3500),
                        random_range(1, 1 << ((c + decim) % 4)), real'(random_range(6, 60)));
      end
      port.wait_cycles(260);
    end
    begin_settings();
    port.write(12'h004, 32'h00);
    port.wait_cycles(30);
  endtask

  task automatic test_pileup();
    channel_setup_t s;
    longint t;
    int busy;

    scene.set_levels(1000, 300, 2);
    scene.base_level[1] = 15000;
    scene.base_level[4] = 14800;
    scene.base_level[7] = 15500;
    wait_quiet();
    port.set_trace(4, 4);
    port.set_coinc(0, 1, 1'b0);
    ready_mode = READY_RANDOM;
    processing_round(0);
    processing_round(1);
    processing_round(2);
    processing_round(3);

    // pileup flags
    scene.set_levels(1000, 300, 2);
    begin_settings();
    s = plain_setup();
    s.decim = 2;
    s.rise = 12;
    s.flat = 4;
    for (int c = 0; c < CHANNELS; c++) port.write_channel(c, s);
    s.decim = 1;
    s.rise = 16;
    s.flat = 0;
    port.write_channel(4, s);
    port.write_channel(7, s);
    s.polarity = 1'b1;
    port.write_channel(5, s);
    scene.base_level[5] = 15000;
    port.write(12'h004, 32'hFF);
    end_settings();

    // ch0: a trigger in the dead time, then one just after it inside the energy window
    for (int c = 0; c < CHANNELS; c++) begin
      hits_before[c] = model.hits[c];
      pileups_before[c] = model.pileups[c];
    end
    t = edge_count + 20;
    busy = model.busy_samples(0, int'(t - model.edge_zero));
    scene.add_pulse(0, t, 1500, 1, 15.0);
    scene.add_pulse(0, t + busy - 20, 1500, 1, 15.0);
    scene.add_pulse(0, t + busy + 10, 1500, 1, 15.0);

    // ch1 and ch2: the last busy sample and the first free one
    scene.add_pulse(1, t + 3, 1500, 1, 15.0);
    scene.add_pulse(1, t + 3 + model.busy_samples(1, int'(t + 3 - model.edge_zero)), 1500, 1, 15.0);
    scene.add_pulse(2, t + 5, 1500, 1, 15.0);
    scene.add_pulse(2, t + 6 + model.busy_samples(2, int'(t + 5 - model.edge_zero)), 1500, 1, 15.0);

    // ch3: a trigger while the trace is captured
    scene.add_pulse(3, t + 7, 1500, 1, 15.0);
    scene.add_pulse(3, t + 7 + 12, 1500, 1, 15.0);

    // ch4, ch5 and ch7: PILEUP_BEFORE just inside and just outside (K + 1) * D
    busy = model.busy_samples(4, int'(t + 2 - model.edge_zero));
    scene.add_pulse(4, t + 2, 1500, 1, 15.0);
    scene.add_pulse(4, t + 2 + busy - 14, 1500, 1, 15.0);
    scene.add_pulse(4, t + 2 + busy - 14 + 33, 1500, 1, 15.0);
    busy = model.busy_samples(7, int'(t + 6 - model.edge_zero));
    scene.add_pulse(7, t + 6, 1500, 1, 15.0);
    scene.add_pulse(7, t + 6 + busy - 14, 1500, 1, 15.0);
    scene.add_pulse(7, t + 6 + busy - 14 + 35, 1500, 1, 15.0);
    busy = model.busy_samples(5, int'(t + 4 - model.edge_zero));
    scene.add_pulse(5, t + 4, -1500, 1, 15.0);
    scene.add_pulse(5, t + 4 + busy - 14, -1500, 1, 15.0);
    scene.add_pulse(5, t + 4 + busy - 14 + 36, -1500, 1, 15.0);
    scene.add_pulse(6, t + 1, 1500, 1, 15.0);
    scene.add_pulse(6, t + 1 + 60, 1500, 1, 15.0);
    scene.add_pulse(6, t + 1 + 60 + 45, 1500, 1, 15.0);
    wait_quiet();
    check_pileup_scenario(t);

    // the last busy sample and the first free one on every channel, with the dead time set by
    // the energy filter at every trigger phase, by the trace and by the window
    busy_boundaries(2, 12, 4, 4, 4, 0);
    busy_boundaries(1, 16, 0, 4, 4, 0);
    busy_boundaries(0, 4, 0, 10, 0, 0);
    busy_boundaries(0, 4, 0, 4, 4, 90);

    // a second trigger inside the CFD search of the first, before and after its crossing
    begin_settings();
    port.write(12'h004, 32'h00);
    port.wait_cycles(20);
    for (int c = 0; c < CHANNELS; c++) begin
      s = plain_setup();
      s.fast_len = 0;
      s.fast_gap = 0;
      s.thresh = 300;
      s.cfd_delay = 7 - c % 4;
      s.cfd_frac = c % 2;
      port.write_channel(c, s);
    end
    port.set_trace(4, 4);
    port.set_coinc(0, 1, 1'b0);
    port.wait_cycles(20);
    port.write(12'h004, 32'hFF);
    end_settings();
    for (int round = 0; round < 3; round++) begin
      t = edge_count + 20;
      for (int c = 0; c < CHANNELS; c++) begin
        scene.add_pulse(c, t + 2 * c, 1500, 1, 2.0);
        scene.add_pulse(c, t + 2 * c + 2 + c % 4 + 4 * round, 1200, 1, 2.0);
      end
      wait_quiet();
    end

    // threshold above 0x7FFF, slow rises without a CFD crossing, negative energy
    begin_settings();
    port.write(12'h004, 32'h00);
    port.wait_cycles(20);
    s = plain_setup();
    s.fast_len = 3;
    s.fast_gap = 2;
    s.thresh = 16'h9000;
    port.write_channel(0, s);
    s = plain_setup();
    s.fast_len = 0;
    s.fast_gap = 3;
    s.thresh = 300;
    port.write_channel(1, s);
    s = plain_setup();
    s.rise = 16;
    s.flat = 0;
    port.write_channel(2, s);
    s = plain_setup();
    s.fast_len = 0;
    s.fast_gap = 3;
    s.thresh = 300;
    for (int c = 3; c < CHANNELS; c++) port.write_channel(c, s);
    port.wait_cycles(20);
    port.write(12'h004, 32'hFF);
    end_settings();
    wait_drained();
    hits_before[0] = model.hit_samples[0].size();
    for (int k = 0; k < 3; k++) begin
      t = edge_count + 20;
      scene.add_pulse(0, t, 6000, 1, 40.0);
      scene.add_pulse(0, t + 150, 4000, 1, 40.0);
      scene.add_pulse(1, t, 1200, 12, 40.0);
      scene.add_pulse(1, t + 150, 900 + 100 * k, 9, 30.0);
      scene.add_pulse(2, t, 6000, 1, 50.0);
      scene.add_pulse(2, t + 80 + 2 * k, 250, 1, 30.0);
      for (int c = 3; c < CHANNELS; c++) scene.add_pulse(c, t + c + k, 1000 + 100 * c, 10 + c % 3, 40.0);
      port.wait_cycles(300);
    end
    wait_drained();
    if (model.hit_samples[0].size() - hits_before[0] != 3) report_error("scenario: ch0 triggers above 0x7FFF");
    if (seen_cfd_invalid == 0 || seen_negative_energy == 0 || seen_pileup == 0 || seen_pileup_before == 0) begin
      report_error("scenario: no event with CFD_VALID clear, negative energy, PILEUP or PILEUP_BEFORE");
    end

    // CFD crossings at the end of the search, at every trigger phase. The short trace, the
    // shortest energy and a zero window are ready first, so the header must wait for the CFD.
    begin_settings();
    port.write(12'h004, 32'h00);
    port.wait_cycles(20);
    scene.set_levels(1000, 300, 0);
    s = plain_setup();
    s.fast_len = 0;
    s.fast_gap = 0;
    s.thresh = 40;
    s.cfd_delay = 7;
    s.cfd_frac = 0;
    s.rise = 1;
    s.flat = 0;
    for (int c = 0; c < CHANNELS; c++) port.write_channel(c, s);
    port.set_trace(1, 23);
    port.set_coinc(0, 1, 1'b0);
    port.wait_cycles(20);
    port.write(12'h004, 32'hFF);
    end_settings(1'b0);
    for (int phase = 0; phase < 8; phase++) begin
      t = phase_edge(edge_count + 10, phase);
      for (int c = 0; c < CHANNELS; c++) begin
        scene.add_pulse(c, t, 480, 8, 30.0);
        scene.add_pulse(c, t + 8, 1050, 7, 30.0);
      end
      port.wait_cycles(250);
      for (int c = 0; c < CHANNELS; c++) begin
        model_event e;
        e = model.event_at(c, int'(t - model.edge_zero));
        if (is_null(e) || !e.finalized || !e.cfd_valid || e.cfd_time < 256 * 13) begin
          report_error($sformatf("scenario: ch%0d has no CFD crossing late in the search", c));
        end
      end
    end
  endtask

  task automatic busy_boundaries(int decim, int rise, int flat, int trace_len, int pre_trig, int window);
    channel_setup_t s;
    begin_settings();
    port.write(12'h004, 32'h00);
    port.wait_cycles(20);
    s = plain_setup();
    s.decim = decim;
    s.rise = rise;
    s.flat = flat;
    for (int c = 0; c < CHANNELS; c++) port.write_channel(c, s);
    port.set_trace(trace_len, pre_trig);
    port.set_coinc(window, 1, 1'b0);
    port.wait_cycles(20);
    port.write(12'h004, 32'hFF);
    end_settings();
    for (int round = 0; round < 2; round++) begin
      longint at;
      at = phase_edge(edge_count + 10, 0);
      for (int c = 0; c < CHANNELS; c++) begin
        longint first;
        int busy;
        first = at + 3 * c + round;
        busy = model.busy_samples(c, int'(first - model.edge_zero));
        hits_before[c] = model.hits[c];
        pileups_before[c] = model.pileups[c];
        scene.add_pulse(c, first, 1500, 1, 12.0);
        scene.add_pulse(c, first + busy + (c + round) % 2, 1500, 1, 12.0);
      end
      wait_quiet();
      for (int c = 0; c < CHANNELS; c++) begin
        if (model.hits[c] - hits_before[c] != 1 + (c + round) % 2) begin
          report_error($sformatf("scenario: ch%0d dead-time boundary not met", c));
        end
      end
    end
  endtask

  task automatic check_pileup_scenario(longint t);
    model_event e;
    int busy;
    busy = model.busy_samples(0, int'(t - model.edge_zero));
    e = model.event_at(0, int'(t + busy + 10 - model.edge_zero));
    if (is_null(e) || !e.pileup_before) report_error("scenario: ch0 third pulse has no PILEUP_BEFORE");
    if (!is_null(model.event_at(0, int'(t + busy - 20 - model.edge_zero)))) begin
      report_error("scenario: ch0 second pulse captured");
    end
    if (model.pileups[1] - pileups_before[1] != 1 || model.hits[1] - hits_before[1] != 1) begin
      report_error("scenario: ch1 trigger on the last busy sample not a pileup");
    end
    if (model.pileups[2] - pileups_before[2] != 0 || model.hits[2] - hits_before[2] != 2) begin
      report_error("scenario: ch2 trigger after the dead time not captured");
    end
    e = model.event_at(3, int'(t + 7 - model.edge_zero));
    if (is_null(e) || !e.pileup || e.pileup_dont_care) report_error("scenario: ch3 has no judged PILEUP");
    for (int c = 4; c <= 7; c++) begin
      if (model.hits[c] - hits_before[c] != 2) report_error($sformatf("scenario: ch%0d capture count", c));
    end
    busy = model.busy_samples(4, int'(t + 2 - model.edge_zero));
    e = model.event_at(4, int'(t + 2 + busy - 14 + 33 - model.edge_zero));
    if (is_null(e) || !e.pileup_before || e.pileup_before_dont_care) begin
      report_error("scenario: ch4 has no judged PILEUP_BEFORE");
    end
  endtask

  // SAMPLE-DOMAIN RESET
  task automatic restore_traffic_setup();
    begin_settings();
    for (int c = 0; c < CHANNELS; c++) port.write_channel(c, plain_setup());
    port.set_trace(6, 5);
    port.set_coinc(4, 1, 1'b0);
    port.write(12'h004, 32'hFF);
    end_settings();
  endtask

  task automatic traffic_burst(int rounds, int spacing);
    for (int r = 0; r < rounds; r++) begin
      for (int c = 0; c < CHANNELS; c++) scene.add_pulse(c, edge_count + 10 + random_range(0, 30), 1500, 1, 20.0);
      port.wait_cycles(spacing);
    end
  endtask

  task automatic reset_sample_pulse(real width);
    rst_sample_n = 1'b0;
    #(width);
    rst_sample_n = 1'b1;
  endtask

  // Where a sample reset pulse falls against an access whose setup phase starts at
  // `setup_ns`. A reset that ends before the bridge raises its request may count as before
  // the access.
  typedef enum int {RESET_NOT_BEFORE, RESET_MAYBE_BEFORE, RESET_BEFORE} reset_timing_e;

  function automatic reset_timing_e reset_timing(real pulse_start, real pulse_end, real setup_ns, real done_ns);
    if (pulse_end < setup_ns - 1.0) return RESET_BEFORE;
    if (pulse_start <= done_ns && pulse_end < setup_ns + 41.0) return RESET_MAYBE_BEFORE;
    return RESET_NOT_BEFORE;
  endfunction

  // One APB access with a short rst_sample_n pulse at `offset` ns from the setup phase.
  task automatic swept_access(bit write, real offset, real width, bit [31:0] old_value, bit [31:0] new_value);
    bit [11:0] address;
    bit [31:0] data;
    bit [31:0] reset_value;
    bit error;
    bit aborted;
    bit taken_after;
    real setup_ns;
    real pulse_start;
    real pulse_end;
    real done_ns;
    reset_timing_e timing;

    address = 12'h100 + 32 * 2;
    reset_value = 32'h0000_0100;
    port.write(address, old_value);

    @(posedge pclk);
    setup_ns = $realtime + 41.0;
    pulse_start = setup_ns + offset;
    pulse_end = pulse_start + width;
    fork
      begin
        #(41.0 + offset);
        reset_sample_pulse(width);
      end
    join_none
    @(posedge pclk);
    #1;
    port.transfer(write, address, new_value, data, error, aborted, 1'b0);
    done_ns = $realtime;
    if ($realtime < pulse_end + 1.0) #(pulse_end + 1.0 - $realtime);
    port.wait_cycles(12);
    timing = reset_timing(pulse_start, pulse_end, setup_ns, done_ns);

    // response
    if (error && data != 0) report_error($sformatf("offset %0.1f: prdata %h with pslverr", offset, data));
    if (!error) begin
      bit [31:0] expected;
      bit [31:0] alternate;
      expected = old_value;
      alternate = old_value;
      if (timing == RESET_BEFORE) begin
        expected = reset_value;
        alternate = reset_value;
      end else if (timing == RESET_MAYBE_BEFORE) begin
        alternate = reset_value;
      end
      if (data != expected && data != alternate) begin
        report_error($sformatf("offset %0.1f width %0.1f: %s returned %h, expected %h%s", offset, width,
                               write ? "write" : "read", data, expected,
                               (alternate != expected) ? $sformatf(" or %h", alternate) : ""));
      end
    end

    // A write that returns the reset contents was taken after the reset, and one that returns
    // the old value was taken before it. Either is taken once, so the register must match.
    taken_after = !error && (timing == RESET_BEFORE || (timing == RESET_MAYBE_BEFORE && data == reset_value));
    if (timing == RESET_BEFORE && error) begin
      report_error($sformatf("offset %0.1f: access after the reset ended with pslverr", offset));
    end
    if (pulse_start > done_ns && error) begin
      report_error($sformatf("offset %0.1f: access before the reset ended with pslverr", offset));
    end

    // register afterwards
    port.read(address, data, error);
    if (error) report_error($sformatf("offset %0.1f: next access ended with pslverr", offset));
    if (write) begin
      bit ok;
      ok = (data == (taken_after ? new_value : reset_value));
      if (!ok) report_error($sformatf("offset %0.1f width %0.1f: register holds %h after the write of %h",
                                      offset, width, data, new_value));
    end else if (data != reset_value) begin
      report_error($sformatf("offset %0.1f: register holds %h after the reset", offset, data));
    end
    model.write_register(address, data);

    // the next two accesses run normally
    port.write(address, new_value ^ 32'h0000_5A5A);
    port.check(address);
    pclk_stretch_ns = 3.1;
  endtask

  task automatic test_rst_sample();
    int free_pages;
    int waiting;
    bit busy;

    // reset in mid-traffic
    scene.set_levels(1000, 400, 2);
    restore_traffic_setup();
    ready_mode = READY_RANDOM;
    traffic_burst(4, 60);
    ready_mode = READY_LOW;
    traffic_burst(2, 60);
    ready_mode = READY_RANDOM;
    port.wait_cycles(37);
    @(posedge clk_sample);
    #4.7;
    rst_sample_n = 1'b0;
    port.wait_cycles(3);
    #3.3;
    rst_sample_n = 1'b1;
    scene.noise_on = 1'b0;
    scene.clear_pulses();
    port.wait_cycles(30);
    port.check_all_registers();
    port.read_status(free_pages, waiting, busy);
    if (free_pages != IDLE_FREE_PAGES || waiting != 0 || busy) begin
      report_error($sformatf("STATUS after reset: %0d free, %0d waiting, busy %0d", free_pages, waiting, busy));
    end
    restore_traffic_setup();
    traffic_burst(3, 90);
    wait_drained();

    // the same with an event on the port, stalled
    ready_mode = READY_LOW;
    traffic_burst(1, 120);
    @(posedge clk_sample);
    #6.1;
    reset_sample_pulse(9.0);
    scene.noise_on = 1'b0;
    ready_mode = READY_RANDOM;
    port.wait_cycles(30);
    port.check_all_registers();
    restore_traffic_setup();
    traffic_burst(2, 90);
    wait_drained();

    // resets while every channel processes an event, at several points of its energy and capture
    for (int k = 0; k < 4; k++) begin
      longint at;
      restore_traffic_setup();
      at = edge_count + 10;
      for (int c = 0; c < CHANNELS; c++) scene.add_pulse(c, at + c, 1500, 1, 20.0);
      port.wait_cycles(10 + 9 * k);
      @(posedge clk_sample);
      #5.3;
      reset_sample_pulse(7.0);
      scene.noise_on = 1'b0;
      scene.clear_pulses();
      port.wait_cycles(30);
      restore_traffic_setup();
      traffic_burst(1, 120);
      wait_drained();
    end

    // short pulses across a write and a read
    begin_settings();
    port.write(12'h004, 32'h00);
    end_settings(1'b0);
    for (int i = 0; i < 22; i++) begin
      real offset;
      real width;
      offset = -35.0 + 9.7 * i;
      width = (i % 3 == 0) ? 4.1 : ((i % 3 == 1) ? 15.3 : 31.0);
      swept_access(1'b1, offset, width, 32'h0000_3A00 + i, 32'h0000_C500 + 7 * i);
      swept_access(1'b0, offset + 4.3, width, 32'h0000_9100 + 3 * i, 0);
    end

    // An access whose setup phase is the first APB cycle after the reset ends must run
    // normally. One set up within the cycle in which the reset ends may also end with pslverr.
    for (int i = 0; i < 12; i++) begin
      bit [31:0] data;
      bit error;
      bit aborted;
      bit [31:0] value;
      bit [31:0] contents;
      bit [31:0] contents_alternate;
      bit expected_error;
      bit is_status;
      value = 32'h0000_0203 + i;
      @(posedge pclk);
      #(5.0 + 5.3 * (i / 2));
      reset_sample_pulse(20.0 + 13.0 * (i / 2));
      if (i % 2 == 0) begin
        @(posedge pclk);
        #1;
      end else begin
        #0.5;
      end
      model.expected_read(12'h00C, contents, contents_alternate, expected_error, is_status);
      port.transfer(1'b1, 12'h00C, value, data, error, aborted, 1'b0);
      if (aborted || (error && i % 2 == 0)) begin
        report_error($sformatf("access in the first cycle after rst_sample_n ended with pslverr (step %0d)",
                               i));
      end
      if (!aborted) model.check_write(12'h00C, contents, contents_alternate, data, error);
      if (!error && !aborted) model.write_register(12'h00C, value);
      port.check(12'h00C);
      port.check(12'h004);
      pclk_stretch_ns = 2.3;
    end

    // An access under a long reset ends with pslverr, and the reset ends while its pready is
    // high. The next access follows at once, so its setup phase is the first APB cycle after
    // the reset, and it must run normally.
    for (int i = 0; i < 6; i++) begin
      bit [31:0] data;
      bit error;
      bit aborted;
      bit [31:0] value;
      bit [31:0] contents;
      bit [31:0] contents_alternate;
      bit expected_error;
      bit is_status;
      value = 32'h0001_0500 + 32'h13 * i;
      rst_sample_n = 1'b0;
      port.wait_cycles(20);
      fork
        begin
          @(posedge pready);
          #(3.0 + 6.5 * i);
          rst_sample_n = 1'b1;
        end
      join_none
      port.transfer(1'b1, 12'h00C, 32'h0000_0A0A, data, error, aborted);
      if (!error || aborted || rst_sample_n !== 1'b1) begin
        report_error($sformatf("access under rst_sample_n: pslverr %0d, reset ended %0d (step %0d)", error,
                               rst_sample_n, i));
      end
      if (error && data != 0) report_error($sformatf("prdata %h with pslverr under the reset (step %0d)", data, i));
      if (i % 2 == 0) begin
        model.expected_read(12'h00C, contents, contents_alternate, expected_error, is_status);
        port.transfer(1'b1, 12'h00C, value, data, error, aborted, 1'b0);
        if (error || aborted) begin
          report_error($sformatf("write in the first cycle after rst_sample_n ended with pslverr (step %0d)", i));
        end else begin
          model.check_write(12'h00C, contents, contents_alternate, data, error);
          model.write_register(12'h00C, value);
        end
      end else begin
        port.transfer(1'b0, 12'h00C, 0, data, error, aborted, 1'b0);
        model.check_read(12'h00C, data, error);
      end
      port.check(12'h00C);
      port.check(12'h008);
    end
    port.wait_cycles(30);
    restore_traffic_setup();
    traffic_burst(2, 90);
  endtask

  // SAMPLE RESET PHASE
  // The end of a rst_sample_n pulse is stepped across a write, from three pclk cycles before
  // its setup phase to three after its access phase starts. Offsets are taken from the pclk
  // edge that opens the setup phase.
  localparam real PHASE_FIRST_NS = -120.0;
  localparam real PHASE_GUARD_NS = 2.0;         // either outcome this close to a pclk edge
  localparam int  PHASE_CHANNEL = 1;
  localparam int  PHASE_REGIONS = 7;            // pclk cycles of the window
  localparam int  PHASE_BINS = 13;              // parts of a clk_sample period
  int  phase_before;
  int  phase_after;
  int  phase_errors;
  real phase_latency_max;
  bit  phase_seen [PHASE_REGIONS][PHASE_BINS];
  real sample_edge_ns;

  always @(posedge clk_sample) sample_edge_ns = $realtime;

  task automatic phase_step(bit [11:0] address, bit [31:0] written, real offset, real width);
    bit [31:0] old_contents;
    bit [31:0] cleared;
    bit [31:0] expected;
    bit [31:0] alternate;
    bit [31:0] data;
    bit expected_error;
    bit is_status;
    bit error;
    bit aborted;
    bit taken_before;
    bit taken_after;
    real planned_ns;
    real open_ns;
    real close_ns;
    real done_ns;
    real latency;
    int lead;
    string where;

    model.expected_read(address, old_contents, alternate, expected_error, is_status);

    // The stretch moves the sample-clock phase of the request by 3.1 ns at each step.
    pclk_stretch_ns = 3.1;

    // pulse placed from a pclk edge after the stretch
    @(negedge pclk);
    @(posedge pclk);
    lead = 1;
    while (40.0 * lead + offset - width < 2.0) lead++;
    planned_ns = $realtime + 40.0 * lead;
    fork
      begin
        #(planned_ns + offset - width - $realtime);
        reset_sample_pulse(width);
      end
    join_none
    repeat (lead) @(posedge pclk);
    open_ns = $realtime;
    close_ns = open_ns + 40.0;
    if (open_ns > planned_ns + 0.01 || open_ns < planned_ns - 0.01) begin
      report_error($sformatf("scenario: setup edge at %0.2f ns, planned for %0.2f ns", open_ns, planned_ns));
    end

    // window cycle of the reset's end, against the clk_sample phase of the request's edge
    begin
      real phase;
      int region;
      int bin;
      phase = close_ns - sample_edge_ns;
      phase = phase - period_ns * $floor(phase / period_ns);
      region = int'($floor((offset - PHASE_FIRST_NS) / 40.0));
      bin = int'($floor(phase / period_ns * PHASE_BINS));
      if (region >= 0 && region < PHASE_REGIONS && bin >= 0 && bin < PHASE_BINS) phase_seen[region][bin] = 1'b1;
    end
    #1;
    port.transfer(1'b1, address, written, data, error, aborted, 1'b0);
    done_ns = $realtime - 1.0;

    // wait until the model has seen the reset
    if ($realtime < planned_ns + offset + 0.5) #(planned_ns + offset + 0.5 - $realtime);
    port.wait_cycles(1);
    model.expected_read(address, cleared, alternate, expected_error, is_status);
    where = $sformatf("write of %h to %h, %0.1f ns reset from %0.1f to %0.1f ns", written, address, width,
                      sample_reset_start_ns - open_ns, sample_reset_end_ns - open_ns);
    if (old_contents == cleared || old_contents == written || cleared == written) begin
      report_error($sformatf("scenario: %s, contents %h before the reset and %h after it", where, old_contents,
                             cleared));
    end

    // response
    taken_before = !aborted && !error && data == old_contents;
    taken_after = !aborted && !error && data == cleared;
    if (aborted) begin
      report_error($sformatf("%s: access cut by presetn", where));
    end else if (error) begin
      phase_errors++;
      if (data != 0) report_error($sformatf("%s: prdata %h with pslverr", where, data));
      if (sample_reset_end_ns < open_ns - PHASE_GUARD_NS) begin
        report_error($sformatf("%s: pslverr, though the reset ended before the setup phase", where));
      end
    end else if (data == written) begin
      report_error($sformatf("%s: returned the value written, so the write was taken twice", where));
    end else if (!taken_before && !taken_after) begin
      report_error($sformatf("%s: returned %h, expected %h from before the reset or %h from after it", where,
                             data, old_contents, cleared));
    end
    if (taken_before) begin
      phase_before++;
      if (sample_reset_start_ns < close_ns + PHASE_GUARD_NS) begin
        report_error($sformatf("%s: returned the contents from before a reset that began ahead of the request",
                               where));
      end
    end
    if (taken_after) begin
      phase_after++;
      if (sample_reset_end_ns > close_ns + PHASE_GUARD_NS) begin
        report_error($sformatf("%s: completed normally after the reset, which ended after the setup phase", where));
      end
    end
    latency = (done_ns - sample_reset_end_ns) / 40.0;
    if (latency > phase_latency_max) phase_latency_max = latency;
    if (latency > 16.001) begin
      report_error($sformatf("%s: answer %0.2f pclk cycles after the reset ended", where, latency));
    end

    // register afterwards, read by the first access after the reset
    if (taken_after) model.write_register(address, written);
    model.expected_read(address, expected, alternate, expected_error, is_status);
    port.read(address, data, error);
    if (error || (data != expected && data != alternate)) begin
      report_error($sformatf("%s: register read %h afterwards with pslverr %0d, expected %h", where, data, error,
                             expected));
    end
  endtask

  // The register write or CTRL write that opens each step is also the second access after the
  // step before.
  task automatic phase_sweep(bit counter, real width, real step_ns, int steps);
    bit [11:0] address;
    string name;
    if (counter) name = "HITS";
    else name = "THRESH";
    phase_before = 0;
    phase_after = 0;
    phase_errors = 0;
    phase_latency_max = -100.0;
    foreach (phase_seen[r, b]) phase_seen[r][b] = 1'b0;
    address = counter ? 12'(12'h114 + 32 * PHASE_CHANNEL) : 12'h180;
    for (int k = 0; k < steps; k++) begin
      real offset;
      offset = PHASE_FIRST_NS + step_ns * k;
      if (counter) begin
        // one hit, so the counter holds 1 before the reset
        port.write(12'h004, 32'(1 << PHASE_CHANNEL));
        port.wait_cycles(SETTLE_SAMPLES + 10);
        scene.add_pulse(PHASE_CHANNEL, edge_count + 3, 1500, 1, 4.0);
        port.wait_cycles(12);
        phase_step(address, 32'hFFFF_0000 | k, offset, width);
      end else begin
        port.write(address, 32'(32'h3000 + k));
        phase_step(address, 32'(32'hC000 + k), offset, width);
      end
    end
    port.check(12'h004);
    begin
      int covered;
      covered = 0;
      foreach (phase_seen[r, b]) covered += phase_seen[r][b];
      $display("rst_phase %s, %0.1f ns pulses: %0d of %0d window cycles and request phases covered", name, width,
               covered, PHASE_REGIONS * PHASE_BINS);
      if (covered < PHASE_REGIONS * PHASE_BINS) report_error("scenario: the sweep missed some request phases");
    end
    $display("rst_phase %s, %0.1f ns pulses: %0d steps, %0d taken before the reset, %0d after it, %0d with pslverr",
             name, width, steps, phase_before, phase_after, phase_errors);
    $display("rst_phase %s, %0.1f ns pulses: answer at most %0.2f pclk cycles after the reset ended", name, width,
             phase_latency_max);
  endtask

  // SAMPLE RESET END BEFORE THE SETUP PHASE
  // The end of a rst_sample_n pulse is stepped across the pclk cycle before the edge that opens
  // the setup phase of a write, so that the write is set up at or after the end at every phase.
  localparam real SETUP_STEP_NS = 0.25;
  localparam int  SETUP_ENDS = 160;             // steps over one pclk cycle
  localparam int  SETUP_PHASES = 2;             // clk_sample phases of each end
  localparam int  SETUP_REGIONS = 8;
  localparam bit [11:0] SETUP_ADDRESS = 12'h170;  // DECAY of channel 3

  // A synchronizer flop may resolve a release that comes less than RESOLUTION_NS before a pclk
  // edge one edge late, which RTL simulation never does. A step whose reset ends in that window
  // is therefore run again with the port released just after the edge, and both runs are judged
  // against the nominal end.
  localparam real RESOLUTION_NS = 0.5;
  localparam real LATE_RELEASE_NS = 0.05;

  int  setup_pslverr;
  int  setup_late;
  int  setup_cycles_max;
  bit  setup_seen [SETUP_REGIONS][PHASE_BINS];
  bit  setup_late_seen [4];                     // quarters of a clk_sample period

  task automatic setup_step(real ahead, real width, bit late, real stretch, bit [31:0] written);
    bit [31:0] old_contents;
    bit [31:0] cleared;
    bit [31:0] alternate;
    bit [31:0] data;
    bit expected_error;
    bit is_status;
    bit error;
    bit aborted;
    real planned_ns;
    real start_ns;
    real release_ns;
    real setup_ns;
    int lead;
    int cycles;
    string where;

    model.expected_read(SETUP_ADDRESS, old_contents, alternate, expected_error, is_status);

    // pulse placed from a pclk edge after the stretch, at least two idle cycles later
    pclk_stretch_ns = stretch;
    @(negedge pclk);
    @(posedge pclk);
    lead = 1;
    while (40.0 * lead - ahead - width < 82.0) lead++;
    planned_ns = $realtime + 40.0 * lead;
    start_ns = planned_ns - ahead - width;
    release_ns = late ? planned_ns + LATE_RELEASE_NS : planned_ns - ahead;
    fork
      begin
        #(start_ns - $realtime);
        rst_sample_n = 1'b0;
        #(release_ns - $realtime);
        rst_sample_n = 1'b1;
      end
    join_none
    repeat (lead) @(posedge pclk);
    setup_ns = $realtime;
    if (setup_ns > planned_ns + 0.01 || setup_ns < planned_ns - 0.01) begin
      report_error($sformatf("scenario: setup edge at %0.2f ns, planned for %0.2f ns", setup_ns, planned_ns));
    end

    // reset end and clk_sample phase of the setup edge
    begin
      real phase;
      int region;
      int bin;
      phase = setup_ns - sample_edge_ns;
      phase = (phase - period_ns * $floor(phase / period_ns)) / period_ns;
      region = int'($floor(ahead * SETUP_REGIONS / 40.0));
      bin = int'($floor(phase * PHASE_BINS));
      if (region >= 0 && region < SETUP_REGIONS && bin >= 0 && bin < PHASE_BINS) setup_seen[region][bin] = 1'b1;
      bin = int'($floor(phase * 4.0));
      if (late && bin >= 0 && bin < 4) setup_late_seen[bin] = 1'b1;
    end
    #1;
    port.transfer(1'b1, SETUP_ADDRESS, written, data, error, aborted, 1'b0);
    cycles = int'(($realtime - 1.0 - setup_ns) / 40.0);
    if (cycles > setup_cycles_max) setup_cycles_max = cycles;
    if (sample_reset_end_ns > release_ns + 0.01 || sample_reset_end_ns < release_ns - 0.01) begin
      report_error($sformatf("scenario: reset ended at %0.2f ns, planned for %0.2f ns", sample_reset_end_ns,
                             release_ns));
    end

    // response, against the reset contents
    model.expected_read(SETUP_ADDRESS, cleared, alternate, expected_error, is_status);
    where = $sformatf("write of %h to %h, reset ending %0.2f ns before the setup edge%s", written, SETUP_ADDRESS,
                      ahead, late ? ", resolved late" : "");
    if (cleared != register_reset(REG_DECAY)) begin
      report_error($sformatf("scenario: %s, the model holds %h after the reset", where, cleared));
    end
    if (aborted) begin
      report_error($sformatf("%s: access cut by presetn", where));
    end else if (error) begin
      setup_pslverr++;
      report_error($sformatf("%s: pslverr with prdata %h", where, data));
    end else if (data == written) begin
      report_error($sformatf("%s: returned the value written, so the write was taken twice", where));
    end else if (data != cleared && data != alternate) begin
      report_error($sformatf("%s: returned %h, expected the reset contents %h%s", where, data, cleared,
                             (data == old_contents) ? ", not those from before the reset" : ""));
    end

    // read-back, which must hold the value written
    port.read(SETUP_ADDRESS, data, error);
    if (error || data != written) begin
      report_error($sformatf("%s: register read %h afterwards with pslverr %0d", where, data, error));
    end
    model.write_register(SETUP_ADDRESS, data);
  endtask

  task automatic setup_sweep(real width);
    int unsigned errors_before;
    int steps;
    int covered;
    int late_covered;
    errors_before = error_count;
    steps = 0;
    setup_pslverr = 0;
    setup_late = 0;
    setup_cycles_max = 0;
    foreach (setup_seen[r, b]) setup_seen[r][b] = 1'b0;
    foreach (setup_late_seen[q]) setup_late_seen[q] = 1'b0;
    port.write(SETUP_ADDRESS, 32'h0000_2D00);
    for (int i = 0; i < SETUP_ENDS; i++) begin
      real ahead;
      ahead = SETUP_STEP_NS * i;
      for (int p = 0; p < SETUP_PHASES; p++) begin
        bit [31:0] written;
        written = 32'(32'h8000 + SETUP_PHASES * i + p);
        setup_step(ahead, width, 1'b0, 3.1, written);
        steps++;

        // A late twin keeps the clk_sample phase of its step, because pclk drifts by only
        // 1 ps a cycle against three clk_sample periods.
        if (ahead <= RESOLUTION_NS) begin
          setup_step(ahead, width, 1'b1, 0.0, written ^ 32'h0000_4000);
          setup_late++;
        end
      end
    end

    // coverage and summary
    covered = 0;
    late_covered = 0;
    foreach (setup_seen[r, b]) covered += setup_seen[r][b];
    foreach (setup_late_seen[q]) late_covered += setup_late_seen[q];
    $display("rst_setup DECAY, %0.1f ns pulses: %0d of %0d reset ends and request phases covered, %0d of 4 late",
             width, covered, SETUP_REGIONS * PHASE_BINS, late_covered);
    if (covered < SETUP_REGIONS * PHASE_BINS || late_covered < 4) begin
      report_error("scenario: the reset-end sweep missed some request phases");
    end
    $display("rst_setup DECAY, %0.1f ns pulses: access at most %0d pclk cycles from its setup edge", width,
             setup_cycles_max);
    $display("rst_setup DECAY, %0.1f ns pulses: %0d steps and %0d late twins, %0d with pslverr, %0d errors", width,
             steps, setup_late, setup_pslverr, error_count - errors_before);
  endtask

  task automatic test_rst_phase();
    phase_sweep(1'b0, 4.1, 1.1, 256);
    phase_sweep(1'b0, 173.3, 1.1, 256);
    phase_sweep(1'b1, 4.1, 1.7, 166);
    phase_sweep(1'b1, 173.3, 1.7, 166);
    setup_sweep(4.1);
    setup_sweep(173.3);
  endtask

  // APB RESET
  task automatic test_rst_apb();
    bit [11:0] target;
    scene.set_levels(1000, 400, 2);
    restore_traffic_setup();
    ready_mode = READY_RANDOM;
    traffic_burst(3, 80);
    wait_drained();

    // presetn swept after a request
    target = 12'h100 + 32 * 5 + 12'h10;
    for (int i = 0; i < 28; i++) begin
      real delay;
      bit [31:0] old_value;
      bit [31:0] new_value;
      bit [31:0] data;
      bit error;
      bit aborted;
      delay = 2.9 * i;
      old_value = 32'h0000_1100 + i;
      new_value = 32'h0000_E000 + 5 * i;
      port.write(target, old_value);
      @(posedge pclk);
      fork
        begin
          #(41.0 + delay);
          presetn = 1'b0;
          #(47.0);
          presetn = 1'b1;
          #0.5;
          port.transfer(1'b0, target, 0, data, error, aborted, 1'b0);
          if (error || aborted) begin
            report_error($sformatf("delay %0.1f: access after presetn ended with pslverr", delay));
          end
          if (data != old_value && data != new_value) begin
            report_error($sformatf("delay %0.1f: target holds %h, neither %h nor %h",
                                   delay, data, old_value, new_value));
          end else begin
            model.write_register(target, data);
          end
        end
        begin
          bit [31:0] write_data;
          bit write_error;
          bit write_aborted;
          @(posedge pclk);
          #1;
          port.transfer(1'b1, target, new_value, write_data, write_error, write_aborted, 1'b0);
          if (!write_aborted) model.check_write(target, old_value, old_value, write_data, write_error);
        end
      join
      port.check(target - 12'h20);
      port.check(target + 12'h20);
      port.check(12'h004);
      port.check(12'h008);
      pclk_stretch_ns = 1.7;
    end
    port.check_all_registers();

    // presetn during a read
    for (int i = 0; i < 6; i++) begin
      bit [31:0] data;
      bit error;
      bit aborted;
      @(posedge pclk);
      fork
        begin
          #(41.0 + 7.0 * i);
          presetn = 1'b0;
          #(33.0);
          presetn = 1'b1;
        end
        begin
          @(posedge pclk);
          #1;
          port.transfer(1'b0, 12'h008, 0, data, error, aborted, 1'b0);
        end
      join
      port.check(12'h008);
      port.check(12'h00C);
    end

    // presetn in mid-traffic
    traffic_burst(2, 50);
    #3.3;
    presetn = 1'b0;
    #(97.0);
    presetn = 1'b1;
    traffic_burst(2, 70);
    #1.1;
    presetn = 1'b0;
    #(45.0);
    presetn = 1'b1;
    wait_drained();
    port.check_all_registers();
  endtask

  // REGISTERS
  task automatic test_regs();
    bit [11:0] unmapped [$];
    bit [31:0] data;
    bit error;

    // reset values
    check_settled_after_reset();
    port.check_all_registers();

    // fields of every read-write register
    for (int step = 0; step < 4; step++) begin
      bit [31:0] pattern;
      case (step)
        0: pattern = 32'hFFFF_FFFF;
        1: pattern = 32'h0000_0000;
        2: pattern = 32'hA5A5_A5A5;
        default: pattern = 32'h5A5A_5A5A;
      endcase
      port.write(12'h008, pattern ^ 32'h0000_0100);
      port.write(12'h00C, pattern);
      for (int c = 0; c < CHANNELS; c++) begin
        for (int r = 0; r < 5; r++) port.write(12'(12'h100 + 32 * c + 4 * r), pattern ^ (32'h0101_0101 * c));
      end
      port.wait_cycles(40);
      port.write(12'h004, pattern);
      port.check_all_registers();
      port.write(12'h004, 32'h0);
    end

    // back-to-back accesses: each setup phase follows the previous access phase at once
    for (int k = 0; k < 8; k++) begin
      bit [31:0] data;
      bit error;
      bit aborted;
      bit [31:0] contents;
      bit [31:0] contents_alternate;
      bit expected_error;
      bit is_status;
      model.expected_read(12'(12'h100 + 32 * k), contents, contents_alternate, expected_error, is_status);
      port.transfer(1'b1, 12'(12'h100 + 32 * k), 32'h0000_1200 + k, data, error, aborted, k == 0);
      if (error || aborted) begin
        report_error("back-to-back write ended with pslverr");
      end else begin
        model.check_write(12'(12'h100 + 32 * k), contents, contents_alternate, data, error);
        model.write_register(12'(12'h100 + 32 * k), 32'h0000_1200 + k);
      end
    end
    for (int k = 0; k < 8; k++) begin
      bit [31:0] data;
      bit error;
      bit aborted;
      port.transfer(1'b0, 12'(12'h100 + 32 * k), 0, data, error, aborted, k == 0);
      model.check_read(12'(12'h100 + 32 * k), data, error);
    end

    // read-only registers and byte address bits
    port.write(12'h000, 32'h1234_5678);
    begin
      bit aborted;
      port.transfer(1'b1, 12'h010, 32'hFFFF_FFFF, data, error, aborted);
      if (error || aborted || data != IDLE_FREE_PAGES) begin
        report_error($sformatf("write to idle STATUS: pslverr %0d, prdata %h", error, data));
      end
    end
    port.check(12'h000);
    port.check_status_idle();
    port.write(12'h00B, 32'h0000_0305);
    port.check(12'h008);
    port.check(12'h009);
    port.check(12'h13E);

    // unmapped addresses
    unmapped = '{12'h01C, 12'h020, 12'h040, 12'h0FC, 12'h200, 12'h204, 12'h208, 12'h30C, 12'h404, 12'h800,
                 12'h904, 12'hFFC, 12'hF1C};
    foreach (unmapped[i]) begin
      port.write(unmapped[i], 32'hFFFF_FFFF);
      port.read(unmapped[i], data, error);
      if (!error || data != 0) begin
        report_error($sformatf("read of unmapped %h: pslverr %0d, prdata %h", unmapped[i], error, data));
      end
    end
    port.check_all_registers();

    // counters: hits, pileups, accepts and rejects, then clear on write
    scene.set_levels(1000, 400, 2);
    begin_settings();
    for (int c = 0; c < CHANNELS; c++) port.write_channel(c, plain_setup());
    port.set_trace(0, 31);
    port.set_coinc(6, 2, 1'b0);
    port.write(12'h004, 32'hFF);
    end_settings();
    ready_mode = READY_RANDOM;
    for (int k = 0; k < 3; k++) begin
      longint t;
      t = edge_count + 10;
      for (int c = 0; c < CHANNELS; c++) scene.add_pulse(c, t + 9 * c + k, 1400, 1, 15.0);
      scene.add_pulse(2, t + 30, 1400, 1, 15.0);
      scene.add_pulse(5, t + 60, 1400, 1, 15.0);
      port.wait_cycles(150);
    end
    wait_drained();
    port.check_counters();
    port.write(12'h014, 32'h1);
    port.write(12'h018, 32'h0);
    for (int c = 0; c < CHANNELS; c += 3) begin
      port.write(12'(12'h114 + 32 * c), 32'hFFFF);
      port.write(12'(12'h118 + 32 * c), 32'h0);
    end
    port.check_counters();
    port.check_all_registers();

    // clamps and the smallest settings in use
    begin_settings();
    port.write(12'h004, 32'h00);
    port.wait_cycles(20);
    begin
      channel_setup_t s;
      s = plain_setup();
      s.fast_len = 3;
      s.fast_gap = 7;
      s.thresh = 700;
      s.decim = 3;
      s.rise = 0;
      s.flat = 9;
      s.bl_shift = 15;
      s.cfd_delay = 7;
      s.cfd_frac = 3;
      port.write_channel(1, s);
      s.fast_len = 0;
      s.fast_gap = 0;
      s.thresh = 150;
      s.decim = 0;
      s.rise = 1;
      s.flat = 0;
      s.bl_shift = 0;
      s.cfd_delay = 0;
      s.cfd_frac = 0;
      port.write_channel(2, s);
    end
    port.set_coinc(0, 1, 1'b0);
    port.wait_cycles(20);
    port.write(12'h004, 32'h06);
    end_settings();
    for (int k = 0; k < 2; k++) begin
      scene.add_pulse(1, edge_count + 10, 1500, 2, 25.0);
      scene.add_pulse(2, edge_count + 13, 900, 1, 10.0);
      port.wait_cycles(200);
    end

    // a TRACE write while a trigger is taken: the event has the old or the new setting, whole
    begin_settings();
    port.write(12'h004, 32'h00);
    port.wait_cycles(20);
    for (int c = 3; c < 7; c++) port.write_channel(c, plain_setup());
    port.set_trace(4, 2);
    port.wait_cycles(20);
    port.write(12'h004, 32'h78);
    end_settings();
    for (int k = 0; k < 96; k++) begin
      wait_quiet();
      pclk_stretch_ns = 3.7;
      for (int c = 3; c < 7; c++) scene.add_pulse(c, edge_count + 24 + 2 * c, 1500, 1, 15.0);
      port.wait_cycles(8 + k % 24);
      if (k % 2 == 0) port.race_trace(8, 9);
      else port.race_trace(4, 2);
    end
    wait_quiet();
    $display("trace writes near a trigger: %0d could take either setting, %0d took the one not yet in the model",
             model.trace_alternates, model.trace_alternates_taken);
    if (model.trace_alternates == 0) report_error("scenario: no trigger met a TRACE write");
  endtask

`ifdef PROTOCOL_COVERS
  // PROTOCOL COVERS
  // The covers read signals inside the design, which a netlist lacks and the sign-off bench
  // may not touch, so they are built only with PROTOCOL_COVERS defined, for RTL runs. A cover
  // that stays at zero fails the run that COVER_RUNS names for it.
  localparam int COVERS = 6;
  localparam string COVER_NAMES [COVERS] = '{"release_start", "complete_at_last", "reject_write_reuse",
                                            "walk_behind_free", "complete_into_idle", "alloc_with_free"};
  localparam string COVER_RUNS [COVERS] = '{"stall", "link", "coinc", "coinc", "link", "workload"};
  int          cover_count [COVERS];
  int          cover_low_run;
  bit          cover_valid_through;
  bit [1:0]    cover_place [8][256];          // 1: late write of a rejected event, 2: then a new owner's
  bit          cover_ack_before [CHANNELS];
  bit [2:0]    cover_bank_before [CHANNELS];
  bit [7:0]    cover_row_before [CHANNELS];
  longint      cover_drain_due;

  wire            cover_rst_n = dut.u_page_mgr.rst_n;
  wire [2:0]      readout_used = dut.u_readout.used_q;
  wire            readout_issue = dut.u_readout.issue;
  wire            readout_next_last = dut.u_readout.next_last;
  wire            readout_ended = dut.u_readout.ended_q;
  wire            readout_start = dut.u_readout.read_start;
  wire            readout_free = dut.u_page_mgr.free_valid;
  wire            pages_pending = dut.u_page_mgr.events_pending;
  wire            pages_completing = dut.u_page_mgr.completing;
  wire            walk_busy = dut.u_page_mgr.walk_busy_q;
  wire            list_take = dut.u_page_mgr.take;
  wire            list_take_fresh = dut.u_page_mgr.take_fresh;
  wire            list_put = dut.u_page_mgr.put;
  wire [7:0]      write_ack = dut.wr_ack;
  wire [7:0][2:0] write_bank = dut.wr_bank;
  wire [7:0][7:0] write_row = dut.wr_row;
  wire [7:0]      read_enable = dut.rd_en;
  wire [7:0]      read_row = dut.rd_row;
  wire [7:0]      capture_flush;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_cover_flush
    assign capture_flush[c] = dut.g_channel[c].u_channel.u_capture.flush;
  end

  initial begin
    foreach (cover_count[i]) cover_count[i] = 0;
    cover_drain_due = -1;
  end

  always @(negedge clk_sample) begin
    if (cover_rst_n !== 1'b1) begin
      foreach (cover_place[b, r]) cover_place[b][r] = 2'd0;
      foreach (cover_ack_before[c]) cover_ack_before[c] = 1'b0;
      cover_low_run = 0;
      cover_valid_through = 1'b0;
      cover_drain_due = -1;
    end else begin
      // word leaving a full skid buffer makes room for a waiting event
      if (ev_ready && cover_low_run >= 6 && cover_valid_through && readout_used == 3'd5 && readout_start) begin
        cover_count[0]++;
      end
      if (!ev_ready) begin
        cover_low_run++;
        if (ev_valid !== 1'b1) cover_valid_through = 1'b0;
      end else begin
        cover_low_run = 0;
        cover_valid_through = 1'b1;
      end

      // completion at the last request of the chain
      if (pages_completing && readout_issue && readout_next_last && !pages_pending) cover_count[1]++;

      // late write of a rejected event, rewritten by a new owner and read out
      for (int b = 0; b < 8; b++) begin
        if (read_enable[b] && cover_place[b][read_row] == 2'd2) begin
          cover_count[2]++;
          cover_place[b][read_row] = 2'd0;
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (write_ack[c] && cover_place[write_bank[c]][write_row[c]] == 2'd1) begin
          cover_place[write_bank[c]][write_row[c]] = 2'd2;
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (capture_flush[c]) begin
          if (write_ack[c]) cover_place[write_bank[c]][write_row[c]] = 2'd1;
          if (cover_ack_before[c]) cover_place[cover_bank_before[c]][cover_row_before[c]] = 2'd1;
        end
        cover_ack_before[c] = write_ack[c];
        cover_bank_before[c] = write_bank[c];
        cover_row_before[c] = write_row[c];
      end

      // walker holding a returned chain while the readout frees
      if (walk_busy && readout_free) cover_count[3]++;

      // completion into the idle readout, and ev_valid five cycles later
      if (cover_drain_due == edge_count) begin
        if (ev_valid !== 1'b1) begin
          report_error($sformatf("no ev_valid in cycle %0d, 5 cycles after a completion into the idle readout",
                                 edge_count));
        end
        cover_drain_due = -1;
      end
      if (pages_completing && readout_ended && !pages_pending && readout_used == 3'd0) begin
        cover_count[4]++;
        cover_drain_due = edge_count + 5;
      end

      // page taken from the free list while another joins it
      if (list_take && !list_take_fresh && list_put) cover_count[5]++;
    end
  end

  function automatic void report_covers();
    for (int i = 0; i < COVERS; i++) begin
      $display("cover %s %0d", COVER_NAMES[i], cover_count[i]);
      if (COVER_RUNS[i] == test_name && cover_count[i] == 0) begin
        report_error($sformatf("cover %s never reached in run %s", COVER_NAMES[i], test_name));
      end
    end
  endfunction
`else
  function automatic void report_covers();
    $display("protocol covers not built into this run");
  endfunction
`endif

  // WATCHDOG
  initial begin
    #(3_000_000.0);
    $display("BENCH FAIL: watchdog expired in run %s at cycle %0d", test_name, edge_count);
    $finish;
  end

  // MAIN
  initial begin
    $timeformat(-9, 1, " ns", 0);
    model = new();
    scene = new();
    port = new(model);
    edge_now = 0;
    edge_count = 0;
    reset_pulse_seen = 1'b0;
    monitor_reset_seen = 1'b0;
    checks_on = 1'b0;
    ready_mode = READY_LOW;
    random_ready_state = 1'b0;
    random_ready_left = 0;
    stall_left = 0;
    stall_part = 0;
    last_stall_event = -1;
    last_stall_position = -1;
    events_seen = 0;
    back_to_back_checks = 0;
    seen_cfd_invalid = 0;
    seen_pileup = 0;
    seen_pileup_before = 0;
    seen_validated = 0;
    seen_multiple = 0;
    seen_negative_energy = 0;
    for (int position = 0; position < 20; position++) begin
      for (int length = 0; length < 7; length++) stall_seen[position][length] = 1'b0;
    end
    part_events = 0;
    mismatch_reports = 0;
    link_idle_cycles = 0;
    drain_latency_max = -1;
    drain_latency_count = 0;
    event_cycles_32_max = -1;
    event_cycles_32_count = 0;
    capture_rate_valid = 1'b0;
    ready_high_since = 0;
    monitor_reset();

    adc_data = '0;
    ts_time = '0;
    ext_valid = 1'b0;
    ev_ready = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    reset_all();
    check_settled_after_reset();

    case (test_name)
      "workload": test_workload();
      "simultaneous": test_simultaneous();
      "drop": test_drop();
      "pretrig": test_pretrig();
      "stall": test_stall();
      "coinc": test_coinc();
      "link": test_link();
      "pileup": test_pileup();
      "rst_sample": test_rst_sample();
      "rst_phase": test_rst_phase();
      "rst_apb": test_rst_apb();
      "regs": test_regs();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
