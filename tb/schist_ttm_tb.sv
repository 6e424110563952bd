`timescale 1ns/1ps

module schist_ttm_tb;
  import ttm_model_pkg::*;

  localparam real REG_PERIOD_NS = 25.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;
  localparam int RING = 1024;
  localparam int REGISTER_ACCESS_LIMIT = 11;
  localparam int TABLE_ACCESS_LIMIT = 200;
  localparam int HANDSHAKE_LIMIT = 400;
  localparam int LATENCY_SLACK = 28;

  real period_ns;
  real reg_phase_ns;

  logic        core_clk;
  logic        core_rst_n;
  logic [7:0]  tdc_valid;
  logic [63:0] tdc_code;
  logic        epoch;
  logic        tag_valid;
  logic        tag_ready;
  logic [47:0] tag_time;
  logic [2:0]  tag_channel;
  logic        tag_flag;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  schist_ttm dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .tdc_valid  (tdc_valid),
    .tdc_code   (tdc_code),
    .epoch      (epoch),
    .tag_valid  (tag_valid),
    .tag_ready  (tag_ready),
    .tag_time   (tag_time),
    .tag_channel(tag_channel),
    .tag_flag   (tag_flag),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  ttm_model     model;
  random_source rng;
  string        test_name;
  bit           test_ready;
  int           seed;
  int           errors;
  bit           finished;
  longint       watchdog_cycles;

  event   cycle_done;
  longint edge_count;

  // clocks
  initial begin
    period_ns = 8.51;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    reg_phase_ns = 3.1 + 2.9 * (phase_seed % 7);
    reg_clk = 0;
    #(reg_phase_ns);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // verdict
  function automatic void fail(string text);
    errors++;
    $error("cycle %0d: %s", edge_count, text);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0 && model.stimulus_faults == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // stimulus schedule, indexed by the core_clk edge that samples it
  bit [7:0] slot_valid [RING];
  bit [7:0] slot_code [RING][8];
  int       slot_count;

  bit       traffic_on;
  bit [7:0] traffic_channels;
  int       traffic_permille [8];
  bit [7:0] hot;
  bit [7:0] dense;
  longint   dense_until [8];
  int       spacing;
  bit       bucket_on;
  int       bucket_depth;
  int       bucket_rate;
  int       tokens;
  int       burst_permille;
  int       near_pulse_permille;
  bit       budget_on;
  int       budget [8];
  longint   planned_until;
  longint   earliest_capture;
  longint   last_capture [8];

  typedef enum int {CODE_UNIFORM, CODE_SHAPED, CODE_FIXED, CODE_CRAWL, CODE_SET} code_mode_e;
  code_mode_e code_mode [8];
  int         code_shape [8];
  int         repeat_permille [8];
  int         fixed_code [8];
  longint     crawl_origin [8];
  int         crawl_period [8];
  int         code_set [8][$];
  int         last_code [8];
  int         shape_weight [2][256];
  int         shape_total [2];

  // epoch pulses
  bit     pulse_auto;
  int     pulse_min;
  int     pulse_max;
  longint next_pulse;
  longint last_pulse;
  longint pulse_queue [$];

  // tag port
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_e;
  ready_mode_e ready_mode;
  int          ready_permille;
  longint      ready_low_total;
  longint      ready_low_at [4096];

  bit          monitor_on;
  int          core_resets;
  bit          transfer_pending;
  int          transfer_mark;
  logic [47:0] transfer_time;
  logic [2:0]  transfer_channel;
  logic        transfer_flag;
  bit          hold_pending;
  int          hold_mark;
  logic [47:0] hold_time;
  logic [2:0]  hold_channel;
  logic        hold_flag;

  // scoreboard
  bit [7:0] allow_late;
  bit [7:0] allow_overflow;
  bit [7:0] late_possible;
  bit [7:0] overflow_possible;
  longint   missing [8];
  longint   transfers;
  longint   last_transfer_edge;
  longint   last_key_epoch;
  longint   last_key_time;
  int       last_key_channel;
  bit       lower_check;
  bit       upper_check;
  int       envelope_backlog;
  bit       envelope_reported;
  bit       envelope_watched;
  longint   envelope_from;
  int       bound_floor;
  int       bound_ceiling;
  int       bound_changes;

  // register port
  bit     hold_request_in_reset;
  int     reg_resets;
  realtime request_time;
  realtime acknowledge_time;
  longint  acknowledge_edge;
  realtime last_release;

  function automatic longint whole_cycles(logic [19:0] field);
    return offset_value(field) >>> 12;
  endfunction

  function automatic int positive_cycles(int n);
    longint value;
    value = offset_value(model.offset[n]);
    return value > 0 ? int'((value + 4095) / 4096) : 0;
  endfunction

  // stimulus
  function automatic int draw_code(int n, longint capture);
    int code;
    int pick;
    case (code_mode[n])
      CODE_FIXED: code = fixed_code[n];
      CODE_CRAWL: code = int'(((capture - crawl_origin[n]) / crawl_period[n]) & 255);
      CODE_SET: code = code_set[n][rng.below(code_set[n].size())];
      CODE_SHAPED: begin
        if (repeat_permille[n] > 0 && rng.chance(repeat_permille[n]))
          code = last_code[n];
        else begin
          pick = rng.below(shape_total[code_shape[n]]);
          code = 0;
          while (pick >= shape_weight[code_shape[n]][code]) begin
            pick -= shape_weight[code_shape[n]][code];
            code++;
          end
        end
      end
      default: code = rng.below(256);
    endcase
    last_code[n] = code;
    return code;
  endfunction

  function automatic void schedule_hit(int n, longint capture, int code);
    int slot;
    if (capture <= edge_count || capture >= edge_count + RING - 2) begin
      fail($sformatf("testbench schedule: hit of channel %0d at cycle %0d out of reach", n, capture));
      return;
    end
    slot = int'(capture % RING);
    if (!slot_valid[slot][n])
      slot_count++;
    slot_valid[slot][n] = 1;
    slot_code[slot][n] = 8'(code);
    if (capture > last_capture[n])
      last_capture[n] = capture;
  endfunction

  task automatic hit_at(int n, longint capture, int code);
    while (capture >= edge_count + RING - 100)
      @(cycle_done);
    schedule_hit(n, capture, code);
  endtask

  function automatic bit near_pulse(longint capture);
    return (capture >= last_pulse && capture < last_pulse + 6) || (capture >= next_pulse - 6 && capture < next_pulse + 6);
  endfunction

  function automatic void plan_tag_cycle(longint tau);
    int     start;
    bit     burst;
    int     n;
    longint capture;
    int     permille;
    bit     want;
    start = rng.below(8);
    burst = burst_permille > 0 && rng.chance(burst_permille);
    if (bucket_on) begin
      tokens += bucket_rate;
      if (tokens > bucket_depth * 1000)
        tokens = bucket_depth * 1000;
    end
    for (int i = 0; i < 8; i++) begin
      n = (start + i) % 8;
      if (!traffic_channels[n] || dense[n])
        continue;
      capture = tau - whole_cycles(model.offset[n]);
      if (capture <= edge_count || capture < earliest_capture || capture >= edge_count + RING - 4)
        continue;
      if (capture - last_capture[n] < spacing)
        continue;
      if (budget_on && budget[n] <= 0)
        continue;
      permille = traffic_permille[n];
      if (near_pulse_permille > 0 && near_pulse(capture))
        permille = near_pulse_permille;
      want = hot[n] || burst || rng.chance(permille);
      if (!want)
        continue;
      if (bucket_on && tokens < 1000)
        continue;
      if (bucket_on)
        tokens -= 1000;
      if (budget_on)
        budget[n]--;
      schedule_hit(n, capture, draw_code(n, capture));
    end
  endfunction

  function automatic int plan_lead();
    int lead;
    lead = 1;
    for (int n = 0; n < 8; n++)
      if (traffic_channels[n] && whole_cycles(model.offset[n]) + 1 > lead)
        lead = int'(whole_cycles(model.offset[n])) + 1;
    return lead;
  endfunction

  function automatic void drive_inputs();
    longint k;
    int     slot;
    bit     pulse;
    bit [7:0]  valid;
    bit [63:0] code;

    k = edge_count + 1;
    if (traffic_on)
      while (planned_until < k + plan_lead())
        plan_tag_cycle(++planned_until);
    else
      planned_until = k + plan_lead();

    slot = int'(k % RING);
    valid = slot_valid[slot];
    code = '0;
    for (int n = 0; n < 8; n++) begin
      code[8 * n +: 8] = slot_code[slot][n];
      if (valid[n])
        slot_count--;
      if (dense[n] && dense_until[n] > 0 && k > dense_until[n]) begin
        dense[n] = 0;
        dense_until[n] = 0;
      end
      if (dense[n]) begin
        valid[n] = 1;
        code[8 * n +: 8] = 8'(draw_code(n, k));
      end
    end
    slot_valid[slot] = '0;

    pulse = 0;
    if (pulse_auto && k == next_pulse)
      pulse = 1;
    while (pulse_queue.size() > 0 && pulse_queue[0] <= k) begin
      if (pulse_queue[0] == k)
        pulse = 1;
      void'(pulse_queue.pop_front());
    end
    if (pulse) begin
      if (k - last_pulse < 512 && last_pulse > 0)
        fail($sformatf("testbench schedule: epoch pulses %0d cycles apart", k - last_pulse));
      last_pulse = k;
      if (pulse_auto)
        next_pulse = k + rng.between(pulse_min, pulse_max);
    end

    tdc_valid = valid;
    tdc_code = code;
    epoch = pulse;
    model.step(k, pulse, valid, code);
  endfunction

  // scoreboard
  function automatic bit tag_matches(expected_tag_t entry, logic [47:0] time_seen, logic flag_seen);
    if (entry.flag != flag_seen)
      return 0;
    for (int i = 0; i < entry.choices; i++)
      if (entry.time_choice[i] == longint'(time_seen))
        return 1;
    return 0;
  endfunction

  function automatic string describe(expected_tag_t entry);
    string text;
    text = $sformatf("epoch %0d time %0d", entry.epoch, entry.time_choice[0]);
    for (int i = 1; i < entry.choices; i++)
      text = {text, $sformatf(" or %0d", entry.time_choice[i])};
    return {text, $sformatf(" flag %0d captured at %0d", entry.flag, entry.capture_cycle)};
  endfunction

  function automatic void accept_tag(logic [47:0] time_seen, logic [2:0] channel_seen, logic flag_seen, longint out_cycle);
    int            n;
    expected_tag_t entry;
    longint        tag_cycle;
    longint        limit;
    longint        stalled;
    int            skipped;
    n = int'(channel_seen);
    transfers++;
    last_transfer_edge = out_cycle;
    if (model.expected[n].size() == 0) begin
      fail($sformatf("unexpected tag: channel %0d time %0d flag %0d", n, time_seen, flag_seen));
      return;
    end
    if (allow_late[n] || allow_overflow[n]) begin
      while (model.expected[n].size() > 0 && !tag_matches(model.expected[n][0], time_seen, flag_seen)) begin
        missing[n]++;
        void'(model.expected[n].pop_front());
      end
      if (model.expected[n].size() == 0) begin
        fail($sformatf("tag matches no expected tag: channel %0d time %0d flag %0d", n, time_seen, flag_seen));
        return;
      end
    end else if (!tag_matches(model.expected[n][0], time_seen, flag_seen)) begin
      skipped = -1;
      for (int i = 1; i < model.expected[n].size() && i < 64 && skipped < 0; i++)
        if (tag_matches(model.expected[n][i], time_seen, flag_seen))
          skipped = i;
      if (skipped > 0) begin
        fail($sformatf("channel %0d: %0d expected tags lost, the first %s", n, skipped, describe(model.expected[n][0])));
        missing[n] += skipped;
        repeat (skipped)
          void'(model.expected[n].pop_front());
      end else
        fail($sformatf("tag mismatch on channel %0d: expected %s, seen time %0d flag %0d", n, describe(model.expected[n][0]), time_seen, flag_seen));
    end
    entry = model.expected[n].pop_front();

    if (entry.epoch < last_key_epoch ||
        (entry.epoch == last_key_epoch && (longint'(time_seen) < last_key_time ||
         (longint'(time_seen) == last_key_time && n <= last_key_channel))))
      fail($sformatf("tag out of order: channel %0d epoch %0d time %0d after channel %0d epoch %0d time %0d",
                     n, entry.epoch, time_seen, last_key_channel, last_key_epoch, last_key_time));
    last_key_epoch = entry.epoch;
    last_key_time = longint'(time_seen);
    last_key_channel = n;

    if (lower_check && model.epoch_start.exists(entry.epoch)) begin
      tag_cycle = model.epoch_start[entry.epoch] + longint'(time_seen) / FINE_PER_CYCLE;
      if (out_cycle < tag_cycle + bound_floor + 1)
        fail($sformatf("channel %0d tag of cycle %0d left at %0d, before the watermark with BOUND %0d passed it",
                       n, tag_cycle, out_cycle, bound_floor));
    end
    // low cycles count from the oldest tag that can be ahead, because a stall delays every tag stored behind it
    if (upper_check && out_cycle - entry.capture_cycle < 3000) begin
      limit = bound_ceiling + positive_cycles(n) + LATENCY_SLACK;
      stalled = ready_low_total - ready_low_at[(entry.capture_cycle - limit) % 4096];
      if (out_cycle > entry.capture_cycle + limit + stalled)
        fail($sformatf("channel %0d tag captured at %0d left at %0d, later than BOUND %0d and %0d cycles of tag_ready low allow",
                       n, entry.capture_cycle, out_cycle, bound_ceiling, stalled));
    end
  endfunction

  function automatic void allow_drops(bit [7:0] late, bit [7:0] overflow);
    allow_late = late;
    allow_overflow = overflow;
    late_possible |= late;
    overflow_possible |= overflow;
  endfunction

  function automatic void scoreboard_restart();
    late_possible = allow_late;
    overflow_possible = allow_overflow;
    last_key_epoch = -1000;
    last_key_time = 0;
    last_key_channel = -1;
    for (int n = 0; n < 8; n++)
      missing[n] = 0;
  endfunction

  // tag port monitor and driver, once a cycle at the falling edge
  function automatic void watch_tag_port();
    bit ready_next;

    if (transfer_pending && transfer_mark == core_resets)
      accept_tag(transfer_time, transfer_channel, transfer_flag, edge_count);
    transfer_pending = 0;

    if (monitor_on && core_rst_n === 1'b0 && tag_valid !== 1'b0)
      fail("tag_valid is not 0 while core_rst_n is asserted");
    if (monitor_on && core_rst_n === 1'b1) begin
      if ($isunknown(tag_valid))
        fail("tag_valid is unknown");
      if (hold_pending && hold_mark == core_resets)
        if (tag_valid !== 1'b1 || tag_time !== hold_time || tag_channel !== hold_channel || tag_flag !== hold_flag)
          fail("tag port changed while tag_ready was 0");
    end
    hold_pending = 0;

    case (ready_mode)
      READY_LOW: ready_next = 0;
      READY_RANDOM: ready_next = rng.chance(ready_permille);
      default: ready_next = 1;
    endcase
    tag_ready = ready_next;
    if (!ready_next)
      ready_low_total++;
    ready_low_at[(edge_count + 1) % 4096] = ready_low_total;

    if (monitor_on && core_rst_n === 1'b1 && tag_valid === 1'b1) begin
      if ($isunknown({tag_time, tag_channel, tag_flag}))
        fail("tag port carries unknown bits with tag_valid 1");
      if (ready_next) begin
        transfer_pending = 1;
        transfer_mark = core_resets;
        transfer_time = tag_time;
        transfer_channel = tag_channel;
        transfer_flag = tag_flag;
      end else begin
        hold_pending = 1;
        hold_mark = core_resets;
        hold_time = tag_time;
        hold_channel = tag_channel;
        hold_flag = tag_flag;
      end
    end
  endfunction

  // traffic envelope of the accepted tags, as the backlog of a server of one tag a cycle
  function automatic void watch_envelope();
    int arrivals;
    if (upper_check && !envelope_watched)
      envelope_from = edge_count;
    envelope_watched = upper_check;
    arrivals = model.take_tags(edge_count - 300);
    envelope_backlog = envelope_backlog + arrivals > 0 ? envelope_backlog + arrivals - 1 : 0;
    if (!upper_check || edge_count - 300 < envelope_from)
      envelope_backlog = 0;
    if (envelope_backlog > 7 && !envelope_reported) begin
      envelope_reported = 1;
      fail($sformatf("testbench stimulus: %0d tags above one a cycle at tag cycle %0d", envelope_backlog, edge_count - 300));
    end
  endfunction

  always @(negedge core_clk) begin
    edge_count++;
    watch_tag_port();
    drive_inputs();
    watch_envelope();
    if (watchdog_cycles > 0 && edge_count > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
    -> cycle_done;
  end

  always @(negedge reg_clk)
    if (monitor_on) begin
      if (reg_rst_n === 1'b0 && reg_ack !== 1'b0)
        fail("reg_ack is not 0 while reg_rst_n is asserted");
      if (reg_rst_n === 1'b1 && $isunknown(reg_ack))
        fail("reg_ack is unknown");
    end

  task automatic wait_cycles(int cycles);
    repeat (cycles)
      @(cycle_done);
  endtask

  // register port, four-phase from the host side, in one process that the tests call
  bit          agent_request;
  bit          agent_write;
  logic [11:0] agent_address;
  logic [31:0] agent_wdata;
  int          agent_limit;
  logic [31:0] agent_read_data;
  bit          agent_done;
  bit          eager_request;

  always begin
    int     cycles;
    longint start_cycle;
    int     resets_at_start;
    int     reg_resets_at_start;
    bit     cut;
    bit     stale;
    bit     in_reset;
    bit     reset_near;
    int     limit;

    wait (agent_request === 1'b1);
    agent_done = 0;
    cut = 0;

    @(negedge reg_clk);
    cycles = 0;
    stale = eager_request && reg_ack === 1'b1;
    while ((reg_ack !== 1'b0 && !stale) || reg_rst_n !== 1'b1) begin
      @(negedge reg_clk);
      if (++cycles > HANDSHAKE_LIMIT) begin
        fail("register port never returned to idle");
        cut = 1;
        break;
      end
    end

    if (!cut) begin
      reg_write = agent_write;
      reg_addr = agent_address;
      reg_wdata = agent_wdata;
      reg_req = 1;
      request_time = $realtime;
      start_cycle = edge_count;
      resets_at_start = core_resets;
      reg_resets_at_start = reg_resets;
      in_reset = core_rst_n !== 1'b1;
      reset_near = $realtime - last_release < 16 * REG_PERIOD_NS || stale;
      limit = reset_near && agent_limit < 2 * REGISTER_ACCESS_LIMIT ? 2 * REGISTER_ACCESS_LIMIT : agent_limit;
      cycles = 0;
      forever begin
        @(negedge reg_clk);
        cycles++;
        if (reg_rst_n !== 1'b1 && !hold_request_in_reset) begin
          cut = 1;
          break;
        end
        if (stale && reg_ack === 1'b0)
          stale = 0;
        else if (reg_ack === 1'b1 && !stale)
          break;
        if (cycles > 100000) begin
          fail($sformatf("no acknowledge for address 0x%03h", agent_address));
          cut = 1;
          break;
        end

        // an access that no reset touched and that is already late ends the run, since it may never end
        if (cycles > limit && resets_at_start == core_resets && reg_resets_at_start == reg_resets && !in_reset) begin
          fail($sformatf("access to 0x%03h not acknowledged within %0d reg_clk cycles", agent_address, limit));
          finish_run();
        end
      end
      reg_req = 0;
    end

    if (!cut) begin
      agent_read_data = reg_rdata;
      acknowledge_time = $realtime;
      acknowledge_edge = edge_count;
      if (resets_at_start == core_resets && reg_resets_at_start == reg_resets && !in_reset) begin
        if (cycles > limit)
          fail($sformatf("access to 0x%03h took %0d reg_clk cycles, more than %0d", agent_address, cycles, limit));
        if (limit == REGISTER_ACCESS_LIMIT && cycles < 5)
          fail($sformatf("access to 0x%03h took %0d reg_clk cycles, fewer than 5", agent_address, cycles));
      end
      if (agent_write && resets_at_start == core_resets)
        model.write_register(agent_address, agent_wdata, start_cycle, edge_count + 1);
      cycles = 0;
      while (!eager_request) begin
        @(negedge reg_clk);
        if (reg_ack === 1'b0 || reg_rst_n !== 1'b1)
          break;
        if (++cycles > HANDSHAKE_LIMIT) begin
          fail("reg_ack did not fall after reg_req fell");
          break;
        end
      end
      agent_done = 1;
    end
    agent_request = 0;
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input int limit, output logic [31:0] read_data, output bit done);
    forever begin
      wait (agent_request === 1'b0);
      if (agent_request === 1'b0)
        break;
    end
    agent_write = write;
    agent_address = address;
    agent_wdata = data;
    agent_limit = limit;
    agent_request = 1;
    wait (agent_request === 1'b0);
    read_data = agent_read_data;
    done = agent_done;
  endtask

  function automatic int access_limit(logic [11:0] address);
    return address >= ADDR_HISTOGRAM ? TABLE_ACCESS_LIMIT : REGISTER_ACCESS_LIMIT;
  endfunction

  task automatic write_reg(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          done;
    reg_access(1, address, data, access_limit(address), unused, done);
  endtask

  task automatic read_reg(logic [11:0] address, output logic [31:0] data);
    bit done;
    reg_access(0, address, 32'b0, access_limit(address), data, done);
  endtask

  task automatic check_reg(logic [11:0] address);
    logic [31:0] seen;
    logic [31:0] wanted;
    bit          known;
    read_reg(address, seen);
    wanted = model.read_register(address, known);
    if (known && seen !== wanted)
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, seen, wanted));
  endtask

  task automatic check_value(logic [11:0] address, logic [31:0] wanted);
    logic [31:0] seen;
    read_reg(address, seen);
    if (seen !== wanted)
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, seen, wanted));
  endtask

  // resets
  task automatic assert_reg_reset(int cycles);
    reg_rst_n = 0;
    reg_resets++;
    #(cycles * REG_PERIOD_NS);
    reg_rst_n = 1;
    last_release = $realtime;
  endtask

  // both resets fall before the first clock edge, so that a random start state is cleared at once
  task automatic power_on();
    #0.5;
    core_rst_n = 0;
    reg_rst_n = 0;
    core_resets++;
    reg_resets++;
    model.reset();
    #(4 * REG_PERIOD_NS);
    monitor_on = 1;
    #(4 * REG_PERIOD_NS);
    @(cycle_done);
    core_rst_n = 1;
    reg_rst_n = 1;
    model.release_reset();
    wait_cycles(8);
  endtask

  // quiet the inputs until no scheduled hit is left
  task automatic stop_traffic();
    traffic_on = 0;
    dense = '0;
    while (slot_count > 0)
      @(cycle_done);
    wait_cycles(16);
  endtask

  task automatic pulse_now(int lead);
    longint at;
    at = edge_count + lead;
    pulse_queue.push_back(at);
    wait_cycles(lead + 1);
  endtask

  task automatic start_epochs(int low, int high);
    while (pulse_queue.size() > 0)
      @(cycle_done);
    pulse_min = low;
    pulse_max = high;
    next_pulse = last_pulse + rng.between(low, high);
    if (next_pulse <= edge_count + 2)
      next_pulse = edge_count + 2 + rng.between(0, 50);
    pulse_auto = 1;
  endtask

  task automatic stop_epochs();
    pulse_auto = 0;
  endtask

  // first pulse after a core reset gives the count origin
  task automatic origin_pulse();
    int lead;
    lead = 4;
    if (last_pulse > 0 && last_pulse + 520 > edge_count + lead)
      lead = int'(last_pulse + 520 - edge_count);
    pulse_now(lead);
    earliest_capture = last_pulse + 140;
  endtask

  // traffic waits until every calibration window is open
  task automatic wait_windows_open();
    bit waiting;
    do begin
      @(cycle_done);
      waiting = 0;
      for (int p = 0; p < 4; p++)
        if (model.phase[p] == CAL_CLEAR || (model.phase[p] == CAL_WINDOW && edge_count <= model.phase_late[p] + 2))
          waiting = 1;
    end while (waiting);
  endtask

  task automatic set_offsets(longint values [8]);
    logic [31:0] control;
    bit known;
    control = model.read_register(ADDR_CONTROL, known);
    if (control[7:0] != 0)
      write_reg(ADDR_CONTROL, {control[31:8], 8'h00});
    for (int n = 0; n < 8; n++)
      write_reg(ADDR_OFFSET + 12'(n), 32'(values[n]) & 32'h000f_ffff);
    if (control[7:0] != 0)
      write_reg(ADDR_CONTROL, control);
  endtask

  // flush and counters
  function automatic bit strict_pending();
    for (int n = 0; n < 8; n++)
      if (!allow_late[n] && !allow_overflow[n] && model.expected[n].size() > 0)
        return 1;
    return 0;
  endfunction

  task automatic flush(int limit);
    ready_mode_e saved;
    int waited;
    stop_traffic();
    saved = ready_mode;
    ready_mode = READY_HIGH;
    waited = 0;
    while (strict_pending() && waited < limit) begin
      @(cycle_done);
      waited++;
    end
    if (allow_late != 0 || allow_overflow != 0)
      for (waited = 0; waited < 300 && model.pending_tags() > 0; waited++)
        @(cycle_done);
    wait_cycles(12);
    for (int n = 0; n < 8; n++) begin
      if (model.expected[n].size() > 0 && !allow_late[n] && !allow_overflow[n])
        fail($sformatf("channel %0d: %0d expected tags never left, first %s", n, model.expected[n].size(), describe(model.expected[n][0])));
      missing[n] += model.expected[n].size();
      model.expected[n].delete();
    end
    if (tag_valid === 1'b1)
      fail("tag_valid still 1 after every expected tag left");
    ready_mode = saved;
  endtask

  longint late_seen [8];
  longint overflow_seen [8];

  task automatic check_counters();
    logic [31:0] seen;
    logic [31:0] wanted;
    bit known;
    for (int n = 0; n < 8; n++) begin
      for (int k = 0; k < 7; k++) begin
        read_reg(counter_address(n, k), seen);
        wanted = model.read_register(counter_address(n, k), known);
        if (k == COUNT_LATE)
          late_seen[n] = seen;
        else if (k == COUNT_OVERFLOW)
          overflow_seen[n] = seen;
        else if (seen !== wanted)
          fail($sformatf("channel %0d counter %0d reads %0d, expected %0d", n, k, seen, wanted));
      end
      if (late_seen[n][31:16] != 0 || overflow_seen[n][31:16] != 0)
        fail($sformatf("channel %0d: bits 31 to 16 of LATE_DROPS or OVERFLOW_DROPS are set", n));
      if (!late_possible[n] && late_seen[n] != (model.late_drops[n] & 16'hffff))
        fail($sformatf("channel %0d: LATE_DROPS %0d, expected %0d", n, late_seen[n], model.late_drops[n]));
      if (!overflow_possible[n] && overflow_seen[n] != 0)
        fail($sformatf("channel %0d: OVERFLOW_DROPS %0d, expected 0", n, overflow_seen[n]));
      if ((late_possible[n] || overflow_possible[n]) && ((late_seen[n] + overflow_seen[n]) & 16'hffff) != ((model.late_drops[n] + missing[n]) & 16'hffff))
        fail($sformatf("channel %0d: %0d tags lost, LATE_DROPS %0d and OVERFLOW_DROPS %0d", n,
                       model.late_drops[n] + missing[n], late_seen[n], overflow_seen[n]));
    end
    for (int p = 0; p < 4; p++)
      check_reg(ADDR_PAIR_COUNT + 12'(p));
  endtask

  task automatic set_bound(int value);
    int previous;
    previous = model.bound;
    bound_floor = previous < value ? previous : value;
    bound_ceiling = previous > value ? previous : value;
    bound_changes++;
    write_reg(ADDR_BOUND, 32'(value));
    fork
      begin
        int change;
        change = bound_changes;
        wait_cycles(value + 64);
        if (change == bound_changes) begin
          bound_floor = value;
          bound_ceiling = value;
        end
      end
    join_none
  endtask

  // bring-up shared by the runs
  task automatic bring_up();
    power_on();
    scoreboard_restart();
    origin_pulse();
  endtask

  function automatic void traffic_defaults();
    traffic_on = 0;
    traffic_channels = 8'hff;
    hot = '0;
    dense = '0;
    spacing = 3;
    bucket_on = 1;
    bucket_depth = 6;
    bucket_rate = 1000;
    tokens = 0;
    burst_permille = 0;
    near_pulse_permille = 0;
    budget_on = 0;
    for (int n = 0; n < 8; n++) begin
      traffic_permille[n] = 100;
      code_mode[n] = CODE_UNIFORM;
      code_shape[n] = n % 2;
      repeat_permille[n] = 0;
      fixed_code[n] = 0;
      crawl_origin[n] = 0;
      crawl_period[n] = 2;
      last_code[n] = 0;
      budget[n] = 0;
      dense_until[n] = 0;
    end
  endfunction

  function automatic void set_rate(int permille);
    for (int n = 0; n < 8; n++)
      traffic_permille[n] = permille;
  endfunction

  // offsets spread over o cycles below zero and p above, with both ends taken
  function automatic void draw_offsets(int o, int p, output longint values [8]);
    int low_channel;
    int high_channel;
    low_channel = rng.below(8);
    high_channel = (low_channel + 1 + rng.below(7)) % 8;
    for (int n = 0; n < 8; n++)
      values[n] = rng.between(-o * 4096, p * 4096);
    values[low_channel] = -o * 4096;
    values[high_channel] = p * 4096;
  endfunction

  // code density of a delay line: uneven bins, the top codes never reached
  function automatic void make_shapes();
    for (int s = 0; s < 2; s++) begin
      shape_total[s] = 0;
      for (int k = 0; k < 256; k++) begin
        shape_weight[s][k] = k < 6 + 3 * s || k > 215 - 11 * s ? 0 : rng.between(1, 9 + 6 * s);
        shape_total[s] += shape_weight[s][k];
      end
    end
  endfunction

  task automatic run_traffic(int cycles);
    traffic_on = 1;
    wait_cycles(cycles);
  endtask

  // workload: sustained rate and merge rate
  task automatic test_workload();
    longint values [8];
    longint start_transfers;
    longint start_offered;
    longint start_cycle;
    longint backlog;
    longint drained_at;
    longint base;
    longint offered;
    real    microseconds;

    // the full offset spread of the operating range at the largest BOUND that depth 10 allows
    bring_up();
    draw_offsets(17, 0, values);
    set_offsets(values);
    set_bound(25);
    write_reg(ADDR_DEAD_TIME, 32'd8192);
    write_reg(ADDR_AFTERPULSE, 32'(30 * 4096));
    write_reg(ADDR_CONTROL, 32'h1ff);
    wait_windows_open();
    start_epochs(4000, 6000);
    for (int n = 0; n < 8; n++)
      code_mode[n] = CODE_SHAPED;
    set_rate(150);
    burst_permille = 20;
    upper_check = 1;
    run_traffic(3000);

    start_transfers = transfers;
    start_offered = 0;
    for (int n = 0; n < 8; n++)
      start_offered += model.hits_offered[n];
    start_cycle = edge_count;
    wait_cycles(20000);
    microseconds = (edge_count - start_cycle) * period_ns / 1000.0;
    offered = -start_offered;
    for (int n = 0; n < 8; n++)
      offered += model.hits_offered[n];
    $display("workload: %0d hits offered and %0d tags delivered in %0d cycles", offered, transfers - start_transfers, edge_count - start_cycle);
    $display("FIGURE sustained_mhits_per_s %0.2f", (transfers - start_transfers) / microseconds);
    if (offered < 0.851 * (edge_count - start_cycle))
      fail($sformatf("workload offered %0d hits in %0d cycles, under 100 M hits/s", offered, edge_count - start_cycle));

    // backlog: one hit a cycle in turn on the channels while tag_ready is low
    stop_traffic();
    ready_mode = READY_LOW;
    base = edge_count + 4;
    for (int i = 0; i < 56; i++)
      schedule_hit(i % 8, base + i, draw_code(i % 8, base + i));
    wait_cycles(56 + 22 + 40);
    backlog = model.pending_tags();
    start_transfers = transfers;
    ready_mode = READY_HIGH;
    start_cycle = edge_count + 1;
    drained_at = 0;
    for (int i = 0; i < 4 * backlog + 100 && drained_at == 0; i++) begin
      @(cycle_done);
      if (transfers - start_transfers >= backlog)
        drained_at = edge_count;
    end
    if (drained_at == 0)
      fail($sformatf("backlog of %0d tags did not drain", backlog));
    else begin
      // tag_ready is driven high at the falling edge start_cycle and a transfer is counted at the falling
      // edge after its rising edge, so the backlog took drained_at - start_cycle rising edges
      microseconds = (drained_at - start_cycle) * period_ns / 1000.0;
      $display("workload: backlog of %0d tags left in %0d cycles", backlog, drained_at - start_cycle);
      $display("FIGURE merge_mtags_per_s %0.2f", backlog / microseconds);
    end

    run_traffic(1500);
    flush(2000);
    check_counters();
  endtask

  // traffic on all channels with offsets inside the operating range
  task automatic test_traffic();
    longint values [8];
    int     o;
    int     p;
    int     dead;
    logic [31:0] word;

    bring_up();
    p = seed % 2 == 0 ? 3 : 0;
    o = rng.between(8, 17 - p);
    draw_offsets(o, p, values);
    set_offsets(values);
    set_bound(rng.between(o + 8, 25 - p));
    dead = rng.between(4 * 4096, 12 * 4096);
    write_reg(ADDR_DEAD_TIME, 32'(dead));
    write_reg(ADDR_AFTERPULSE, 32'(dead + rng.between(10 * 4096, 60 * 4096)));
    write_reg(ADDR_CONTROL, 32'hff);
    start_epochs(700, 3000);
    for (int n = 1; n < 8; n += 2)
      code_mode[n] = CODE_SHAPED;

    set_rate(150);
    burst_permille = 30;
    upper_check = 1;
    run_traffic(5000);

    // random back-pressure
    ready_mode = READY_RANDOM;
    ready_permille = 650;
    set_rate(60);
    burst_permille = 10;
    run_traffic(4000);
    ready_mode = READY_HIGH;

    // a disabled channel forgets its last tag, and OFFSET takes writes only while disabled
    stop_traffic();
    wait_cycles(40);
    write_reg(ADDR_DEAD_TIME, 32'(250 * 4096));
    wait_cycles(20);
    schedule_hit(3, edge_count + 5, rng.below(256));
    schedule_hit(4, edge_count + 5, rng.below(256));
    wait_cycles(30);
    write_reg(ADDR_CONTROL, 32'hf7);
    write_reg(ADDR_OFFSET + 12'd3, 32'(rng.between(-o * 4096, p * 4096)) & 32'h000f_ffff);
    write_reg(ADDR_OFFSET + 12'd5, 32'h0000_1234);
    check_reg(ADDR_OFFSET + 12'd3);
    check_reg(ADDR_OFFSET + 12'd5);
    write_reg(ADDR_CONTROL, 32'hff);
    wait_cycles(4);
    schedule_hit(3, edge_count + 5, rng.below(256));
    schedule_hit(4, edge_count + 5, rng.below(256));
    wait_cycles(40);
    write_reg(ADDR_DEAD_TIME, 32'(dead));

    // tables loaded by the host on channels 1 and 6
    for (int n = 1; n < 8; n += 5) begin
      code_mode[n] = CODE_SET;
      code_set[n].delete();
      for (int i = 0; i < 12; i++) begin
        code_set[n].push_back(rng.below(256));
        word = rng.word();
        write_reg(lookup_address(n, code_set[n][i]), word);
      end
    end
    check_reg(lookup_address(1, code_set[1][0]));
    check_reg(lookup_address(6, code_set[6][3]));
    write_reg(ADDR_TABLE_SELECT, 32'h42);
    set_rate(150);
    run_traffic(2500);

    // switching tables and rewriting a word in traffic, with the windows off so that no verdict hangs on it
    stop_traffic();
    write_reg(ADDR_DEAD_TIME, 32'd0);
    write_reg(ADDR_AFTERPULSE, 32'd0);
    run_traffic(300);
    model.open_select_change(8'h42);
    write_reg(ADDR_TABLE_SELECT, 32'h00);
    wait_cycles(30);
    model.settle();
    run_traffic(600);
    model.open_select_change(8'h42);
    write_reg(ADDR_TABLE_SELECT, 32'h42);
    wait_cycles(30);
    model.settle();
    word = rng.word();
    model.announce_word(6, code_set[6][0], word[15:0]);
    write_reg(lookup_address(6, code_set[6][0]), word);
    wait_cycles(30);
    model.settle();
    run_traffic(600);
    stop_traffic();
    write_reg(ADDR_DEAD_TIME, 32'(dead));
    write_reg(ADDR_AFTERPULSE, 32'(dead + rng.between(10 * 4096, 60 * 4096)));

    // BOUND moved in traffic inside the range
    for (int i = 0; i < 6; i++) begin
      set_bound(rng.between(o + 8, 25 - p));
      run_traffic(300);
    end

    flush(2000);
    check_counters();
    check_reg(ADDR_CONTROL);
    check_reg(ADDR_TABLE_SELECT);
    check_reg(ADDR_STATUS);
  endtask

  // random back-pressure, then a stall across three epoch pulses
  task automatic test_backpressure();
    longint values [8];
    longint first;
    longint kept_offset;
    longint kept_offset_3;
    longint kept_offset_4;
    int     waited;

    bring_up();
    draw_offsets(6, 0, values);
    set_offsets(values);
    set_bound(16);
    write_reg(ADDR_DEAD_TIME, 32'(5 * 4096));
    write_reg(ADDR_AFTERPULSE, 32'(20 * 4096));
    write_reg(ADDR_CONTROL, 32'hff);
    start_epochs(600, 1500);
    upper_check = 1;

    ready_mode = READY_RANDOM;
    ready_permille = 500;
    set_rate(45);
    burst_permille = 10;
    run_traffic(6000);
    ready_mode = READY_HIGH;

    stop_traffic();
    stop_epochs();
    first = last_pulse + 530;
    if (first < edge_count + 20)
      first = edge_count + 20;
    pulse_queue.push_back(first);
    pulse_queue.push_back(first + 540);
    pulse_queue.push_back(first + 1070);
    pulse_queue.push_back(first + 1590);
    wait_cycles(int'(first - edge_count) + 5);

    // stall inside the first epoch, with few enough hits that no queue fills
    budget_on = 1;
    for (int n = 0; n < 8; n++)
      budget[n] = 6;
    set_rate(20);
    traffic_on = 1;
    wait_cycles(55);
    ready_mode = READY_LOW;
    upper_check = 0;
    model.predict_drain = 1;
    for (int n = 0; n < 8; n++)
      schedule_hit(n, edge_count + 40 + 3 * n, rng.below(256));
    wait_cycles(int'(first + 1070 - edge_count));

    // draining from the third pulse on
    if (!model.draining)
      fail("testbench: the stall was expected to start a drain");
    lower_check = 0;
    budget_on = 0;
    set_rate(60);
    wait_cycles(100);
    check_reg(ADDR_STATUS);
    wait_cycles(int'(first + 1590 - edge_count) + 100);
    check_reg(ADDR_STATUS);
    stop_traffic();
    ready_mode = READY_HIGH;
    waited = 0;
    while (model.pending_tags() > 0 && waited < 600) begin
      @(cycle_done);
      waited++;
    end
    wait_cycles(40);
    model.end_drain();
    model.predict_drain = 0;
    check_reg(ADDR_STATUS);
    for (int n = 0; n < 8; n++)
      check_reg(counter_address(n, COUNT_STALL));

    // a short drain: the stale tag leaves with the pulse while hits are still on their way to their queues.
    // Channel 3's tag reached its queue before the pulse, and channel 4's older tag (offset -8 cycles,
    // inside the operating range) was still in flight, so channel 4's tag leaves first. Channel 5's tag
    // (offset -24 cycles) reaches its queue below the watermark that the drain holds and is dropped as
    // late, as in normal operation.
    kept_offset = values[5];
    kept_offset_3 = values[3];
    kept_offset_4 = values[4];
    values[3] = 0;
    values[4] = -8 * 4096;
    values[5] = -24 * 4096;
    set_offsets(values);
    first = last_pulse + 530;
    if (first < edge_count + 20)
      first = edge_count + 20;
    pulse_queue.push_back(first);
    pulse_queue.push_back(first + 540);
    pulse_queue.push_back(first + 1080);
    ready_mode = READY_LOW;
    model.predict_drain = 1;
    hit_at(2, first + 100, rng.below(256));
    hit_at(3, first + 1072, rng.below(256));
    hit_at(4, first + 1078, rng.below(256));
    hit_at(5, first + 1078, rng.below(256));
    while (edge_count < first + 1078)
      @(cycle_done);
    ready_mode = READY_HIGH;
    wait_cycles(2);
    if (last_transfer_edge != first + 1080)
      fail("testbench: the stale tag did not leave at the pulse");
    while (edge_count < first + 1086)
      @(cycle_done);
    if (model.expected[5].size() != 1)
      fail("channel 5's tag below the held watermark was not dropped as late");
    else
      void'(model.expected[5].pop_front());
    model.count_late(5);
    wait_cycles(54);
    if (!model.draining)
      fail("testbench: the stale tag was expected to start a drain");
    model.end_drain();
    model.predict_drain = 0;
    check_reg(ADDR_STATUS);
    check_reg(counter_address(5, COUNT_LATE));
    values[3] = kept_offset_3;
    values[4] = kept_offset_4;
    values[5] = kept_offset;
    set_offsets(values);

    lower_check = 1;
    upper_check = 1;
    start_epochs(600, 1500);
    set_rate(110);
    run_traffic(4000);
    flush(2000);
    check_counters();
  endtask
  // epoch pulses with negative and positive offsets
  task automatic test_epochs();
    longint values [8];
    longint base;
    logic [31:0] control;

    // a negative sum in the first epoch after reset has no previous epoch and is late
    power_on();
    scoreboard_restart();
    write_reg(ADDR_OFFSET + 12'd1, 32'(-127 * 4096) & 32'h000f_ffff);
    write_reg(ADDR_CONTROL, 32'h02);
    schedule_hit(1, edge_count + 3, rng.below(256));
    wait_cycles(40);
    origin_pulse();
    write_reg(ADDR_CONTROL, 32'h00);

    values = '{0, -3 * 4096 - 1000, -7 * 4096, -5 * 4096 - 2048, -14 * 4096, -2 * 4096, -9 * 4096 - 1024, 3 * 4096};
    set_offsets(values);
    set_bound(23);
    write_reg(ADDR_DEAD_TIME, 32'(20 * 4096));
    write_reg(ADDR_AFTERPULSE, 32'(80 * 4096));
    write_reg(ADDR_CONTROL, 32'hff);
    start_epochs(512, 620);
    near_pulse_permille = 500;
    set_rate(80);
    burst_permille = 20;
    upper_check = 1;
    run_traffic(7000);

    // crafted hits: quiet channels, verdicts across a pulse, positive offset at an epoch end
    stop_traffic();
    stop_epochs();
    near_pulse_permille = 0;
    write_reg(ADDR_DEAD_TIME, 32'(250 * 4096));
    write_reg(ADDR_AFTERPULSE, 32'(255 * 4096));
    base = last_pulse + 520;
    if (base < edge_count + 300)
      base = edge_count + 300;
    for (int i = 0; i < 7; i++)
      pulse_queue.push_back(base + 530 * i);
    pulse_queue.push_back(base + 6 * 530 + 800);
    hit_at(5, base + 100, 17);
    hit_at(6, base + 100, 18);
    hit_at(3, base + 530 - 200, 40);
    hit_at(2, base + 530 - 2, 30);
    hit_at(2, base + 530 + 2, 31);
    hit_at(3, base + 530 + 52, 41);
    hit_at(5, base + 2 * 530 + 101, 19);
    hit_at(7, base + 3 * 530 - 1, 250);
    hit_at(4, base + 3 * 530, 50);
    hit_at(0, base + 3 * 530, 0);
    hit_at(1, base + 3 * 530, 255);
    hit_at(4, base + 3 * 530 + 3, 51);
    wait_cycles(int'(base + 3 * 530 + 200 - edge_count));
    check_reg(ADDR_STATUS);
    hit_at(6, base + 4 * 530 + 101, 20);
    wait_cycles(int'(base + 4 * 530 + 200 - edge_count));
    check_reg(ADDR_STATUS);

    // four epochs after their last tags, with the same sequence number and close counts
    hit_at(1, base + 6 * 530 + 600, 200);
    hit_at(7, base + 6 * 530 + 600, 201);
    hit_at(0, base + 6 * 530 + 800 + 50, 202);
    wait_cycles(int'(base + 6 * 530 + 800 + 200 - edge_count));
    check_reg(ADDR_STATUS);

    write_reg(ADDR_DEAD_TIME, 32'(20 * 4096));
    write_reg(ADDR_AFTERPULSE, 32'(80 * 4096));
    start_epochs(512, 620);
    near_pulse_permille = 500;
    run_traffic(2500);
    flush(2000);
    check_counters();
  endtask

  // both ends of the operating range, and beyond it
  task automatic test_range();
    longint values [8];

    bring_up();
    write_reg(ADDR_DEAD_TIME, 32'(2 * 4096));
    write_reg(ADDR_AFTERPULSE, 32'(10 * 4096));
    start_epochs(2000, 4000);
    set_rate(110);
    upper_check = 1;

    // whole-cycle offsets keep bursts of eight inside the envelope
    bucket_depth = 8;
    burst_permille = 60;

    // spread of 17 cycles at BOUND 25, the most negative channel at peak rate
    for (int n = 0; n < 8; n++)
      values[n] = -4096 * rng.between(0, 17);
    values[0] = 0;
    values[5] = -17 * 4096;
    set_offsets(values);
    set_bound(25);
    write_reg(ADDR_CONTROL, 32'hff);
    hot = 8'h20;
    run_traffic(3000);

    // BOUND at 3 * depth - 5, the offset-0 channel at peak rate
    hot = 8'h01;
    set_bound(25);
    run_traffic(3000);

    // a positive offset of two cycles
    stop_traffic();
    for (int n = 0; n < 8; n++)
      values[n] = -4096 * rng.between(-2, 12);
    values[3] = 2 * 4096;
    values[6] = -12 * 4096;
    set_offsets(values);
    set_bound(20);
    hot = 8'h08;
    run_traffic(2000);
    set_bound(23);
    run_traffic(2000);

    // BOUND raised and lowered in traffic
    hot = '0;
    for (int i = 0; i < 10; i++) begin
      set_bound(rng.between(20, 23));
      run_traffic(250);
    end

    // beyond the range: one channel late, one overflowing
    stop_traffic();
    bucket_depth = 6;
    for (int n = 0; n < 8; n++)
      values[n] = rng.between(-10 * 4096, 0);
    values[2] = -20 * 4096;
    values[5] = 12 * 4096;
    set_offsets(values);
    set_bound(20);
    allow_drops(8'h04, 8'h20);
    upper_check = 0;
    hot = 8'h20;
    run_traffic(3000);

    // BOUND lowered below the spread: channels further than 2 cycles below zero may be late
    for (int n = 0; n < 8; n++)
      if (values[n] < -2 * 4096)
        allow_drops(allow_late | 8'(1 << n), allow_overflow);
    set_bound(12);
    run_traffic(2000);

    flush(2000);
    check_counters();
    if (late_seen[2] == 0)
      fail("channel 2 beyond the range shows no LATE_DROPS");
    if (overflow_seen[5] == 0)
      fail("channel 5 beyond the range shows no OVERFLOW_DROPS");
  endtask

  // pair contention and double hits that overrun the pair queue
  task automatic test_contention();
    longint values [8];
    longint t;
    int     p;
    int     length;
    int     code;
    int     codes_used [4][$];

    bring_up();
    for (int n = 0; n < 8; n++)
      values[n] = rng.between(-3 * 4096, 0);
    set_offsets(values);
    set_bound(16);
    write_reg(ADDR_DEAD_TIME, 32'd6000);
    write_reg(ADDR_AFTERPULSE, 32'(3 * 4096));
    wait_cycles(300);
    write_reg(ADDR_CONTROL, 32'h1ff);
    wait_windows_open();
    start_epochs(1500, 3000);

    // both channels of a pair in one cycle
    t = edge_count + 10;
    for (int i = 0; i < 500; i++) begin
      p = rng.below(4);
      code = rng.below(256);
      schedule_hit(2 * p, t, code);
      schedule_hit(2 * p + 1, t, rng.chance(300) ? code : rng.below(256));
      codes_used[p].push_back(code);
      t += 4;
      if (t > edge_count + RING - 20) begin
        wait_cycles(int'(t - edge_count - 200));
      end
    end
    wait_cycles(int'(t - edge_count) + 20);

    // double hits one and two cycles apart on both channels of a pair
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1) begin
        stop_traffic();
        write_reg(ADDR_DEAD_TIME, 32'd0);
        write_reg(ADDR_AFTERPULSE, 32'd0);
      end
      t = edge_count + 10;
      for (int i = 0; i < 150; i++) begin
        p = rng.below(4);
        length = rng.between(1, 6);
        code = rng.below(256);
        codes_used[p].push_back(code);
        for (int j = 0; j < length; j++) begin
          if (!rng.chance(400))
            code = rng.below(256);
          schedule_hit(2 * p, t + j, code);
          schedule_hit(2 * p + 1, t + j, rng.chance(500) ? code : rng.below(256));
        end
        t += length + rng.between(14, 24);
        p = rng.below(8);
        code = rng.below(256);
        codes_used[p / 2].push_back(code);
        schedule_hit(p, t, code);
        schedule_hit(p, t + rng.between(1, 2), code);
        t += 12;
        if (t > edge_count + RING - 40)
          wait_cycles(int'(t - edge_count - 300));
      end
      wait_cycles(int'(t - edge_count) + 20);
    end

    flush(2000);
    check_counters();

    // histogram of the channel under calibration in each pair
    for (p = 0; p < 4; p++)
      for (int i = 0; i < 10 && i < codes_used[p].size(); i++)
        check_reg(histogram_address(p, codes_used[p][i]));
    for (p = 0; p < 4; p++)
      check_reg(histogram_address(p, rng.below(256)));
  endtask
  task automatic wait_for_sweep(int p, int n, output longint last_hit);
    last_hit = 0;
    while (!(model.phase[p] == CAL_SWEEP && model.last_window[p] == n % 2)) begin
      @(cycle_done);
      if (!dense[n])
        return;
    end
    dense[n] = 0;
    last_hit = model.last_sample_cycle[p];
  endtask

  task automatic await_sweep(int p);
    logic [31:0] seen;
    longint      start;
    start = edge_count;
    forever begin
      read_reg(ADDR_PAIR_COUNT + 12'(p), seen);
      if (longint'(seen[15:0]) == ((model.sweeps[p] + 1) & 16'hffff)) begin
        model.finish_sweep(p);
        return;
      end
      if (edge_count - start > 4000) begin
        fail($sformatf("pair %0d: no sweep ended within 4000 cycles of its window", p));
        return;
      end
    end
  endtask

  // lookups of the swept channel that stay a few words ahead of the sweep, so that its writes are held
  function automatic void start_crawl(int n, longint last_hit);
    code_mode[n] = CODE_CRAWL;
    crawl_origin[n] = last_hit - 20;
    crawl_period[n] = 2;
    dense_until[n] = last_hit + 200;
  endfunction

  task automatic check_table(int n, int step);
    for (int code = 0; code < 256; code += step)
      check_reg(lookup_address(n, code));
  endtask

  // code-density calibration with collisions between sweep and lookups
  task automatic test_calibrate();
    longint end_0;
    longint end_6;
    int     pause_codes [$];

    bring_up();
    wait_cycles(300);
    set_bound(10);
    write_reg(ADDR_CAL_TIMEOUT, 32'd100);
    write_reg(ADDR_CONTROL, 32'h141);
    wait_cycles(20);
    start_epochs(4000, 6000);
    allow_drops('0, 8'h41);
    code_mode[0] = CODE_SHAPED;
    code_shape[0] = 0;
    repeat_permille[0] = 150;
    code_mode[6] = CODE_SHAPED;
    code_shape[6] = 1;
    repeat_permille[6] = 100;
    dense[0] = 1;
    wait_cycles(1000);
    dense[6] = 1;

    // host table for channel 6 while its window fills
    for (int code = 0; code < 256; code++)
      write_reg(lookup_address(6, code), rng.word());
    model.open_select_change(8'h40);
    write_reg(ADDR_TABLE_SELECT, 32'h40);
    wait_cycles(30);
    model.settle();
    for (int i = 0; i < 6; i++)
      check_reg(lookup_address(6, rng.below(256)));

    // histogram read in a pause of channel 0
    wait_cycles(20000);
    dense[0] = 0;
    wait_cycles(12);
    for (int k = 0; k < 256 && pause_codes.size() < 4; k++)
      if (shape_weight[0][k] > 7)
        pause_codes.push_back(k);
    foreach (pause_codes[i])
      check_reg(histogram_address(0, pause_codes[i]));
    dense[0] = 1;

    wait_for_sweep(0, 0, end_0);
    await_sweep(0);
    wait_for_sweep(3, 6, end_6);
    if (end_6 == 0)
      fail("testbench: channel 6 stopped before its window ended");

    // lookups that stay a word ahead of the sweep, three cycles on each word, and register writes during the sweep
    code_mode[6] = CODE_CRAWL;
    crawl_origin[6] = end_6 - 20;
    crawl_period[6] = 3;
    dense_until[6] = end_6 + 260;
    dense[6] = 1;
    write_reg(ADDR_CONTROL, 32'h041);
    model.open_select_change(8'h40);
    write_reg(ADDR_TABLE_SELECT, 32'h01);
    model.announce_word(6, 5, 16'ha5a5);
    write_reg(lookup_address(6, 5), 32'h0000_a5a5);
    await_sweep(3);
    wait_cycles(30);
    model.settle();

    check_reg(ADDR_CONTROL);
    check_reg(ADDR_TABLE_SELECT);
    for (int p = 0; p < 4; p++)
      check_reg(ADDR_PAIR_COUNT + 12'(p));
    check_table(0, 1);
    check_table(6, 1);
    while (model.phase[0] == CAL_CLEAR)
      @(cycle_done);
    foreach (pause_codes[i])
      check_reg(histogram_address(0, pause_codes[i]));
    for (int i = 0; i < 4; i++)
      check_reg(histogram_address(3, rng.below(256)));

    // tags through the new tables
    flush(2000);
    allow_drops('0, '0);
    for (int n = 0; n < 8; n++)
      code_mode[n] = CODE_UNIFORM;
    write_reg(ADDR_DEAD_TIME, 32'(4 * 4096));
    write_reg(ADDR_AFTERPULSE, 32'(20 * 4096));
    write_reg(ADDR_CONTROL, 32'h0ff);
    set_rate(90);
    upper_check = 1;
    run_traffic(3000);
    flush(2000);
    check_counters();
  endtask

  // a dark channel, a weak channel and a saturated bin beside calibrated partners
  task automatic test_dark();
    longint end_0;
    longint end_3;
    longint end_5;
    longint start;
    int     weak_codes [$];
    bit [2:0] running;
    logic [31:0] counts;

    bring_up();
    wait_cycles(300);
    set_bound(10);
    write_reg(ADDR_CAL_TIMEOUT, 32'd0);
    write_reg(ADDR_CONTROL, 32'h13c);

    // weak channel 4 leaves counts behind when its window times out
    start = model.phase_late[2];
    while (edge_count < start + 80)
      @(cycle_done);
    for (int i = 0; i < 250; i++) begin
      weak_codes.push_back(draw_code(4, 0));
      schedule_hit(4, edge_count + 10 + 2 * i, weak_codes[i]);
    end
    wait_cycles(520);
    for (int i = 0; i < 6; i++)
      check_reg(histogram_address(2, weak_codes[i]));

    while (model.timeouts[1] == 0 || model.timeouts[2] == 0)
      @(cycle_done);
    write_reg(ADDR_CAL_TIMEOUT, 32'd80);
    check_reg(ADDR_PAIR_COUNT + 12'd1);
    check_reg(ADDR_PAIR_COUNT + 12'd2);
    while (model.phase[1] != CAL_WINDOW || model.phase[2] != CAL_WINDOW)
      @(cycle_done);
    wait_cycles(10);
    for (int i = 0; i < 6; i++)
      check_reg(histogram_address(2, weak_codes[i]));

    // full windows for channels 3 and 5, and one bin saturated on channel 0
    write_reg(ADDR_CONTROL, 32'h13d);
    wait_cycles(20);
    allow_drops('0, 8'h29);
    code_mode[3] = CODE_SHAPED;
    code_shape[3] = 0;
    code_mode[5] = CODE_SHAPED;
    code_shape[5] = 1;
    repeat_permille[5] = 250;
    code_mode[0] = CODE_FIXED;
    fixed_code[0] = 100;
    dense[0] = 1;
    dense[3] = 1;
    dense[5] = 1;
    running = 3'b111;
    while (running != 0) begin
      @(cycle_done);
      if (running[0] && model.phase[0] == CAL_SWEEP) begin
        dense[0] = 0;
        running[0] = 0;
      end
      if (running[1] && model.phase[1] == CAL_SWEEP) begin
        start_crawl(3, model.last_sample_cycle[1]);
        running[1] = 0;
      end
      if (running[2] && model.phase[2] == CAL_SWEEP) begin
        start_crawl(5, model.last_sample_cycle[2]);
        running[2] = 0;
      end
    end

    // a table write that waits for the sweep is cut by reg_rst_n, and the next request reads another word
    fork
      cut_access(1, lookup_address(4, 77), 32'h0000_0bad);
      begin
        wait (reg_req === 1'b1);
        #(3 * REG_PERIOD_NS + 7.0);
        assert_reg_reset(REG_RESET_CYCLES);
      end
    join
    if (access_done)
      fail("table write cut by reg_rst_n was acknowledged");
    check_reg(lookup_address(5, weak_codes[0]));
    check_reg(histogram_address(1, 40));
    for (int p = 0; p < 3; p++)
      await_sweep(p);
    wait_cycles(20);
    model.settle();
    for (int p = 0; p < 4; p++)
      check_reg(ADDR_PAIR_COUNT + 12'(p));
    check_reg(ADDR_TABLE_SELECT);
    check_table(3, 1);
    check_table(5, 1);
    foreach (weak_codes[i])
      if (i < 4)
        check_reg(lookup_address(5, weak_codes[i]));
    check_reg(lookup_address(0, 0));
    check_reg(lookup_address(0, 99));
    check_reg(lookup_address(0, 100));
    check_reg(lookup_address(0, 101));
    check_reg(lookup_address(0, 255));

    // a window abandoned by disabling its channel
    flush(2000);
    allow_drops('0, '0);
    code_mode[0] = CODE_SET;
    code_set[0] = '{7, 8, 9};
    for (int i = 0; i < 30; i++)
      schedule_hit(0, edge_count + 10 + 3 * i, draw_code(0, 0));
    wait_cycles(120);
    for (int k = 7; k < 10; k++)
      check_reg(histogram_address(0, k));
    write_reg(ADDR_CONTROL, 32'h13c);
    while (model.phase[0] == CAL_CLEAR)
      @(cycle_done);
    for (int k = 7; k < 10; k++)
      check_reg(histogram_address(0, k));

    // a window abandoned by clearing CAL_ENABLE
    code_mode[4] = CODE_SET;
    code_set[4] = '{60, 61};
    for (int i = 0; i < 20; i++)
      schedule_hit(4, edge_count + 10 + 3 * i, draw_code(4, 0));
    wait_cycles(100);
    check_reg(histogram_address(2, 60));
    check_reg(histogram_address(2, 61));
    write_reg(ADDR_CONTROL, 32'h03c);
    while (model.phase[2] == CAL_CLEAR)
      @(cycle_done);
    check_reg(histogram_address(2, 60));
    check_reg(histogram_address(2, 61));
    for (int p = 0; p < 4; p++)
      check_reg(ADDR_PAIR_COUNT + 12'(p));

    // windows of channel 0 abandoned about when they would time out, the channel enabled again in the
    // clear pass; the disable follows the enable by 348 reg_clk cycles (1022.3 core_clk cycles), so the
    // window length falls on either side of a whole number of cycles as the clock phases drift
    write_reg(ADDR_CAL_TIMEOUT, 32'd0);
    for (int k = 0; k < 8; k++) begin
      write_reg(ADDR_CONTROL, 32'h101);
      #(request_time + 347.5 * REG_PERIOD_NS - $realtime);
      write_reg(ADDR_CONTROL, 32'h100);
      write_reg(ADDR_CONTROL, 32'h101);
      write_reg(ADDR_CONTROL, 32'h100);
      while (model.phase[0] != CAL_IDLE)
        @(cycle_done);
    end
    read_reg(ADDR_PAIR_COUNT, counts);
    if (counts[15:0] != 16'(model.sweeps[0]) || counts[31:16] < model.timeouts[0] || counts[31:16] > model.timeouts[0] + 8)
      fail($sformatf("pair 0 counts %0d timeouts and %0d sweeps after 8 abandoned windows, from %0d and %0d",
                     counts[31:16], counts[15:0], model.timeouts[0], model.sweeps[0]));
    model.timeouts[0] = counts[31:16];

    // tags through the new tables, with coarse counts past 2^17 since the run has no pulse after its origin
    while (model.count < 131072 + 64)
      @(cycle_done);
    for (int n = 0; n < 8; n++)
      code_mode[n] = CODE_UNIFORM;
    write_reg(ADDR_DEAD_TIME, 32'(4 * 4096));
    write_reg(ADDR_AFTERPULSE, 32'(20 * 4096));
    write_reg(ADDR_CONTROL, 32'h0ff);
    set_rate(90);
    upper_check = 1;
    run_traffic(3000);
    flush(2000);
    check_counters();
  endtask
  // every register: reset values, fields, unmapped addresses, tables
  task automatic test_registers();
    logic [11:0] unmapped [$];
    logic [11:0] writable [$];
    logic [11:0] address;
    logic [31:0] data;
    int          codes [$];
    int          burst_channels [4] = '{0, 3, 4, 6};

    power_on();
    scoreboard_restart();
    wait_cycles(300);

    for (int a = 0; a < 12'h060; a++)
      check_reg(12'(a));
    for (int i = 0; i < 16; i++)
      check_reg(histogram_address(rng.below(4), rng.below(256)));

    // read and write of every field
    writable = '{ADDR_BOUND, ADDR_DEAD_TIME, ADDR_AFTERPULSE, ADDR_CAL_TIMEOUT, ADDR_TABLE_SELECT,
                 ADDR_OFFSET, ADDR_OFFSET + 12'd1, ADDR_OFFSET + 12'd2, ADDR_OFFSET + 12'd3,
                 ADDR_OFFSET + 12'd4, ADDR_OFFSET + 12'd5, ADDR_OFFSET + 12'd6, ADDR_OFFSET + 12'd7, ADDR_CONTROL};
    foreach (writable[i]) begin
      write_reg(writable[i], 32'hffff_ffff);
      check_reg(writable[i]);
      write_reg(writable[i], rng.word());
      check_reg(writable[i]);
      write_reg(writable[i], 32'h0000_0000);
      check_reg(writable[i]);
    end
    for (int b = 0; b < 6; b++) begin
      write_reg(ADDR_BOUND, 32'(1 << b));
      check_reg(ADDR_BOUND);
    end
    write_reg(ADDR_BOUND, 32'd63);
    check_reg(ADDR_BOUND);

    // a request raised while reg_ack is still 1 is taken once it falls
    eager_request = 1;
    for (int i = 0; i < 4; i++) begin
      write_reg(ADDR_BOUND, 32'(20 + i));
      check_reg(ADDR_BOUND);
    end
    eager_request = 0;
    write_reg(ADDR_BOUND, 32'd16);

    // OFFSET is ignored while its channel is enabled
    for (int n = 0; n < 8; n++)
      write_reg(ADDR_OFFSET + 12'(n), 32'(n * 4096 + 5));
    write_reg(ADDR_CONTROL, 32'h5a);
    for (int n = 0; n < 8; n++) begin
      write_reg(ADDR_OFFSET + 12'(n), 32'h000f_0000 + 32'(n));
      check_reg(ADDR_OFFSET + 12'(n));
    end
    write_reg(ADDR_CONTROL, 32'h00);

    // unmapped addresses read 0 and ignore writes, read-only ones ignore writes
    unmapped = '{12'h007, 12'h00c, 12'h00d, 12'h00e, 12'h00f, 12'h018, 12'h01b, 12'h01f,
                 12'h027, 12'h02f, 12'h037, 12'h03f, 12'h047, 12'h04f, 12'h057, 12'h05f,
                 12'h060, 12'h0ff, 12'h100, 12'h200, 12'h3ff};
    foreach (unmapped[i]) begin
      write_reg(unmapped[i], 32'hffff_ffff);
      check_value(unmapped[i], 32'h0);
    end
    for (int i = 0; i < 12; i++) begin
      address = i < 4 ? ADDR_PAIR_COUNT + 12'(i) : counter_address(rng.below(8), rng.below(8));
      if (i == 4)
        address = ADDR_STATUS;
      if (i > 8)
        address = histogram_address(rng.below(4), rng.below(256));
      write_reg(address, 32'hffff_ffff);
      check_reg(address);
    end
    for (int a = 0; a < 12'h020; a++)
      check_reg(12'(a));

    // table words keep all 16 bits
    for (int i = 0; i < 48; i++) begin
      address = lookup_address(rng.below(8), rng.below(256));
      write_reg(address, rng.word());
      check_reg(address);
    end
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 4; k++)
        check_reg(histogram_address(p, rng.below(256)));

    // epoch sequence in STATUS
    for (int i = 0; i < 6; i++) begin
      if (i > 0)
        pulse_now(rng.between(520, 600));
      wait_cycles(10);
      check_reg(ADDR_STATUS);
    end

    // tags through host tables on channels 2 and 7, ignored hits on disabled channels
    earliest_capture = last_pulse + 140;
    for (int n = 2; n < 8; n += 5) begin
      code_mode[n] = CODE_SET;
      code_set[n].delete();
      for (int i = 0; i < 10; i++) begin
        code_set[n].push_back(rng.below(256));
        write_reg(lookup_address(n, code_set[n][i]), rng.word());
      end
    end
    for (int n = 0; n < 8; n++)
      write_reg(ADDR_OFFSET + 12'(n), 32'(rng.between(-6 * 4096, 0)) & 32'h000f_ffff);
    write_reg(ADDR_OFFSET + 12'd2, 32'(-4 * 4096) & 32'h000f_ffff);
    write_reg(ADDR_TABLE_SELECT, 32'h84);
    write_reg(ADDR_DEAD_TIME, 32'(6 * 4096));
    write_reg(ADDR_AFTERPULSE, 32'(25 * 4096));
    write_reg(ADDR_CONTROL, 32'hb5);
    start_epochs(600, 900);
    set_rate(120);
    run_traffic(3000);
    stop_traffic();
    write_reg(ADDR_CONTROL, 32'hff);
    run_traffic(1000);
    stop_traffic();

    // hits that read one LOOKUP word in every cycle hold a register write to that word, and only to that word
    foreach (burst_channels[i]) begin
      int     n;
      int     code;
      longint burst_end;
      n = burst_channels[i];
      code = rng.below(256);
      code_mode[n] = CODE_FIXED;
      fixed_code[n] = code;
      burst_end = edge_count + 400;
      dense_until[n] = burst_end;
      dense[n] = 1;
      wait_cycles(20);
      write_reg(lookup_address(n, code ^ 16), rng.word());
      if (acknowledge_edge >= burst_end)
        fail($sformatf("channel %0d: write to code %0d waited for the lookups of code %0d", n, code ^ 16, code));
      write_reg(lookup_address(n, code), rng.word());
      if (acknowledge_edge <= burst_end)
        fail($sformatf("channel %0d: write to code %0d done while every hit looked it up", n, code));
      while (dense[n])
        @(cycle_done);
      check_reg(lookup_address(n, code));
      check_reg(lookup_address(n, code ^ 16));
      code_mode[n] = CODE_UNIFORM;
    end

    flush(2000);
    check_counters();
    for (int a = 0; a < 12'h020; a++)
      check_reg(12'(a));
  endtask

  // a reset asserted at a given moment, for a given number of its own cycles
  task automatic core_reset_now(int cycles);
    core_rst_n = 0;
    core_resets++;
    pulse_auto = 0;
    pulse_queue.delete();
    model.reset();
    scoreboard_restart();
    #(cycles * period_ns);
    core_rst_n = 1;
    last_release = $realtime;
    model.release_reset();
  endtask

  // configuration and an origin for traffic after a core reset
  task automatic restart_traffic(int rate);
    longint values [8];
    stop_traffic();
    stop_epochs();
    if (!model.origin_known)
      origin_pulse();
    draw_offsets(8, 0, values);
    set_offsets(values);
    set_bound(18);
    write_reg(ADDR_DEAD_TIME, 32'(4 * 4096));
    write_reg(ADDR_AFTERPULSE, 32'(20 * 4096));
    write_reg(ADDR_CONTROL, 32'hff);
    start_epochs(600, 1200);
    set_rate(rate);
    traffic_on = 1;
  endtask

  // register access that a reset may cut, with the edge of the acknowledge
  longint      access_ack_edge;
  realtime     access_ack_time;
  logic [31:0] access_data;
  bit          access_done;

  task automatic cut_access(bit write, logic [11:0] address, logic [31:0] data);
    access_done = 0;
    access_ack_edge = -1;
    access_ack_time = 1.0e12;
    reg_access(write, address, data, 100000, access_data, access_done);
    access_ack_time = acknowledge_time;
    if (access_done)
      access_ack_edge = edge_count;
  endtask


  // an acknowledge seen within two reg_clk cycles of the release was sent before the reset, because an
  // access performed after it must first pass the reset and request synchronizers
  task automatic core_reset_in_access(bit write, int core_cycles, int reg_edges, real delay);
    logic [31:0] held;
    logic [31:0] written;
    logic [31:0] seen;
    bit          early;
    held = 32'(rng.between(20, 60));
    written = 32'(rng.between(20, 60));
    if (written == held)
      written = held + 1;
    write_reg(ADDR_BOUND, held);
    fork
      cut_access(write, ADDR_BOUND, written);
      begin
        wait (reg_req === 1'b1);
        wait_cycles(core_cycles);
        repeat (reg_edges)
          @(posedge reg_clk);
        #(delay);
        core_reset_now(CORE_RESET_CYCLES);
      end
    join
    read_reg(ADDR_BOUND, seen);
    if (!access_done)
      fail("access cut by core_rst_n was never acknowledged");
    early = access_ack_time <= last_release + 2 * REG_PERIOD_NS;
    if (!write) begin
      if (early && access_data != held)
        fail($sformatf("read acknowledged from before core_rst_n returns %0d, expected %0d", access_data, held));
      if (!early && access_data != 16)
        fail($sformatf("read performed after core_rst_n returns %0d, expected 16", access_data));
      if (seen != 16)
        fail($sformatf("BOUND reads %0d after core_rst_n, expected 16", seen));
    end else begin
      if (early && seen != 16)
        fail($sformatf("write acknowledged from before core_rst_n left BOUND %0d, expected 16", seen));
      if (!early && seen != written)
        fail($sformatf("write performed after core_rst_n left BOUND %0d, expected %0d", seen, written));
    end
    model.bound = seen[5:0];
  endtask

  // the core leaves reset at the second core_clk edge after the release, and the first synchronizer
  // stage takes the request at the edge after that, so the withdrawal falls between those two edges
  task automatic withdraw_after_core_release(real delay);
    logic [31:0] written;
    logic [31:0] seen;
    written = 32'(44 + int'(delay));
    fork
      begin
        @(cycle_done);
        #(1.3);
        core_reset_now(40);
        repeat (2)
          @(posedge core_clk);
        #(delay);
        assert_reg_reset(REG_RESET_CYCLES);
      end
      begin
        wait_cycles(6);
        cut_access(1, ADDR_BOUND, written);
      end
    join
    if (access_done)
      fail("write withdrawn by reg_rst_n was acknowledged");
    read_reg(ADDR_BOUND, seen);
    if (seen != 16)
      fail($sformatf("BOUND reads %0d after a write withdrawn by reg_rst_n before the core sampled it, expected 16", seen));
    model.bound = seen[5:0];
  endtask

  // resets alone, together, in mid-traffic and in each cycle of a transfer
  task automatic test_resets();
    logic [31:0] held;
    logic [31:0] written;
    logic [31:0] seen;
    realtime     assert_time;
    longint      release_edge;
    bit          done;

    bring_up();
    restart_traffic(80);
    upper_check = 1;
    wait_cycles(2000);

    // core reset alone in mid-traffic, an access in the first cycle after it
    upper_check = 0;
    @(cycle_done);
    #(1.3);
    core_reset_now(CORE_RESET_CYCLES);
    check_reg(ADDR_CONTROL);
    for (int a = 1; a < 12'h009; a++)
      check_reg(12'(a));
    check_reg(counter_address(3, COUNT_ACCEPTED));
    check_reg(counter_address(6, COUNT_FLAGGED));
    restart_traffic(80);
    wait_cycles(1500);

    // register port reset alone in mid-traffic and in mid-transfer
    fork
      cut_access(1, ADDR_BOUND, 32'd21);
      begin
        wait (reg_req === 1'b1);
        #(3 * REG_PERIOD_NS + 7.0);
        assert_reg_reset(REG_RESET_CYCLES);
      end
    join
    check_reg(ADDR_CONTROL);
    read_reg(ADDR_BOUND, seen);
    if (seen != 21 && seen != 18)
      fail($sformatf("BOUND reads %0d after a write cut by reg_rst_n, expected 18 or 21", seen));
    model.bound = seen[5:0];
    bound_floor = 18;
    bound_ceiling = 21;
    wait_cycles(1500);
    flush(2000);
    check_counters();

    // core reset in each cycle of a transfer
    for (int k = 0; k < 48; k++)
      core_reset_in_access(k % 2, k, 0, 0.3 + 0.1 * (k % 20));

    // writes with the core reset just after the acknowledge may have reached the port
    for (int k = 0; k < 24; k++)
      core_reset_in_access(1, 0, 3 + k % 2, 0.4 + 0.6 * (k / 2 % 6));

    // register port reset in each cycle of a transfer, the request dropped or held
    for (int k = 0; k < 34; k++) begin
      held = 32'(rng.between(20, 60));
      written = 32'(rng.between(20, 60));
      if (written == held)
        written = held + 1;
      write_reg(ADDR_BOUND, held);
      hold_request_in_reset = k % 4 >= 2;
      fork
        cut_access(k % 2, ADDR_BOUND, written);
        begin
          wait (reg_req === 1'b1);
          #((k / 2) * REG_PERIOD_NS + (k % 2 == 0 ? 2.0 : 19.0));
          assert_time = $realtime;
          assert_reg_reset(REG_RESET_CYCLES);
        end
      join
      hold_request_in_reset = 0;
      read_reg(ADDR_BOUND, seen);
      if (k % 2 == 1) begin
        if (access_done && access_ack_time < assert_time && seen != written)
          fail($sformatf("write acknowledged before reg_rst_n left BOUND %0d, expected %0d", seen, written));
        if (hold_request_in_reset && seen != written)
          fail($sformatf("write held through reg_rst_n left BOUND %0d, expected %0d", seen, written));
        if (seen != held && seen != written)
          fail($sformatf("BOUND reads %0d after a write cut by reg_rst_n, expected %0d or %0d", seen, held, written));
      end else begin
        if (access_done && access_data != held)
          fail($sformatf("read across reg_rst_n returns %0d, expected %0d", access_data, held));
        if (seen != held)
          fail($sformatf("BOUND reads %0d after a read cut by reg_rst_n, expected %0d", seen, held));
      end
      model.bound = seen[5:0];
    end

    // both resets together, and overlapping in either order
    for (int order = 0; order < 3; order++) begin
      written = 32'(40 + order);
      fork
        cut_access(1, ADDR_BOUND, written);
        begin
          wait (reg_req === 1'b1);
          #(2 * REG_PERIOD_NS + 3.0);
          case (order)
            0: fork
                 core_reset_now(12);
                 assert_reg_reset(REG_RESET_CYCLES);
               join
            1: fork
                 core_reset_now(12);
                 begin
                   #(2 * period_ns);
                   assert_reg_reset(REG_RESET_CYCLES);
                 end
               join
            default: fork
                 assert_reg_reset(REG_RESET_CYCLES);
                 begin
                   #(REG_PERIOD_NS);
                   core_reset_now(CORE_RESET_CYCLES);
                 end
               join
          endcase
        end
      join
      check_reg(ADDR_CONTROL);
      read_reg(ADDR_BOUND, seen);
      if (order < 2 && seen != 16)
        fail($sformatf("BOUND reads %0d after a write withdrawn by reg_rst_n during core_rst_n, expected 16", seen));
      if (seen != 16 && seen != written)
        fail($sformatf("BOUND reads %0d after both resets, expected 16 or %0d", seen, written));
      model.bound = seen[5:0];
      check_reg(ADDR_DEAD_TIME);
      check_reg(counter_address(0, COUNT_ACCEPTED));
    end

    // requests wait while the core is in reset
    fork
      begin
        @(cycle_done);
        core_reset_now(40);
        release_edge = edge_count;
      end
      begin
        wait_cycles(6);
        cut_access(0, ADDR_CONTROL, 32'h0);
        if (access_ack_edge < release_edge + 2)
          fail("register read acknowledged while core_rst_n was asserted");
        if (access_data != 0)
          fail($sformatf("CONTROL reads 0x%08h after core_rst_n, expected 0", access_data));
      end
    join
    fork
      begin
        @(cycle_done);
        core_reset_now(40);
        release_edge = edge_count;
      end
      begin
        wait_cycles(8);
        write_reg(ADDR_BOUND, 32'd33);
        if (edge_count < release_edge)
          fail("register write acknowledged while core_rst_n was asserted");
      end
    join
    model.bound = 16;
    model.write_register(ADDR_BOUND, 32'd33, edge_count, edge_count);
    check_reg(ADDR_BOUND);

    // a write that waits in core_rst_n and is withdrawn as the core leaves reset
    for (int k = 0; k < 4; k++)
      withdraw_after_core_release(0.6 + 2.0 * k);

    // traffic again after all resets
    bring_up_again();
    upper_check = 1;
    wait_cycles(2000);
    flush(2000);
    check_counters();
  endtask

  task automatic bring_up_again();
    scoreboard_restart();
    restart_traffic(90);
  endtask

  initial begin
    test_ready = 0;
    seed = 1;
    errors = 0;
    finished = 0;
    edge_count = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    tdc_valid = '0;
    tdc_code = '0;
    epoch = 0;
    tag_ready = 1;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    core_rst_n = 1;
    reg_rst_n = 1;
    agent_request = 0;
    agent_read_data = '0;
    agent_done = 0;
    eager_request = 0;
    hold_request_in_reset = 0;
    monitor_on = 0;
    core_resets = 0;
    reg_resets = 0;
    transfer_pending = 0;
    hold_pending = 0;
    transfers = 0;
    last_transfer_edge = 0;
    ready_mode = READY_HIGH;
    ready_permille = 1000;
    ready_low_total = 0;
    allow_late = '0;
    allow_overflow = '0;
    late_possible = '0;
    overflow_possible = '0;
    lower_check = 1;
    upper_check = 0;
    envelope_backlog = 0;
    envelope_reported = 0;
    envelope_watched = 0;
    envelope_from = 0;
    bound_floor = 16;
    bound_ceiling = 16;
    bound_changes = 0;
    pulse_auto = 0;
    last_pulse = 0;
    next_pulse = 0;
    slot_count = 0;
    planned_until = 0;
    earliest_capture = 0;
    watchdog_cycles = 400000;
    for (int i = 0; i < RING; i++) begin
      slot_valid[i] = '0;
      for (int n = 0; n < 8; n++)
        slot_code[i][n] = '0;
    end
    for (int i = 0; i < 4096; i++)
      ready_low_at[i] = 0;
    last_release = 0;
    for (int n = 0; n < 8; n++) begin
      last_capture[n] = -100;
      late_seen[n] = 0;
      overflow_seen[n] = 0;
    end

    test_name = "traffic";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(longint'(seed) * 1_000_003 + test_name.len() * 7919 + test_name.getc(0));
    model = new();
    if (check_sweep_formula() != 0)
      fail("sweep formula self-check");
    traffic_defaults();
    make_shapes();
    scoreboard_restart();

    test_ready = 1;
  end

  // each run in a process of its own

  function automatic bit selected(string name);
    return test_name == name;
  endfunction

  initial begin
    wait (test_ready === 1'b1);
    if (selected("workload")) begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (test_ready === 1'b1);
    if (selected("traffic")) begin
      test_traffic();
      finish_run();
    end
  end

  initial begin
    wait (test_ready === 1'b1);
    if (selected("backpressure")) begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (test_ready === 1'b1);
    if (selected("epochs")) begin
      test_epochs();
      finish_run();
    end
  end

  initial begin
    wait (test_ready === 1'b1);
    if (selected("range")) begin
      test_range();
      finish_run();
    end
  end

  initial begin
    wait (test_ready === 1'b1);
    if (selected("contention")) begin
      test_contention();
      finish_run();
    end
  end

  initial begin
    wait (test_ready === 1'b1);
    if (selected("calibrate")) begin
      test_calibrate();
      finish_run();
    end
  end

  initial begin
    wait (test_ready === 1'b1);
    if (selected("dark")) begin
      test_dark();
      finish_run();
    end
  end

  initial begin
    wait (test_ready === 1'b1);
    if (selected("registers")) begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    wait (test_ready === 1'b1);
    if (selected("resets")) begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (test_ready === 1'b1);
    if (!(selected("workload") || selected("traffic") || selected("backpressure") || selected("epochs") || selected("range") ||
          selected("contention") || selected("calibrate") || selected("dark") || selected("registers") || selected("resets"))) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

endmodule
