package ttm_model_pkg;

  localparam int CHANNELS = 8;
  localparam int PAIRS = 4;
  localparam longint FINE_PER_CYCLE = 4096;
  localparam longint TIME_MASK = (64'd1 << 48) - 1;
  localparam int WINDOW_HITS = 65536;
  localparam int BIN_LIMIT = 65535;
  localparam int PAIR_QUEUE_WAIT = 3;

  // register map
  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_BOUND = 12'h001;
  localparam logic [11:0] ADDR_DEAD_TIME = 12'h002;
  localparam logic [11:0] ADDR_AFTERPULSE = 12'h003;
  localparam logic [11:0] ADDR_CAL_TIMEOUT = 12'h004;
  localparam logic [11:0] ADDR_TABLE_SELECT = 12'h005;
  localparam logic [11:0] ADDR_STATUS = 12'h006;
  localparam logic [11:0] ADDR_PAIR_COUNT = 12'h008;
  localparam logic [11:0] ADDR_OFFSET = 12'h010;
  localparam logic [11:0] ADDR_COUNTERS = 12'h020;
  localparam logic [11:0] ADDR_HISTOGRAM = 12'h400;
  localparam logic [11:0] ADDR_LOOKUP = 12'h800;

  localparam int COUNT_ACCEPTED = 0;
  localparam int COUNT_DEAD_TIME = 1;
  localparam int COUNT_FLAGGED = 2;
  localparam int COUNT_LATE = 3;
  localparam int COUNT_OVERFLOW = 4;
  localparam int COUNT_QUEUE = 5;
  localparam int COUNT_STALL = 6;

  localparam logic [31:0] RESET_BOUND = 32'h10;
  localparam logic [31:0] RESET_CAL_TIMEOUT = 32'h400;

  // slack on calibration events whose exact cycle is left open
  localparam longint CLEAR_CYCLES = 256;
  localparam longint CLEAR_SLACK = 24;
  localparam longint WINDOW_START_SLACK = 6;
  localparam longint SWEEP_START_LATEST = 8;
  localparam longint SWEEP_SHORTEST = 256;
  localparam longint TIMEOUT_SLACK = 6;

  function automatic logic [11:0] counter_address(int channel, int counter);
    return ADDR_COUNTERS + 12'(8 * channel + counter);
  endfunction

  function automatic logic [11:0] lookup_address(int channel, int code);
    return ADDR_LOOKUP + 12'(512 * (channel / 2) + 256 * (channel % 2) + code);
  endfunction

  function automatic logic [11:0] histogram_address(int pair, int bin);
    return ADDR_HISTOGRAM + 12'(256 * pair + bin);
  endfunction

  function automatic longint linear_fine(int code);
    return longint'(code) * 16 + 8;
  endfunction

  function automatic longint offset_value(logic [19:0] field);
    return longint'(signed'(field));
  endfunction

  // xorshift64*, so that a seed gives the same stimulus in every simulator
  class random_source;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      repeat (8)
        void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      if (limit <= 1)
        return 0;
      value = next() >> 16;
      return int'(value % 64'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int permille);
      return below(1000) < permille;
    endfunction

    function bit [31:0] word();
      return next() >> 32;
    endfunction
  endclass

  typedef struct {
    longint epoch;
    longint time_choice [3];
    int     choices;
    bit     flag;
    longint capture_cycle;
  } expected_tag_t;

  typedef enum int {CAL_CLEAR, CAL_IDLE, CAL_WINDOW, CAL_SWEEP} cal_phase_e;

  class ttm_model;

    // configuration
    bit [7:0]  channel_enable;
    bit        cal_enable;
    bit [5:0]  bound;
    bit [19:0] dead_time;
    bit [19:0] afterpulse;
    bit [15:0] cal_timeout;
    bit [19:0] offset [CHANNELS];
    bit [7:0]  table_select;

    // lookup tables and the states a hit may see while they change
    bit [15:0] lookup [PAIRS][512];
    bit        lookup_known [PAIRS][512];
    bit [15:0] lookup_old [PAIRS][512];
    bit        lookup_old_known [PAIRS][512];
    bit        word_unsettled [PAIRS][512];
    bit        select_unsettled [CHANNELS];
    bit        sweep_select_unsettled [CHANNELS];

    // calibration sequencers
    int         histogram [PAIRS][256];
    cal_phase_e phase [PAIRS];
    longint     phase_early [PAIRS];
    longint     phase_late [PAIRS];
    int         window_channel [PAIRS];
    int         last_window [PAIRS];
    int         window_samples [PAIRS];
    longint     last_sample_cycle [PAIRS];
    bit [11:0]  sweep_table [PAIRS][256];
    longint     sweeps [PAIRS];
    longint     timeouts [PAIRS];

    // time base
    longint cycle;
    bit     in_reset;
    longint since_release;
    bit     origin_known;
    longint epoch_number;
    longint count;
    longint epoch_length [longint];
    longint epoch_start [longint];
    bit     draining;
    bit     predict_drain;
    longint drain_start_cycle;

    // pair queues
    int waiting [PAIRS];

    // taggers
    bit     last_valid [CHANNELS];
    bit     last_unknown [CHANNELS];
    longint last_epoch [CHANNELS];
    longint last_low [CHANNELS];
    longint last_high [CHANNELS];

    // counters
    longint accepted [CHANNELS];
    longint dead_drops [CHANNELS];
    longint flagged [CHANNELS];
    longint late_drops [CHANNELS];
    longint queue_drops [CHANNELS];
    longint stall_drops [CHANNELS];
    longint hits_offered [CHANNELS];
    longint last_driven [CHANNELS];

    expected_tag_t expected [CHANNELS][$];
    int            tags_by_cycle [longint];

    int stimulus_faults;

    function new();
      cycle = 0;
      stimulus_faults = 0;
      predict_drain = 0;
      for (int p = 0; p < PAIRS; p++)
        for (int a = 0; a < 512; a++) begin
          lookup[p][a] = '0;
          lookup_known[p][a] = 0;
          lookup_old[p][a] = '0;
          lookup_old_known[p][a] = 0;
        end
      reset();
      release_reset();
    endfunction

    // a stimulus that the model cannot predict is a fault of the testbench
    function void stimulus_fault(string text);
      stimulus_faults++;
      $error("testbench stimulus at cycle %0d: %s", cycle, text);
    endfunction

    // resets

    function void reset();
      in_reset = 1;
      channel_enable = '0;
      cal_enable = 0;
      bound = RESET_BOUND[5:0];
      dead_time = '0;
      afterpulse = '0;
      cal_timeout = RESET_CAL_TIMEOUT[15:0];
      table_select = '0;
      for (int n = 0; n < CHANNELS; n++) begin
        offset[n] = '0;
        select_unsettled[n] = 0;
        sweep_select_unsettled[n] = 0;
        last_valid[n] = 0;
        last_unknown[n] = 0;
        last_epoch[n] = 0;
        last_low[n] = 0;
        last_high[n] = 0;
        accepted[n] = 0;
        dead_drops[n] = 0;
        flagged[n] = 0;
        late_drops[n] = 0;
        queue_drops[n] = 0;
        stall_drops[n] = 0;
        hits_offered[n] = 0;
        last_driven[n] = -1000;
        expected[n].delete();
      end
      tags_by_cycle.delete();
      for (int p = 0; p < PAIRS; p++) begin
        waiting[p] = 0;
        phase[p] = CAL_CLEAR;
        phase_early[p] = cycle;
        phase_late[p] = cycle;
        window_channel[p] = -1;
        last_window[p] = -1;
        window_samples[p] = 0;
        last_sample_cycle[p] = -1000;
        sweeps[p] = 0;
        timeouts[p] = 0;
        for (int k = 0; k < 256; k++)
          histogram[p][k] = 0;
        for (int a = 0; a < 512; a++)
          word_unsettled[p][a] = 0;
      end
      origin_known = 0;
      epoch_number = 0;
      count = 0;
      epoch_length.delete();
      epoch_start.delete();
      epoch_length[-1] = 0;
      draining = 0;
      drain_start_cycle = -1;
      since_release = 0;
    endfunction

    // the clear pass runs from the release of the reset synchronizer
    function void release_reset();
      in_reset = 0;
      since_release = 0;
      for (int p = 0; p < PAIRS; p++) begin
        phase[p] = CAL_CLEAR;
        phase_early[p] = cycle + 1;
        phase_late[p] = cycle + 4;
      end
    endfunction

    // registers

    // a hit close to a write that changes its handling could be taken either way
    function void check_quiet(bit [7:0] channels, longint since, string what);
      for (int n = 0; n < CHANNELS; n++)
        if (channels[n] && last_driven[n] >= since)
          stimulus_fault($sformatf("hit of channel %0d in flight across a write to %s", n, what));
    endfunction

    function void write_register(logic [11:0] address, logic [31:0] data, longint landed_early, longint landed_late);
      bit [7:0] old_enable;
      bit [7:0] starting;
      if (address == ADDR_CONTROL) begin
        old_enable = channel_enable;
        check_quiet(old_enable ^ data[7:0], landed_early, "CONTROL");
        channel_enable = data[7:0];
        cal_enable = data[8];
        for (int n = 0; n < CHANNELS; n++)
          if (!channel_enable[n])
            last_valid[n] = 0;
        for (int p = 0; p < PAIRS; p++)
          if (phase[p] == CAL_WINDOW && (!cal_enable || !channel_enable[2 * p + window_channel[p]]))
            abandon_window(p, landed_early, landed_late);
          else if (phase[p] == CAL_IDLE) begin
            try_start_window(p, landed_early, landed_late + WINDOW_START_SLACK);
            if (phase[p] == CAL_WINDOW) begin
              starting = '0;
              starting[2 * p + window_channel[p]] = 1;
              check_quiet(starting, landed_early, "CONTROL that starts a window");
            end
          end
      end else if (address == ADDR_BOUND)
        bound = data[5:0];
      else if (address == ADDR_DEAD_TIME) begin
        if (data[19:0] != dead_time)
          check_quiet(8'hff, landed_early - 12, "DEAD_TIME");
        dead_time = data[19:0];
      end else if (address == ADDR_AFTERPULSE) begin
        if (data[19:0] != afterpulse)
          check_quiet(8'hff, landed_early - 12, "AFTERPULSE");
        afterpulse = data[19:0];
      end else if (address == ADDR_CAL_TIMEOUT)
        cal_timeout = data[15:0];
      else if (address == ADDR_TABLE_SELECT) begin
        for (int n = 0; n < CHANNELS; n++)
          if (data[n] != table_select[n] && !select_unsettled[n])
            check_quiet(8'(1 << n), landed_early - 12, "TABLE_SELECT");
        table_select = data[7:0];
      end
      else if (address >= ADDR_OFFSET && address < ADDR_OFFSET + 8) begin
        if (!channel_enable[address - ADDR_OFFSET])
          offset[address - ADDR_OFFSET] = data[19:0];
      end else if (address >= ADDR_LOOKUP) begin
        int p;
        int a;
        p = (address - ADDR_LOOKUP) / 512;
        a = (address - ADDR_LOOKUP) % 512;
        if (table_select[2 * p + a / 256] && !word_unsettled[p][a])
          check_quiet(8'(1 << (2 * p + a / 256)), landed_early - 12, "LOOKUP");
        if (!word_unsettled[p][a]) begin
          lookup_old[p][a] = lookup[p][a];
          lookup_old_known[p][a] = lookup_known[p][a];
        end
        lookup[p][a] = data[15:0];
        lookup_known[p][a] = 1;
      end
    endfunction

    // expected read data; known is 0 where the specification leaves it open
    function logic [31:0] read_register(logic [11:0] address, output bit known);
      known = 1;
      if (address == ADDR_CONTROL)
        return {23'b0, cal_enable, channel_enable};
      if (address == ADDR_BOUND)
        return {26'b0, bound};
      if (address == ADDR_DEAD_TIME)
        return {12'b0, dead_time};
      if (address == ADDR_AFTERPULSE)
        return {12'b0, afterpulse};
      if (address == ADDR_CAL_TIMEOUT)
        return {16'b0, cal_timeout};
      if (address == ADDR_TABLE_SELECT)
        return {24'b0, table_select};
      if (address == ADDR_STATUS) begin
        return {22'b0, 2'(epoch_number), 7'b0, draining};
      end
      if (address >= ADDR_PAIR_COUNT && address < ADDR_PAIR_COUNT + 4)
        return {16'(timeouts[address - ADDR_PAIR_COUNT]), 16'(sweeps[address - ADDR_PAIR_COUNT])};
      if (address >= ADDR_OFFSET && address < ADDR_OFFSET + 8)
        return {12'b0, offset[address - ADDR_OFFSET]};
      if (address >= ADDR_COUNTERS && address < ADDR_COUNTERS + 64) begin
        int n;
        n = (address - ADDR_COUNTERS) / 8;
        case ((address - ADDR_COUNTERS) % 8)
          COUNT_ACCEPTED: return 32'(accepted[n]);
          COUNT_DEAD_TIME: return 32'(dead_drops[n]);
          COUNT_FLAGGED: return 32'(flagged[n]);
          COUNT_LATE: return {16'b0, 16'(late_drops[n])};
          COUNT_OVERFLOW: return 32'b0;
          COUNT_QUEUE: return {16'b0, 16'(queue_drops[n])};
          COUNT_STALL: return {16'b0, 16'(stall_drops[n])};
          default: return 32'b0;
        endcase
      end
      if (address >= ADDR_HISTOGRAM && address < ADDR_LOOKUP) begin
        int p;
        p = (address - ADDR_HISTOGRAM) / 256;
        known = phase[p] != CAL_CLEAR;
        return {16'b0, 16'(histogram[p][(address - ADDR_HISTOGRAM) % 256])};
      end
      if (address >= ADDR_LOOKUP) begin
        int p;
        int a;
        p = (address - ADDR_LOOKUP) / 512;
        a = (address - ADDR_LOOKUP) % 512;
        known = lookup_known[p][a];
        return {16'b0, lookup[p][a]};
      end
      return 32'b0;
    endfunction

    // lookup transitions that the testbench opens and settles

    function void open_select_change(bit [7:0] channels);
      for (int n = 0; n < CHANNELS; n++)
        if (channels[n])
          select_unsettled[n] = 1;
    endfunction

    // a register write to a table word lands before its acknowledge
    function void announce_word(int channel, int code, bit [15:0] value);
      int p;
      int a;
      p = channel / 2;
      a = 256 * (channel % 2) + code;
      if (!word_unsettled[p][a]) begin
        lookup_old[p][a] = lookup[p][a];
        lookup_old_known[p][a] = lookup_known[p][a];
      end
      lookup[p][a] = value;
      lookup_known[p][a] = 1;
      word_unsettled[p][a] = 1;
    endfunction

    function void settle();
      for (int n = 0; n < CHANNELS; n++)
        select_unsettled[n] = 0;
      for (int p = 0; p < PAIRS; p++)
        if (phase[p] != CAL_SWEEP)
          for (int a = 0; a < 512; a++)
            word_unsettled[p][a] = 0;
    endfunction

    // calibration

    function int next_window(int p);
      int previous;
      previous = last_window[p];
      if (!cal_enable)
        return -1;
      if (previous < 0)
        return channel_enable[2 * p] ? 0 : (channel_enable[2 * p + 1] ? 1 : -1);
      if (channel_enable[2 * p + 1 - previous])
        return 1 - previous;
      if (channel_enable[2 * p + previous])
        return previous;
      return -1;
    endfunction

    function void try_start_window(int p, longint early, longint late);
      int c;
      c = next_window(p);
      phase[p] = CAL_IDLE;
      if (c < 0)
        return;
      phase[p] = CAL_WINDOW;
      window_channel[p] = c;
      window_samples[p] = 0;
      phase_early[p] = early;
      phase_late[p] = late;
    endfunction

    function void end_window(int p);
      last_window[p] = window_channel[p];
      window_channel[p] = -1;
      for (int k = 0; k < 256; k++)
        histogram[p][k] = 0;
    endfunction

    function void abandon_window(int p, longint early, longint late);
      end_window(p);
      phase[p] = CAL_CLEAR;
      phase_early[p] = early;
      phase_late[p] = late;
    endfunction

    function void finish_window(int p);
      longint sum;
      longint centre;
      int c;
      c = window_channel[p];
      sum = 0;
      for (int k = 0; k < 256; k++) begin
        centre = (sum + histogram[p][k] / 2) / 16;
        sweep_table[p][k] = centre > 4095 ? 12'd4095 : 12'(centre);
        sum += histogram[p][k];
      end
      for (int k = 0; k < 256; k++) begin
        int a;
        a = 256 * c + k;
        lookup_old[p][a] = lookup[p][a];
        lookup_old_known[p][a] = lookup_known[p][a];
        lookup[p][a] = {4'b0, sweep_table[p][k]};
        lookup_known[p][a] = 1;
        word_unsettled[p][a] = 1;
      end
      sweep_select_unsettled[2 * p + c] = 1;
      end_window(p);
      last_window[p] = c;
      phase[p] = CAL_SWEEP;
      phase_early[p] = cycle + 1;
      phase_late[p] = cycle + SWEEP_START_LATEST;
    endfunction

    // the end of a sweep is seen through SWEEPS, since lookups that collide hold its writes
    function void finish_sweep(int p);
      int c;
      c = last_window[p];
      table_select[2 * p + c] = 1;
      sweep_select_unsettled[2 * p + c] = 0;
      for (int k = 0; k < 256; k++)
        word_unsettled[p][256 * c + k] = 0;
      sweeps[p]++;
      try_start_window(p, phase_early[p] + SWEEP_SHORTEST, cycle + WINDOW_START_SLACK);
    endfunction

    function longint timeout_cycles();
      return (longint'(cal_timeout) + 1) * 1024;
    endfunction

    // phase changes whose cycle the specification leaves open, taken once they are certain
    function void advance_calibration();
      for (int p = 0; p < PAIRS; p++)
        case (phase[p])
          CAL_CLEAR:
            if (cycle > phase_late[p] + CLEAR_CYCLES + CLEAR_SLACK)
              try_start_window(p, phase_early[p] + CLEAR_CYCLES, phase_late[p] + CLEAR_CYCLES + CLEAR_SLACK + WINDOW_START_SLACK);
          CAL_WINDOW:
            if (cycle > phase_late[p] + timeout_cycles() + TIMEOUT_SLACK) begin
              timeouts[p]++;
              end_window(p);
              phase[p] = CAL_CLEAR;
              phase_early[p] = phase_early[p] + timeout_cycles();
              phase_late[p] = phase_late[p] + timeout_cycles() + TIMEOUT_SLACK;
            end
          default: ;
        endcase
    endfunction

    // a hit of a channel of pair p, as the histogram sees it at capture
    function void sample(int p, int c, int code);
      int candidate;
      case (phase[p])
        CAL_WINDOW: begin
          if (c != window_channel[p])
            return;
          if (cycle <= phase_late[p]) begin
            stimulus_fault($sformatf("hit of channel %0d while its window may not have started", 2 * p + c));
            return;
          end
          if (cycle >= phase_early[p] + timeout_cycles()) begin
            stimulus_fault($sformatf("hit of channel %0d while its window may have timed out", 2 * p + c));
            return;
          end
          if (histogram[p][code] < BIN_LIMIT)
            histogram[p][code]++;
          window_samples[p]++;
          last_sample_cycle[p] = cycle;
          if (window_samples[p] == WINDOW_HITS)
            finish_window(p);
        end
        CAL_CLEAR: begin
          candidate = next_window(p);
          if (c == candidate && cycle >= phase_early[p] + CLEAR_CYCLES)
            stimulus_fault($sformatf("hit of channel %0d while its window may start", 2 * p + c));
        end
        CAL_SWEEP: begin
          candidate = next_window(p);
          if (c == candidate && cycle >= phase_early[p] + SWEEP_SHORTEST)
            stimulus_fault($sformatf("hit of channel %0d while the sweep may have ended", 2 * p + c));
        end
        default: ;
      endcase
    endfunction

    // tagging

    function void fine_choices(int n, int code, ref longint choice [$]);
      int p;
      int a;
      bit use_linear;
      bit use_table;
      p = n / 2;
      a = 256 * (n % 2) + code;
      choice.delete();
      use_linear = !table_select[n] || select_unsettled[n] || sweep_select_unsettled[n];
      use_table = table_select[n] || select_unsettled[n] || sweep_select_unsettled[n];
      if (use_linear)
        choice.push_back(linear_fine(code));
      if (use_table) begin
        if (lookup_known[p][a])
          choice.push_back(longint'(lookup[p][a][11:0]));
        else if (table_select[n])
          stimulus_fault($sformatf("channel %0d reads an unwritten table word %0d", n, code));
        if (word_unsettled[p][a] && lookup_old_known[p][a] && (table_select[n] || select_unsettled[n]))
          choice.push_back(longint'(lookup_old[p][a][11:0]));
      end
    endfunction

    function int verdict(longint difference);
      if (difference < longint'(dead_time))
        return 0;
      if (difference < longint'(afterpulse))
        return 2;
      return 1;
    endfunction

    function void tag(int n, int code);
      longint choice [$];
      longint sums [$];
      longint hit_epoch;
      longint low;
      longint high;
      longint shift;
      longint difference_low;
      longint difference_high;
      int     decision;
      bit     negative;
      bit     positive;
      expected_tag_t entry;

      fine_choices(n, code, choice);
      if (choice.size() == 0)
        return;

      // hit in the first epoch after a core reset, count not known
      if (!origin_known) begin
        if (longint'(since_release) * FINE_PER_CYCLE + 4095 + offset_value(offset[n]) >= 0) begin
          stimulus_fault($sformatf("hit of channel %0d before the first epoch pulse", n));
          return;
        end
        if (last_valid[n]) begin
          stimulus_fault($sformatf("second hit of channel %0d before the first epoch pulse", n));
          return;
        end
        accepted[n]++;
        late_drops[n]++;
        last_valid[n] = 1;
        last_unknown[n] = 1;
        last_epoch[n] = epoch_number - 1;
        return;
      end

      negative = 0;
      positive = 0;
      foreach (choice[i]) begin
        sums.push_back(count * FINE_PER_CYCLE + choice[i] + offset_value(offset[n]));
        if (sums[i] < 0)
          negative = 1;
        else
          positive = 1;
      end
      if (negative && positive) begin
        stimulus_fault($sformatf("channel %0d tag may fall in either of two epochs", n));
        return;
      end
      hit_epoch = negative ? epoch_number - 1 : epoch_number;
      if (negative && !epoch_length.exists(hit_epoch)) begin
        stimulus_fault($sformatf("channel %0d tag falls in epoch %0d of unknown length", n, hit_epoch));
        return;
      end
      foreach (sums[i])
        sums[i] = negative ? epoch_length[hit_epoch] * FINE_PER_CYCLE + sums[i] : (sums[i] & TIME_MASK);
      low = sums[0];
      high = sums[0];
      foreach (sums[i]) begin
        if (sums[i] < low)
          low = sums[i];
        if (sums[i] > high)
          high = sums[i];
      end

      // dead time and afterpulse against the last accepted tag
      decision = 1;
      if (last_valid[n] && hit_epoch - last_epoch[n] < 2) begin
        if (last_unknown[n]) begin
          stimulus_fault($sformatf("channel %0d judged against a tag of unknown time", n));
          return;
        end
        if (hit_epoch == last_epoch[n])
          shift = 0;
        else if (epoch_length.exists(last_epoch[n]))
          shift = epoch_length[last_epoch[n]] * FINE_PER_CYCLE;
        else begin
          stimulus_fault($sformatf("channel %0d judged across epoch %0d of unknown length", n, last_epoch[n]));
          return;
        end
        difference_low = low + shift - last_high[n];
        difference_high = high + shift - last_low[n];
        if (difference_low < 1)
          stimulus_fault($sformatf("channel %0d tags out of time order", n));
        decision = verdict(difference_low);
        if (verdict(difference_high) != decision) begin
          stimulus_fault($sformatf("channel %0d verdict depends on an unsettled fine time", n));
          return;
        end
      end
      if (decision == 0) begin
        dead_drops[n]++;
        return;
      end

      accepted[n]++;
      if (decision == 2)
        flagged[n]++;
      last_valid[n] = 1;
      last_unknown[n] = 0;
      last_epoch[n] = hit_epoch;
      last_low[n] = low;
      last_high[n] = high;

      entry.epoch = hit_epoch;
      entry.choices = 0;
      foreach (sums[i])
        if (i < 3) begin
          entry.time_choice[i] = sums[i];
          entry.choices++;
        end
      entry.flag = decision == 2;
      entry.capture_cycle = cycle;
      expected[n].push_back(entry);
      if (epoch_start.exists(hit_epoch)) begin
        if (!tags_by_cycle.exists(epoch_start[hit_epoch] + low / FINE_PER_CYCLE))
          tags_by_cycle[epoch_start[hit_epoch] + low / FINE_PER_CYCLE] = 0;
        tags_by_cycle[epoch_start[hit_epoch] + low / FINE_PER_CYCLE]++;
      end
    endfunction

    // one rising edge of core_clk with the inputs that it samples

    function bit stale_tags(longint new_epoch);
      for (int n = 0; n < CHANNELS; n++)
        for (int i = 0; i < expected[n].size(); i++)
          if (expected[n][i].epoch <= new_epoch - 2)
            return 1;
      return 0;
    endfunction

    function void step(longint at, bit pulse, bit [7:0] valid, bit [63:0] code);
      int arrivals [$];
      int ahead;
      int kept;

      cycle = at;
      if (in_reset)
        return;
      since_release++;
      advance_calibration();

      if (pulse && since_release < 4)
        stimulus_fault("epoch pulse while the core reset may still hold capture");
      if (pulse) begin
        if (origin_known)
          epoch_length[epoch_number] = count + 1;
        if (predict_drain && !draining && stale_tags(epoch_number + 1)) begin
          draining = 1;
          drain_start_cycle = cycle;
        end
        epoch_number++;
        count = 0;
        origin_known = 1;
        epoch_start[epoch_number] = cycle;
      end else
        count++;

      for (int p = 0; p < PAIRS; p++) begin
        arrivals.delete();
        for (int c = 0; c < 2; c++) begin
          int n;
          n = 2 * p + c;
          if (valid[n])
            last_driven[n] = cycle;
          if (!valid[n] || !channel_enable[n])
            continue;
          if (since_release < 4) begin
            stimulus_fault($sformatf("hit of channel %0d while the core reset may still hold capture", n));
            continue;
          end
          hits_offered[n]++;
          if (draining) begin
            stall_drops[n]++;
            continue;
          end
          sample(p, c, int'(code[8 * n +: 8]));
          arrivals.push_back(n);
        end

        // pair queue: the oldest hit is issued, and at most three are left waiting
        kept = 0;
        foreach (arrivals[i]) begin
          ahead = waiting[p] + kept;
          if (ahead - 1 >= PAIR_QUEUE_WAIT) begin
            queue_drops[arrivals[i]]++;
            continue;
          end
          kept++;
          tag(arrivals[i], int'(code[8 * arrivals[i] +: 8]));
        end
        if (waiting[p] + kept > 0)
          waiting[p] = waiting[p] + kept - 1;
      end
    endfunction

    // accepted tags whose time falls in a given cycle, taken once
    function int take_tags(longint at);
      int total;
      total = 0;
      if (tags_by_cycle.exists(at)) begin
        total = tags_by_cycle[at];
        tags_by_cycle.delete(at);
      end
      return total;
    endfunction

    function void end_drain();
      draining = 0;
    endfunction

    // a late drop that the testbench places itself
    function void count_late(int n);
      late_drops[n]++;
    endfunction

    function longint pending_tags();
      longint total;
      total = 0;
      for (int n = 0; n < CHANNELS; n++)
        total += expected[n].size();
      return total;
    endfunction

  endclass

  // self-check of the sweep formula on tables worked by hand
  function automatic int check_sweep_formula();
    ttm_model model;
    int faults;
    faults = 0;
    model = new();
    model.phase[0] = CAL_WINDOW;
    model.window_channel[0] = 0;
    for (int k = 0; k < 256; k++)
      model.histogram[0][k] = 0;
    model.histogram[0][100] = BIN_LIMIT;
    model.finish_window(0);
    if (model.sweep_table[0][99] != 0 || model.sweep_table[0][100] != 2047 || model.sweep_table[0][101] != 4095)
      faults++;
    for (int k = 0; k < 256; k++)
      model.histogram[1][k] = k < 128 ? 512 : 0;
    model.phase[1] = CAL_WINDOW;
    model.window_channel[1] = 1;
    model.finish_window(1);
    if (model.sweep_table[1][0] != 16 || model.sweep_table[1][1] != 48 || model.sweep_table[1][127] != 4080 || model.sweep_table[1][200] != 4095)
      faults++;
    if (model.lookup[1][256 + 1] != 16'd48 || model.lookup[1][1] != 16'd0)
      faults++;
    return faults;
  endfunction

endpackage
