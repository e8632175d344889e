package ppu_model_pkg;

  localparam int CHANNELS = 8;
  localparam int PAGE_WORDS = 16;
  localparam int IDLE_FREE_PAGES = 120;
  localparam int HISTORY = 65536;
  localparam int MAX_PRE_TRIG = 23;
  localparam int DEAD_MARGIN = 40;
  localparam int CFD_SEARCH = 15;
  localparam int SETTLE_SAMPLES = 250;          // quiet samples after a filter change
  localparam int READ_AHEAD_WORDS = 10;         // bound on words read ahead of the port
  localparam int RETURN_MARGIN = 16;            // cycles after the last word for a page return
  localparam bit [31:0] ID_VALUE = 32'h5050_0001;

  // REPORTING
  int unsigned error_count = 0;
  int unsigned error_limit = 40;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= error_limit) begin
      $display("BENCH FAIL at %t: %s", $realtime, text);
    end
    if (error_count == 400) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  // REGISTER MAP
  typedef enum int {
    REG_NONE, REG_ID, REG_CTRL, REG_TRACE, REG_COINC, REG_STATUS, REG_ACCEPTED, REG_REJECTED,
    REG_THRESH, REG_FILTER, REG_CFD, REG_ENERGY, REG_DECAY, REG_HITS, REG_PILEUPS, REG_DROPS
  } reg_kind_e;

  function automatic reg_kind_e decode_address(bit [11:0] address, output int channel);
    bit [11:0] word_address;
    word_address = {address[11:2], 2'b00};
    channel = 0;
    if (word_address < 12'h100) begin
      case (word_address)
        12'h000: return REG_ID;
        12'h004: return REG_CTRL;
        12'h008: return REG_TRACE;
        12'h00C: return REG_COINC;
        12'h010: return REG_STATUS;
        12'h014: return REG_ACCEPTED;
        12'h018: return REG_REJECTED;
        default: return REG_NONE;
      endcase
    end
    if (word_address >= 12'h200) begin
      return REG_NONE;
    end
    channel = int'(word_address[7:5]);
    case (word_address[4:0])
      5'h00: return REG_THRESH;
      5'h04: return REG_FILTER;
      5'h08: return REG_CFD;
      5'h0C: return REG_ENERGY;
      5'h10: return REG_DECAY;
      5'h14: return REG_HITS;
      5'h18: return REG_PILEUPS;
      default: return REG_DROPS;
    endcase
  endfunction

  function automatic bit [31:0] register_mask(reg_kind_e kind);
    case (kind)
      REG_CTRL:   return 32'h0000_00FF;
      REG_TRACE:  return 32'h0000_1F1F;
      REG_COINC:  return 32'h0001_0FFF;
      REG_THRESH: return 32'h0000_FFFF;
      REG_FILTER: return 32'h0000_1F73;
      REG_CFD:    return 32'h0000_0037;
      REG_ENERGY: return 32'h003F_3F03;
      REG_DECAY:  return 32'h0000_FFFF;
      default:    return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit [31:0] register_reset(reg_kind_e kind);
    case (kind)
      REG_ID:     return ID_VALUE;
      REG_TRACE:  return 32'h0000_0804;
      REG_COINC:  return 32'h0000_0100;
      REG_THRESH: return 32'h0000_0100;
      REG_FILTER: return 32'h0000_0412;
      REG_CFD:    return 32'h0000_0001;
      REG_ENERGY: return 32'h0004_0800;
      REG_DECAY:  return 32'h0000_4000;
      REG_STATUS: return IDLE_FREE_PAGES;
      default:    return 32'h0000_0000;
    endcase
  endfunction

  // FIELD DECODE
  function automatic int trace_samples(bit [31:0] trace);
    return 8 * ((trace[4:0] == 0) ? 1 : int'(trace[4:0]));
  endfunction

  function automatic int trace_pre(bit [31:0] trace);
    return (trace[12:8] > MAX_PRE_TRIG) ? MAX_PRE_TRIG : int'(trace[12:8]);
  endfunction

  function automatic bit [31:0] trace_clamped(bit [31:0] trace);
    bit [31:0] value;
    value = trace & 32'h1F1F;
    if (value[4:0] == 0) value[4:0] = 1;
    if (value[12:8] > MAX_PRE_TRIG) value[12:8] = MAX_PRE_TRIG;
    return value;
  endfunction

  function automatic bit [31:0] energy_normalized(bit [31:0] energy);
    bit [31:0] value;
    value = energy & 32'h003F_3F03;
    if (value[1:0] == 2'd3) value[1:0] = 2'd2;
    if (value[13:8] == 0) value[13:8] = 1;
    return value;
  endfunction

  function automatic int energy_decim(bit [31:0] energy);
    case (energy[1:0])
      2'd0:    return 1;
      2'd1:    return 2;
      default: return 4;
    endcase
  endfunction

  function automatic int energy_rise(bit [31:0] energy);
    return (energy[13:8] == 0) ? 1 : int'(energy[13:8]);
  endfunction

  function automatic int energy_flat(bit [31:0] energy);
    return int'(energy[21:16]);
  endfunction

  function automatic int event_words(int samples);
    return 4 + samples / 2;
  endfunction

  function automatic int event_pages(int samples);
    return (event_words(samples) + PAGE_WORDS - 1) / PAGE_WORDS;
  endfunction

  function automatic int max3(int a, int b, int c);
    int m;
    m = (a > b) ? a : b;
    return (m > c) ? m : c;
  endfunction

  // EXPECTED EVENT
  class model_event;
    int channel;
    int trigger_sample;
    longint trigger_edge;
    bit [47:0] timestamp;

    // settings taken at the trigger
    int samples;
    int pre;
    int window;
    int min_mult;
    bit val_en;
    int decim;
    int rise;
    int flat;
    int decay;
    int cfd_frac;
    int cfd_delay;

    int pages;
    int words;
    int energy_block;
    int busy;
    longint busy_end_edge;
    longint complete_lo_edge;            // earliest at_edge at which it can complete
    longint final_edge;                  // every input of its words is known

    bit decided;
    bit accepted;
    bit finalized;
    int multiplicity;
    bit validated;
    bit pileup;
    bit pileup_dont_care;
    bit pileup_before;
    bit pileup_before_dont_care;
    bit cfd_valid;
    int cfd_time;
    int energy;
    int baseline;
    bit [31:0] body [$];                 // words 1 onwards

    model_event alternate;               // the same trigger under the other trace setting

    int received;
    bit done;
    bit mismatch;
    longint first_edge;
    longint last_edge;
    bit ready_held;                      // ev_ready high from its first offer to its last word
    bit order_reported;

    function bit [31:0] header_word();
      bit [31:0] word;
      word[31:29] = channel[2:0];
      word[28:25] = multiplicity[3:0];
      word[24] = 1'b0;
      word[23] = validated;
      word[22] = cfd_valid;
      word[21] = pileup_before;
      word[20] = pileup;
      word[19:8] = cfd_time[11:0];
      word[7:0] = words[7:0];
      return word;
    endfunction

    function bit [31:0] header_mask();
      bit [31:0] mask;
      mask = 32'hFFFF_FFFF;
      if (pileup_dont_care) mask[20] = 1'b0;
      if (pileup_before_dont_care) mask[21] = 1'b0;
      return mask;
    endfunction

    function string name();
      return $sformatf("ch%0d event at sample %0d (ts %h)", channel, trigger_sample, timestamp);
    endfunction

    // Takes the content of the alternate, once the stream shows which setting was used.
    function void adopt(model_event other);
      samples = other.samples;
      pre = other.pre;
      words = other.words;
      body = other.body;
      finalized = other.finalized;
      cfd_valid = other.cfd_valid;
      cfd_time = other.cfd_time;
      energy = other.energy;
      baseline = other.baseline;
      multiplicity = other.multiplicity;
      validated = other.validated;
      alternate = null;
    endfunction
  endclass

  // Handle tests go through these functions, because the simulator misjudges a handle
  // comparison that is combined with other terms in one condition.
  function automatic bit is_null(model_event e);
    return e == null;
  endfunction

  function automatic bit same_event(model_event a, model_event b);
    return a == b;
  endfunction

  // MODEL
  class ppu_model;

    // registers
    bit [31:0] ctrl;
    bit [31:0] trace;
    bit [31:0] coinc;
    bit [31:0] thresh [CHANNELS];
    bit [31:0] filter [CHANNELS];
    bit [31:0] cfd [CHANNELS];
    bit [31:0] energy [CHANNELS];
    bit [31:0] decay [CHANNELS];
    bit [15:0] hits [CHANNELS];
    bit [15:0] pileups [CHANNELS];
    bit [15:0] drops [CHANNELS];
    bit [15:0] accepted_count;
    bit [15:0] rejected_count;

    // sample history, indexed by sample number
    bit in_reset;
    int sample_number;
    longint edge_zero;
    int raw [CHANNELS][HISTORY];
    int x [CHANNELS][HISTORY];
    int f [CHANNELS][HISTORY];
    bit f_known [CHANNELS][HISTORY];
    int baseline_history [CHANNELS][HISTORY];
    bit baseline_known_history [CHANNELS][HISTORY];
    bit [47:0] timestamp [HISTORY];
    bit ext [HISTORY];

    // A TRACE write in progress: triggers near it may take either setting.
    bit        trace_pending;
    bit [31:0] trace_next;
    bit [31:0] trace_before;
    int        trace_window_start;
    int        trace_window_end;
    int        trace_alternates;
    int        trace_alternates_taken;

    // channel state
    int baseline [CHANNELS];
    bit baseline_known [CHANNELS];
    int busy_until [CHANNELS];
    int last_trigger [CHANNELS];
    int settle_until [CHANNELS];
    int hit_samples [CHANNELS][$];
    model_event current [CHANNELS];

    // events and store
    model_event events [$];
    model_event finished [$];
    bit trigger_edges [longint];
    int total_triggers;
    int total_drops;
    int total_pileups;
    int total_captures;

    function new();
      reset_sample_domain(0);
    endfunction

    // RESET
    function void reset_sample_domain(longint at_edge);
      in_reset = 1'b1;
      sample_number = -1;
      edge_zero = at_edge;
      ctrl = 0;
      trace = register_reset(REG_TRACE);
      coinc = register_reset(REG_COINC);
      accepted_count = 0;
      rejected_count = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        thresh[c] = register_reset(REG_THRESH);
        filter[c] = register_reset(REG_FILTER);
        cfd[c] = register_reset(REG_CFD);
        energy[c] = register_reset(REG_ENERGY);
        decay[c] = register_reset(REG_DECAY);
        hits[c] = 0;
        pileups[c] = 0;
        drops[c] = 0;
        baseline[c] = 0;
        baseline_known[c] = 1'b0;
        busy_until[c] = -1;
        last_trigger[c] = -1000000;
        settle_until[c] = 0;
        hit_samples[c].delete();
        current[c] = null;
      end
      events.delete();
      trigger_edges.delete();
      trace_pending = 1'b0;
      trace_window_start = -1;
      trace_window_end = -1;
    endfunction

    // Called as a TRACE write is posted, before its access starts.
    function void announce_trace(bit [31:0] data);
      trace_pending = 1'b1;
      trace_next = data & register_mask(REG_TRACE);
      trace_window_start = sample_number - 8;
      trace_window_end = 1 << 30;
    endfunction

    // REGISTER WRITES
    function void write_register(bit [11:0] address, bit [31:0] data);
      int channel;
      reg_kind_e kind;
      bit [31:0] value;
      kind = decode_address(address, channel);
      value = data & register_mask(kind);
      case (kind)
        REG_CTRL: begin
          for (int c = 0; c < CHANNELS; c++) begin
            if (value[c] != ctrl[c]) note_change(c);
          end
          ctrl = value;
        end
        REG_TRACE: begin
          trace_before = trace;
          trace = value;
          if (trace_pending) trace_window_end = sample_number + 2;
          trace_pending = 1'b0;
        end
        REG_COINC: coinc = value;
        REG_ACCEPTED: accepted_count = 0;
        REG_REJECTED: rejected_count = 0;
        REG_THRESH: begin thresh[channel] = value; note_change(channel); end
        REG_FILTER: begin filter[channel] = value; note_change(channel); end
        REG_CFD: begin cfd[channel] = value; note_change(channel); end
        REG_ENERGY: begin energy[channel] = value; note_change(channel); end
        REG_DECAY: begin decay[channel] = value; note_change(channel); end
        REG_HITS: hits[channel] = 0;
        REG_PILEUPS: pileups[channel] = 0;
        REG_DROPS: drops[channel] = 0;
        default: ;
      endcase
    endfunction

    function void note_change(int channel);
      settle_until[channel] = sample_number + SETTLE_SAMPLES;
    endfunction

    // Expected read data. TRACE and ENERGY may read back as written or with their clamps
  // applied, so both are given.
    function void expected_read(bit [11:0] address, output bit [31:0] value, output bit [31:0] alternate,
                                output bit error, output bit is_status);
      int channel;
      reg_kind_e kind;
      kind = decode_address(address, channel);
      error = 1'b0;
      is_status = 1'b0;
      value = 0;
      case (kind)
        REG_ID: value = ID_VALUE;
        REG_CTRL: value = ctrl;
        REG_TRACE: value = trace;
        REG_COINC: value = coinc;
        REG_STATUS: is_status = 1'b1;
        REG_ACCEPTED: value = accepted_count;
        REG_REJECTED: value = rejected_count;
        REG_THRESH: value = thresh[channel];
        REG_FILTER: value = filter[channel];
        REG_CFD: value = cfd[channel];
        REG_ENERGY: value = energy[channel];
        REG_DECAY: value = decay[channel];
        REG_HITS: value = hits[channel];
        REG_PILEUPS: value = pileups[channel];
        REG_DROPS: value = drops[channel];
        default: error = 1'b1;
      endcase
      alternate = value;
      if (kind == REG_TRACE) alternate = trace_clamped(value);
      if (kind == REG_ENERGY) alternate = energy_normalized(value);
    endfunction

    function bit unmapped(bit [11:0] address);
      int channel;
      return decode_address(address, channel) == REG_NONE;
    endfunction

    // STATUS moves with the traffic and is judged by the caller.
    function void check_read(bit [11:0] address, bit [31:0] data, bit error);
      bit [31:0] expected;
      bit [31:0] alternate;
      bit expected_error;
      bit is_status;
      expected_read(address, expected, alternate, expected_error, is_status);
      if (is_status) return;
      if (error != expected_error) begin
        report_error($sformatf("read of %h ended with pslverr %0d", address, error));
      end
      if (data != expected && data != alternate) begin
        report_error($sformatf("read of %h gave %h, expected %h", address, data, expected));
      end
    endfunction

    // Read data of a write, against the contents that expected_read gave before the write.
    function void check_write(bit [11:0] address, bit [31:0] contents, bit [31:0] contents_alternate,
                              bit [31:0] data, bit error);
      if (error) begin
        if (data != 0) report_error($sformatf("write to %h ended with pslverr and prdata %h", address, data));
      end else if (data != contents && data != contents_alternate) begin
        report_error($sformatf("write to %h returned %h, expected the contents before the write %h",
                               address, data, contents));
      end
    endfunction

    // FILTER HELPERS
    function int fast_length(int c);
      return 1 << filter[c][1:0];
    endfunction

    function int fast_gap(int c);
      return int'(filter[c][6:4]);
    endfunction

    function bit polarity(int c);
      return filter[c][12];
    endfunction

    function bit enabled(int c);
      return ctrl[c];
    endfunction

    // Dead time of a trigger at n_t with the settings in force now.
    function int busy_samples(int c, int n_t);
      int d;
      int m_e;
      d = energy_decim(energy[c]);
      m_e = n_t / d + energy_rise(energy[c]) + energy_flat(energy[c]) / 2;
      return max3(trace_samples(trace) - trace_pre(trace), (m_e + 1) * d - n_t, int'(coinc[7:0])) + DEAD_MARGIN;
    endfunction

    // SAMPLE PROCESSING
    function void sample(longint at_edge, bit [111:0] adc, bit [47:0] ts_value, bit ext_value);
      int n;
      bit any_trigger;
      if (in_reset) begin
        in_reset = 1'b0;
        sample_number = 0;
        edge_zero = at_edge;
      end else begin
        sample_number++;
      end
      n = sample_number;
      if (n >= HISTORY) begin
        if (n == HISTORY) report_error("model history exhausted, the run is too long");
        return;
      end
      timestamp[n] = ts_value;
      ext[n] = ext_value;

      // inputs and fast filter
      for (int c = 0; c < CHANNELS; c++) begin
        raw[c][n] = int'(adc[14*c +: 14]);
        x[c][n] = polarity(c) ? 16383 - raw[c][n] : raw[c][n];
        compute_fast(c, n);
      end

      // baseline
      for (int c = 0; c < CHANNELS; c++) begin
        baseline_history[c][n] = baseline[c];
        baseline_known_history[c][n] = baseline_known[c];
        if (!enabled(c)) begin
          baseline[c] = 64 * x[c][n];
          baseline_known[c] = (n >= 2);
        end else if (!f_known[c][n]) begin
          baseline_known[c] = 1'b0;
        end else if (f[c][n] <= int'(thresh[c][15:0])) begin
          baseline[c] = baseline[c] + ((64 * x[c][n] - baseline[c]) >>> filter[c][11:8]);
        end
      end

      // triggers, lowest channel first
      any_trigger = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (enabled(c) && n >= 1) begin
          if (!f_known[c][n] || !f_known[c][n-1]) begin
            report_error($sformatf("scenario: ch%0d enabled at sample %0d with unknown filter history", c, n));
          end else if (f[c][n-1] <= int'(thresh[c][15:0]) && int'(thresh[c][15:0]) < f[c][n]) begin
            any_trigger = 1'b1;
            take_trigger(c, n, at_edge);
          end
        end
      end
      if (any_trigger) trigger_edges[at_edge] = 1'b1;

      // decisions and final words
      foreach (events[i]) begin
        model_event e;
        e = events[i];
        if (!e.decided && n >= e.trigger_sample + e.window) decide(e);
        if (!e.finalized && at_edge >= e.final_edge) finalize(e);
        if (!is_null(e.alternate)) begin
          if (!e.alternate.decided && n >= e.trigger_sample + e.alternate.window) decide(e.alternate, 1'b0);
          if (!e.alternate.finalized && at_edge >= e.alternate.final_edge) finalize(e.alternate);
        end
      end
      purge(at_edge);
    endfunction

    function void compute_fast(int c, int n);
      int l;
      int g;
      int sum;
      l = fast_length(c);
      g = fast_gap(c);
      if (n - 2 * l - g + 1 < 2) begin
        f_known[c][n] = 1'b0;
        f[c][n] = 0;
        return;
      end
      sum = 0;
      for (int i = 0; i < l; i++) begin
        sum += x[c][n-i] - x[c][n-l-g-i];
      end
      f[c][n] = sum;
      f_known[c][n] = 1'b1;
    endfunction

    // TRIGGER
    function void take_trigger(int c, int n, longint at_edge);
      int previous;
      total_triggers++;
      if (n < settle_until[c]) begin
        report_error($sformatf("scenario: ch%0d triggered at sample %0d, within %0d samples of a settings change",
                               c, n, SETTLE_SAMPLES));
      end
      hit_samples[c].push_back(n);
      previous = last_trigger[c];
      last_trigger[c] = n;

      // inside the dead time
      if (n <= busy_until[c]) begin
        pileups[c]++;
        total_pileups++;
        if (!is_null(current[c])) begin
          current[c].pileup = 1'b1;
          // The header may already be written late in the dead time, so the flag is not judged there.
          if (n + 8 > current[c].trigger_sample + (current[c].complete_lo_edge - current[c].trigger_edge)) begin
            current[c].pileup_dont_care = 1'b1;
          end
        end
        return;
      end

      begin
        model_event e;
        int lo;
        int hi;
        e = new_event(c, n, at_edge, trace);
        if (n >= trace_window_start && n <= trace_window_end) begin
          model_event other;
          other = new_event(c, n, at_edge, trace_pending ? trace_next : trace_before);
          if (other.words != e.words) begin
            e.alternate = other;
            trace_alternates++;
            if (other.busy > e.busy) e.busy = other.busy;
            if (other.busy_end_edge > e.busy_end_edge) e.busy_end_edge = other.busy_end_edge;
            if (other.complete_lo_edge < e.complete_lo_edge) e.complete_lo_edge = other.complete_lo_edge;
            if (other.pages > e.pages) e.pages = other.pages;
          end
        end

        // earlier trigger within the energy filter's leading window
        if (n - previous <= (e.rise + 1) * e.decim) e.pileup_before = 1'b1;
        if (n - previous == (e.rise + 1) * e.decim) e.pileup_before_dont_care = 1'b1;
        if (!is_null(e.alternate)) begin
          e.alternate.pileup_before = e.pileup_before;
          e.alternate.pileup_before_dont_care = e.pileup_before_dont_care;
        end

        // page budget
        lo = free_lo(at_edge);
        hi = free_hi(at_edge);
        if (lo < e.pages && hi >= e.pages) begin
          report_error($sformatf("scenario: ch%0d trigger at sample %0d meets an undecided page budget %s",
                                 c, n, $sformatf("(%0d to %0d free, %0d needed)", lo, hi, e.pages)));
        end
        if (hi < e.pages) begin
          drops[c]++;
          total_drops++;
          return;
        end
        hits[c]++;
        total_captures++;
        busy_until[c] = n + e.busy;
        current[c] = e;
        events.push_back(e);
      end
    endfunction

    function model_event new_event(int c, int n, longint at_edge, bit [31:0] trace_value);
      model_event e;
      int reach;
      e = new();
      e.channel = c;
      e.trigger_sample = n;
      e.trigger_edge = at_edge;
      e.timestamp = timestamp[n];
      e.samples = trace_samples(trace_value);
      e.pre = trace_pre(trace_value);
      e.window = int'(coinc[7:0]);
      e.min_mult = int'(coinc[11:8]);
      e.val_en = coinc[16];
      e.decim = energy_decim(energy[c]);
      e.rise = energy_rise(energy[c]);
      e.flat = energy_flat(energy[c]);
      e.decay = int'(decay[c][15:0]);
      e.cfd_frac = int'(cfd[c][5:4]);
      e.cfd_delay = int'(cfd[c][2:0]);
      e.words = event_words(e.samples);
      e.pages = event_pages(e.samples);
      e.energy_block = n / e.decim + e.rise + e.flat / 2;
      e.busy = max3(e.samples - e.pre, (e.energy_block + 1) * e.decim - n, e.window) + DEAD_MARGIN;
      e.busy_end_edge = at_edge + e.busy;
      reach = max3(e.samples - e.pre - 1, (e.energy_block + 1) * e.decim - 1 - n, e.window);
      e.complete_lo_edge = at_edge + reach;
      if (reach < CFD_SEARCH) reach = CFD_SEARCH;
      e.final_edge = at_edge + reach;
      return e;
    endfunction

    // COINCIDENCE
    function void decide(model_event e, bit counted = 1'b1);
      int n_t;
      int count;
      n_t = e.trigger_sample;
      count = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        bit seen;
        seen = 1'b0;
        for (int i = 0; i < hit_samples[c].size(); i++) begin
          if (hit_samples[c][i] >= n_t - e.window && hit_samples[c][i] <= n_t + e.window) seen = 1'b1;
        end
        if (seen) count++;
      end
      e.multiplicity = count;
      e.validated = 1'b0;
      for (int n = n_t; n <= n_t + e.window; n++) begin
        if (ext[n]) e.validated = 1'b1;
      end
      e.accepted = (count >= e.min_mult) && (!e.val_en || e.validated);
      e.decided = 1'b1;
      if (counted && e.accepted) accepted_count++;
      if (counted && !e.accepted) rejected_count++;
    endfunction

    // EVENT WORDS
    function void finalize(model_event e);
      int c;
      int n_t;
      c = e.channel;
      n_t = e.trigger_sample;

      // constant fraction
      begin
        int shift;
        int delay;
        e.cfd_valid = 1'b0;
        e.cfd_time = 0;
        shift = e.cfd_frac + 1;
        delay = e.cfd_delay + 1;
        for (int n_z = n_t + 1; n_z <= n_t + CFD_SEARCH; n_z++) begin
          longint cfd_before;
          longint cfd_after;
          if (!f_known[c][n_z-1-delay]) begin
            report_error($sformatf("scenario: %s needs unknown filter history", e.name()));
          end
          cfd_before = (f[c][n_z-1] >>> shift) - f[c][n_z-1-delay];
          cfd_after = (f[c][n_z] >>> shift) - f[c][n_z-delay];
          if (cfd_before > 0 && cfd_after <= 0) begin
            longint fraction;
            fraction = (256 * cfd_before) / (cfd_before - cfd_after);
            if (fraction > 255) fraction = 255;
            e.cfd_valid = 1'b1;
            e.cfd_time = 256 * (n_z - 1 - n_t) + int'(fraction);
            break;
          end
        end
      end

      // trapezoid energy
      begin
        longint sum;
        longint product;
        int m_e;
        m_e = e.energy_block;
        sum = 0;
        for (int i = 0; i < e.rise; i++) begin
          sum += block_sum(c, m_e - i, e.decim, e) - block_sum(c, m_e - e.rise - e.flat - i, e.decim, e);
        end
        product = sum * e.decay;
        e.energy = int'(product >>> 14);
      end

      // baseline at the trigger
      if (!baseline_known_history[c][n_t]) begin
        report_error($sformatf("scenario: %s has an unknown baseline", e.name()));
      end
      e.baseline = baseline_history[c][n_t] >>> 6;

      // words after the header's first
      e.body.delete();
      e.body.push_back(e.energy);
      e.body.push_back({e.baseline[13:0], 2'b00, e.timestamp[47:32]});
      e.body.push_back(e.timestamp[31:0]);
      for (int j = 0; j < e.samples / 2; j++) begin
        int first;
        first = n_t - e.pre + 2 * j;
        if (first < 2) report_error($sformatf("scenario: %s stores samples before sample 2", e.name()));
        e.body.push_back({2'b00, raw[c][first+1][13:0], 2'b00, raw[c][first][13:0]});
      end
      e.finalized = 1'b1;
    endfunction

    function longint block_sum(int c, int m, int d, model_event e);
      longint sum;
      sum = 0;
      if (m * d < 2) begin
        report_error($sformatf("scenario: %s energy reaches before sample 2", e.name()));
        return 0;
      end
      for (int j = 0; j < d; j++) sum += x[c][m*d+j];
      return sum;
    endfunction

    // PAGE BUDGET
    // Pages certainly back: a rejected event's by the end of its dead time, an accepted event's
    // a margin after its last word has left.
    function bit returned_certain(model_event e, longint at_edge);
      if (e.decided && !e.accepted) return at_edge >= e.busy_end_edge + 2;
      return e.done && at_edge >= e.last_edge + RETURN_MARGIN;
    endfunction

    function bit returned_possible(model_event e, longint at_edge);
      if (e.decided && !e.accepted) return 1'b1;
      if (e.decided && e.received > 0) return 1'b1;
      return e.decided && e.words <= READ_AHEAD_WORDS && at_edge > e.complete_lo_edge;
    endfunction

    function int free_lo(longint at_edge);
      int used;
      used = 0;
      foreach (events[i]) begin
        if (!returned_certain(events[i], at_edge)) used += events[i].pages;
      end
      return IDLE_FREE_PAGES - used;
    endfunction

    function int free_hi(longint at_edge);
      int used;
      used = 0;
      foreach (events[i]) begin
        if (!returned_possible(events[i], at_edge)) used += events[i].pages;
      end
      return IDLE_FREE_PAGES - used;
    endfunction

    function void purge(longint at_edge);
      for (int i = events.size() - 1; i >= 0; i--) begin
        model_event e;
        e = events[i];
        if (e.decided && returned_certain(e, at_edge) && (e.done || !e.accepted)) begin
          finished.push_back(e);
          events.delete(i);
        end
      end
      while (finished.size() > 256) void'(finished.pop_front());
    endfunction

    // STREAM MATCHING
    function model_event match_header(bit [31:0] header [4], longint at_edge);
      model_event found;
      int channel;
      bit [47:0] ts_value;
      channel = int'(header[0][31:29]);
      ts_value = {header[2][15:0], header[3]};
      found = null;
      foreach (events[i]) begin
        if (events[i].channel == channel && events[i].timestamp == ts_value && events[i].received == 0
            && events[i].accepted) begin
          found = events[i];
        end
      end
      if (is_null(found)) begin
        foreach (events[i]) begin
          if (events[i].channel == channel && events[i].timestamp == ts_value && events[i].received == 0
              && !events[i].decided) begin
            report_error($sformatf("%s sent before its coincidence window closed", events[i].name()));
            return null;
          end
        end
        report_error($sformatf("unexpected event: header %h %h %h %h", header[0], header[1], header[2], header[3]));
        return null;
      end
      if (!is_null(found.alternate)) begin
        if (int'(header[0][7:0]) == found.alternate.words) begin
          found.adopt(found.alternate);
          trace_alternates_taken++;
        end
        found.alternate = null;
      end
      if (!found.finalized) begin
        report_error($sformatf("%s sent before its last sample or energy was known", found.name()));
        return null;
      end

      // order: an event that surely completed earlier must leave earlier
      foreach (events[i]) begin
        model_event other;
        other = events[i];
        if (!same_event(other, found) && other.accepted && other.decided && other.received == 0
            && other.busy_end_edge < found.complete_lo_edge && !other.order_reported) begin
          report_error($sformatf("%s left before %s, which completed earlier", found.name(), other.name()));
          other.order_reported = 1'b1;
        end
      end
      return found;
    endfunction

    // Words of completed events that the readout surely holds in its chain.
    function int pending_words(longint at_edge, model_event active);
      int total;
      total = 0;
      foreach (events[i]) begin
        model_event e;
        e = events[i];
        if (same_event(e, active)) total += e.words - e.received;
        else if (e.accepted && e.decided && e.received == 0 && at_edge >= e.busy_end_edge + 10) total += e.words;
      end
      return total;
    endfunction

    function bit waiting_event(longint at_edge, model_event active);
      foreach (events[i]) begin
        model_event e;
        e = events[i];
        if (!same_event(e, active) && e.accepted && e.decided && e.received == 0
            && at_edge >= e.busy_end_edge + 12) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int outstanding();
      int count;
      count = 0;
      foreach (events[i]) begin
        if (!events[i].decided || (events[i].accepted && !events[i].done)) count++;
      end
      return count;
    endfunction

    function bit all_idle(int margin);
      for (int c = 0; c < CHANNELS; c++) begin
        if (busy_until[c] + margin >= sample_number) return 1'b0;
      end
      return 1'b1;
    endfunction

    function model_event event_at(int c, int n);
      foreach (events[i]) begin
        if (events[i].channel == c && events[i].trigger_sample == n) return events[i];
      end
      foreach (finished[i]) begin
        if (finished[i].channel == c && finished[i].trigger_sample == n) return finished[i];
      end
      return null;
    endfunction

  endclass

endpackage
