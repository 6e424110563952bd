--- a/tb/schist_ttm_tb.sv
+++ b/tb/schist_ttm_tb.sv
@@ -453,6 +453,7 @@
   function automatic void allow_drops(bit [7:0] late, bit [7:0] overflow);
     allow_late = late;
     allow_overflow = overflow;
+    model.lossy = late | overflow;
     late_possible |= late;
     overflow_possible |= overflow;
   endfunction
@@ -642,6 +643,9 @@
         if (limit == REGISTER_ACCESS_LIMIT && cycles < 5)
           fail($sformatf("access to 0x%03h took %0d reg_clk cycles, fewer than 5", agent_address, cycles));
       end
+      if (!agent_write && agent_address == ADDR_STATUS && resets_at_start == core_resets &&
+          reg_resets_at_start == reg_resets && !in_reset)
+        check_lost(reg_rdata[1], start_cycle, edge_count + 1);
       if (agent_write && resets_at_start == core_resets)
         model.write_register(agent_address, agent_wdata, start_cycle, edge_count + 1);
       cycles = 0;
@@ -691,13 +695,28 @@
     reg_access(0, address, 32'b0, access_limit(address), data, done);
   endtask
 
+  localparam logic [31:0] LOST_BIT = 32'h2;
+
+  // TAGS_LOST in every STATUS read, against the drops and clears that the model saw around the access
+  function automatic void check_lost(logic seen, longint early, longint late);
+    bit known;
+    bit wanted;
+    wanted = model.lost_expected(early, late, known);
+    if (known && seen !== wanted)
+      fail($sformatf("STATUS.TAGS_LOST reads %0b in a read raised at cycle %0d, expected %0b", seen, early, wanted));
+    if (!known && $isunknown(seen))
+      fail("STATUS.TAGS_LOST reads unknown");
+  endfunction
+
   task automatic check_reg(logic [11:0] address);
     logic [31:0] seen;
     logic [31:0] wanted;
+    logic [31:0] checked;
     bit          known;
     read_reg(address, seen);
     wanted = model.read_register(address, known);
-    if (known && seen !== wanted)
+    checked = address == ADDR_STATUS ? ~LOST_BIT : '1;
+    if (known && (seen & checked) !== (wanted & checked))
       fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, seen, wanted));
   endtask
 
@@ -2256,6 +2275,637 @@
     restart_traffic(90);
   endtask
 
+  // TAGS_LOST checks
+  task automatic expect_lost(bit wanted, string when);
+    logic [31:0] seen;
+    logic [31:0] fields;
+    bit          known;
+    read_reg(ADDR_STATUS, seen);
+    fields = model.read_register(ADDR_STATUS, known);
+    if ((seen & ~LOST_BIT) !== (fields & ~LOST_BIT))
+      fail($sformatf("STATUS reads 0x%08h %s, expected 0x%08h outside TAGS_LOST", seen, when, fields & ~LOST_BIT));
+    if (seen[1] !== wanted)
+      fail($sformatf("STATUS.TAGS_LOST reads %0b %s, expected %0b", seen[1], when, wanted));
+  endtask
+
+  task automatic clear_lost();
+    write_reg(ADDR_STATUS, LOST_BIT);
+  endtask
+
+  // four double hits on pair p, so that the fourth hit of channel 2p + 1 finds three waiting
+  function automatic void plan_queue_drop(int p, longint at);
+    for (longint k = at - 3; k <= at; k++) begin
+      schedule_hit(2 * p, k, rng.below(256));
+      schedule_hit(2 * p + 1, k, rng.below(256));
+    end
+  endfunction
+
+  task automatic queue_drop(int p);
+    longint previous;
+    previous = model.queue_drops[2 * p + 1];
+    plan_queue_drop(p, edge_count + 10);
+    wait_cycles(40);
+    if (model.queue_drops[2 * p + 1] != previous + 1)
+      fail($sformatf("testbench: double hits on pair %0d gave %0d pair queue drops", p, model.queue_drops[2 * p + 1] - previous));
+  endtask
+
+  // a tag of channel 0 held by tag_ready across two pulses
+  task automatic enter_drain();
+    longint first;
+    ready_mode = READY_LOW;
+    model.predict_drain = 1;
+    lower_check = 0;
+    schedule_hit(0, edge_count + 5, rng.below(256));
+    first = last_pulse + 530;
+    if (first < edge_count + 20)
+      first = edge_count + 20;
+    pulse_queue.push_back(first);
+    pulse_queue.push_back(first + 540);
+    while (edge_count < first + 550)
+      @(cycle_done);
+    if (!model.draining)
+      fail("testbench: the stall was expected to start a drain");
+  endtask
+
+  task automatic leave_drain();
+    int waited;
+    stop_traffic();
+    ready_mode = READY_HIGH;
+    waited = 0;
+    while (model.pending_tags() > 0 && waited < 600) begin
+      @(cycle_done);
+      waited++;
+    end
+    wait_cycles(40);
+    model.end_drain();
+    model.predict_drain = 0;
+    lower_check = 1;
+  endtask
+
+  // each kind of drop on each channel that has it, from a clear bit
+  task automatic lost_drops();
+    longint values [8];
+    logic [31:0] previous;
+    logic [31:0] seen;
+    bit          dropped;
+
+    set_bound(16);
+    write_reg(ADDR_CONTROL, 32'hff);
+    wait_cycles(20);
+    expect_lost(0, "after the core reset");
+
+    // dead-time drops leave the bit clear
+    write_reg(ADDR_DEAD_TIME, 32'(10 * 4096));
+    wait_cycles(20);
+    for (int n = 0; n < 8; n++) begin
+      schedule_hit(n, edge_count + 10, rng.below(256));
+      schedule_hit(n, edge_count + 14, rng.below(256));
+    end
+    wait_cycles(60);
+    for (int n = 0; n < 8; n++) begin
+      if (model.dead_drops[n] != 1)
+        fail($sformatf("testbench: channel %0d has %0d dead-time drops", n, model.dead_drops[n]));
+      check_reg(counter_address(n, COUNT_DEAD_TIME));
+    end
+    expect_lost(0, "after dead-time drops alone");
+    wait_cycles(100);
+    expect_lost(0, "100 cycles after dead-time drops alone");
+    write_reg(ADDR_DEAD_TIME, 32'd0);
+    wait_cycles(20);
+
+    // pair queue drops, only on odd channels
+    for (int p = 0; p < 4; p++) begin
+      queue_drop(p);
+      expect_lost(1, $sformatf("after a pair queue drop on channel %0d", 2 * p + 1));
+      check_reg(counter_address(2 * p + 1, COUNT_QUEUE));
+      clear_lost();
+      expect_lost(0, "after a clear");
+    end
+
+    // late drops with every offset 40 cycles back, far beyond BOUND
+    for (int n = 0; n < 8; n++)
+      values[n] = -40 * 4096;
+    set_offsets(values);
+    allow_drops(8'hff, '0);
+    wait_cycles(20);
+    for (int n = 0; n < 8; n++) begin
+      read_reg(counter_address(n, COUNT_LATE), previous);
+      schedule_hit(n, edge_count + 10, rng.below(256));
+      wait_cycles(40);
+      read_reg(counter_address(n, COUNT_LATE), seen);
+      if (seen != previous + 1)
+        fail($sformatf("channel %0d: LATE_DROPS went from %0d to %0d after a late tag", n, previous, seen));
+      expect_lost(1, $sformatf("after a late drop on channel %0d", n));
+      clear_lost();
+      expect_lost(0, "after a clear");
+    end
+    flush(500);
+
+    // overflow drops with tag_ready low until the queue of channel n refuses a tag
+    for (int n = 0; n < 8; n++)
+      values[n] = 0;
+    set_offsets(values);
+    allow_drops('0, 8'hff);
+    for (int n = 0; n < 8; n++) begin
+      ready_mode = READY_LOW;
+      for (int i = 0; i < 12; i++)
+        schedule_hit(n, edge_count + 10 + 3 * i, rng.below(256));
+      wait_cycles(60);
+      dropped = 0;
+      for (int i = 0; i < 16 && !dropped; i++) begin
+        read_reg(counter_address(n, COUNT_OVERFLOW), seen);
+        if (seen == 0) begin
+          expect_lost(0, $sformatf("with %0d tags of channel %0d stored and none dropped", 12 + i, n));
+          schedule_hit(n, edge_count + 5, rng.below(256));
+          wait_cycles(30);
+        end else begin
+          dropped = 1;
+          if (seen != 1)
+            fail($sformatf("channel %0d: OVERFLOW_DROPS reads %0d after one tag too many", n, seen));
+          expect_lost(1, $sformatf("after an overflow drop on channel %0d", n));
+          clear_lost();
+          expect_lost(0, "after a clear");
+        end
+      end
+      if (!dropped)
+        fail($sformatf("channel %0d: no overflow drop with tag_ready low", n));
+      ready_mode = READY_HIGH;
+      flush(500);
+    end
+    allow_drops('0, '0);
+
+    // stall drops while draining
+    enter_drain();
+    expect_lost(0, "when the drain starts");
+    for (int n = 0; n < 8; n++) begin
+      schedule_hit(n, edge_count + 5, rng.below(256));
+      wait_cycles(30);
+      check_reg(counter_address(n, COUNT_STALL));
+      expect_lost(1, $sformatf("after a stall drop on channel %0d", n));
+      clear_lost();
+      expect_lost(0, "after a clear in the drain");
+    end
+    leave_drain();
+    check_reg(ADDR_STATUS);
+
+    flush(2000);
+    check_counters();
+    expect_lost(0, "at the end");
+  endtask
+
+  // Slots are reg_clk edges with one phase against core_clk. An access raised at a slot lands the same
+  // number of cycles after the slot's edge as any other access raised at a slot.
+  realtime slot_origin;
+  longint  slot_origin_edge;
+  longint  slot_reg_cycles;
+  longint  slot_core_cycles;
+
+  function automatic bit clear_of_core_edges(realtime at);
+    longint half;
+    longint phase;
+    half = longint'(period_ns * 500.0);
+    phase = longint'(at * 1000.0) % half;
+    return phase > 500 && phase < half - 500;
+  endfunction
+
+  task automatic find_slots(output bit found);
+    longint period_ps;
+    longint a;
+    longint b;
+    longint r;
+    real    error_ps;
+    found = 0;
+    period_ps = longint'(period_ns * 1000.0);
+    error_ps = period_ns * 1000.0 - period_ps;
+    if (error_ps > 0.001 || error_ps < -0.001 || period_ps % 2 != 0)
+      return;
+    a = 25000;
+    b = period_ps;
+    while (b != 0) begin
+      r = a % b;
+      a = b;
+      b = r;
+    end
+    slot_reg_cycles = period_ps / a;
+    slot_core_cycles = 25000 / a;
+    if (slot_core_cycles > 3000)
+      return;
+    if (slot_core_cycles < 300) begin
+      slot_reg_cycles *= (300 + slot_core_cycles - 1) / slot_core_cycles;
+      slot_core_cycles = slot_reg_cycles * 25000 / period_ps;
+    end
+    for (int i = 0; i < 64 && !found; i++) begin
+      @(negedge reg_clk);
+      found = clear_of_core_edges($realtime) && clear_of_core_edges($realtime + REG_PERIOD_NS / 2.0);
+    end
+    slot_origin = $realtime;
+    slot_origin_edge = edge_count;
+  endtask
+
+  // a STATUS access raised at the next free slot, and a single pair queue drop captured x cycles after
+  // the slot's edge; lost is the bit that the read returns, or that a read finds after the clear
+  task automatic aligned_drop(bit write, int x, output logic lost);
+    longint      slot;
+    longint      at;
+    realtime     raise;
+    longint      previous;
+    logic [31:0] seen;
+    bit          done;
+
+    clear_lost();
+    expect_lost(0, "before a drop at a slot");
+    slot = (edge_count + 40 - slot_origin_edge) / slot_core_cycles + 1;
+    at = slot_origin_edge + slot * slot_core_cycles;
+    raise = slot_origin + slot * slot_reg_cycles * REG_PERIOD_NS;
+    while (edge_count < at - 200)
+      @(cycle_done);
+    previous = model.queue_drops[3];
+    plan_queue_drop(1, at + x);
+    #(raise - $realtime - 2.0);
+    reg_access(write, ADDR_STATUS, write ? LOST_BIT : 32'h0, REGISTER_ACCESS_LIMIT, seen, done);
+    if (request_time - raise > 0.001 || raise - request_time > 0.001)
+      fail($sformatf("testbench: STATUS access raised at %0.3f ns, not at the slot at %0.3f ns", request_time, raise));
+    wait_cycles(40);
+    if (model.queue_drops[3] != previous + 1)
+      fail("testbench: the double hits at a slot gave no single pair queue drop");
+    if (write) begin
+      read_reg(ADDR_STATUS, seen);
+      lost = seen[1];
+    end else begin
+      lost = seen[1];
+      expect_lost(1, "after a drop at a slot");
+    end
+  endtask
+
+  // A read returns a drop counted two or more cycles before it takes its data, and a clear keeps a drop
+  // counted in its own cycle or the one before. A read and a clear raised at slots take the same cycle,
+  // so every drop is seen by exactly one of them.
+  task automatic lost_alignment();
+    int   low;
+    int   high;
+    int   middle;
+    logic lost;
+    bit   found;
+
+    find_slots(found);
+    if (!found) begin
+      $display("lost_alignment: no reg_clk edge repeats its phase against %0.3f ns, skipped", period_ns);
+      return;
+    end
+    low = -12;
+    high = 48;
+    aligned_drop(0, low, lost);
+    if (lost !== 1'b1) begin
+      fail($sformatf("STATUS read at a slot misses a drop captured %0d cycles before the slot", -low));
+      return;
+    end
+    aligned_drop(0, high, lost);
+    if (lost !== 1'b0) begin
+      fail($sformatf("STATUS read at a slot sees a drop captured %0d cycles after the slot", high));
+      return;
+    end
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      aligned_drop(0, middle, lost);
+      if (lost === 1'b1)
+        low = middle;
+      else
+        high = middle;
+    end
+    $display("lost_alignment: a read at a slot sees drops captured up to %0d cycles after the slot's edge", low);
+    for (int x = low - 1; x <= high + 1; x++) begin
+      aligned_drop(1, x, lost);
+      if (lost !== (x >= high))
+        fail($sformatf("clear at a slot with a drop captured %0d cycles after its edge leaves TAGS_LOST %0b, expected %0b",
+                       x, lost, x >= high));
+    end
+    check_reg(counter_address(3, COUNT_QUEUE));
+  endtask
+
+  // clears by STATUS writes, and writes that must not clear
+  task automatic lost_clear();
+    logic [11:0] near [$];
+    logic [31:0] seen;
+    bit          done;
+
+    set_bound(16);
+    write_reg(ADDR_CONTROL, 32'hff);
+    wait_cycles(20);
+    expect_lost(0, "after the core reset");
+
+    // the bit survives writes without bit 1, reads and writes to other addresses
+    queue_drop(1);
+    expect_lost(1, "after a pair queue drop");
+    write_reg(ADDR_STATUS, 32'h0);
+    expect_lost(1, "after a write of 0 to STATUS");
+    write_reg(ADDR_STATUS, ~LOST_BIT);
+    expect_lost(1, "after a write of 0xfffffffd to STATUS");
+    write_reg(ADDR_STATUS, 32'h1);
+    expect_lost(1, "after a write of 1 to STATUS");
+    reg_access(0, ADDR_STATUS, 32'hffff_ffff, REGISTER_ACCESS_LIMIT, seen, done);
+    if (seen[1] !== 1'b1)
+      fail("STATUS.TAGS_LOST reads 0 in a read with write data 0xffffffff");
+    expect_lost(1, "after a read of STATUS with write data 0xffffffff");
+    near = '{12'h007, 12'h004, 12'h002, 12'h00e, 12'h016, 12'h026, 12'h046, 12'h086, 12'h106, 12'h206, 12'h406, 12'h806};
+    foreach (near[i]) begin
+      write_reg(near[i], LOST_BIT);
+      expect_lost(1, $sformatf("after a write of 2 to 0x%03h", near[i]));
+    end
+    write_reg(ADDR_CAL_TIMEOUT, RESET_CAL_TIMEOUT);
+    write_reg(ADDR_DEAD_TIME, 32'd0);
+    check_reg(ADDR_CAL_TIMEOUT);
+    check_reg(ADDR_DEAD_TIME);
+
+    // a write with bit 1 clears it and leaves the other fields
+    clear_lost();
+    expect_lost(0, "after a write of 2 to STATUS");
+    clear_lost();
+    expect_lost(0, "after a second clear");
+    queue_drop(2);
+    expect_lost(1, "after a pair queue drop");
+    write_reg(ADDR_STATUS, 32'hffff_ffff);
+    expect_lost(0, "after a write of 0xffffffff to STATUS");
+
+    // a clear while a pair queue drop is counted in every cycle; the dead time keeps the tags of channel 4
+    // under the rate that its reorder queue drains at
+    write_reg(ADDR_DEAD_TIME, 32'(3 * 4096));
+    dense[4] = 1;
+    dense[5] = 1;
+    wait_cycles(20);
+    clear_lost();
+    expect_lost(1, "after a clear during pair queue drops in every cycle");
+    write_reg(ADDR_STATUS, 32'hffff_ffff);
+    expect_lost(1, "after a write of 0xffffffff during pair queue drops in every cycle");
+    stop_traffic();
+    write_reg(ADDR_DEAD_TIME, 32'd0);
+    clear_lost();
+    expect_lost(0, "after a clear once the drops stopped");
+
+    // the same with stall drops, and writes in the drain that leave DRAINING
+    enter_drain();
+    dense[1] = 1;
+    dense[6] = 1;
+    wait_cycles(20);
+    clear_lost();
+    expect_lost(1, "after a clear during stall drops in every cycle");
+    stop_traffic();
+    write_reg(ADDR_STATUS, 32'hffff_ffff);
+    expect_lost(0, "after a clear in the drain with no drops");
+    write_reg(ADDR_STATUS, 32'h0);
+    expect_lost(0, "after a write of 0 in the drain");
+    write_reg(ADDR_STATUS, 32'h301);
+    expect_lost(0, "after a write of 0x301 in the drain");
+    leave_drain();
+    check_reg(ADDR_STATUS);
+
+    // a single drop about the cycle in which the clear lands
+    lost_alignment();
+
+    flush(2000);
+    check_counters();
+  endtask
+
+  // The release falls half a core_clk cycle before the falling reg_clk edge at which the read is raised.
+  // That edge is kept clear of core_clk edges, because the reset would otherwise fall in the same time
+  // step as the tag port monitor.
+  task automatic reset_then_read(string when);
+    int lead;
+    lead = int'($ceil((CORE_RESET_CYCLES + 0.5) * period_ns / REG_PERIOD_NS));
+    do
+      @(negedge reg_clk);
+    while (!clear_of_core_edges($realtime + lead * REG_PERIOD_NS));
+    #(lead * REG_PERIOD_NS - (CORE_RESET_CYCLES + 0.5) * period_ns);
+    core_reset_now(CORE_RESET_CYCLES);
+    expect_lost(0, $sformatf("in a read requested as the core reset %s ends", when));
+    if (request_time - last_release > period_ns)
+      fail($sformatf("testbench: STATUS read raised %0.2f ns after the core reset ended", request_time - last_release));
+  endtask
+
+  // core resets in mid-traffic with drops in every cycle
+  task automatic lost_reset();
+    set_bound(16);
+    write_reg(ADDR_DEAD_TIME, 32'(3 * 4096));
+    write_reg(ADDR_CONTROL, 32'hff);
+    wait_cycles(20);
+    expect_lost(0, "after the core reset");
+
+    // pair queue drops on channel 1 beside traffic on the other pairs
+    traffic_channels = 8'hfc;
+    set_rate(60);
+    traffic_on = 1;
+    dense[0] = 1;
+    dense[1] = 1;
+    wait_cycles(300);
+    expect_lost(1, "during pair queue drops");
+    reset_then_read("during pair queue drops");
+    stop_traffic();
+    traffic_channels = 8'hff;
+    expect_lost(0, "after the core reset with the channels disabled");
+    check_reg(counter_address(1, COUNT_QUEUE));
+
+    // stall drops on channels 2 and 5 in a drain
+    origin_pulse();
+    write_reg(ADDR_CONTROL, 32'hff);
+    enter_drain();
+    dense[2] = 1;
+    dense[5] = 1;
+    wait_cycles(100);
+    expect_lost(1, "during stall drops");
+    reset_then_read("during stall drops");
+    stop_traffic();
+    ready_mode = READY_HIGH;
+    model.predict_drain = 0;
+    lower_check = 1;
+    check_reg(counter_address(2, COUNT_STALL));
+
+    // a reset with the bit set and no drops
+    origin_pulse();
+    write_reg(ADDR_CONTROL, 32'hff);
+    queue_drop(3);
+    expect_lost(1, "after a pair queue drop");
+    reset_then_read("with no drops");
+
+    // the bit is set again after the resets
+    origin_pulse();
+    write_reg(ADDR_CONTROL, 32'hff);
+    wait_cycles(20);
+    expect_lost(0, "before a drop after the resets");
+    queue_drop(0);
+    expect_lost(1, "after a pair queue drop after the resets");
+    clear_lost();
+    expect_lost(0, "after a clear");
+
+    flush(2000);
+    check_counters();
+  endtask
+
+  // TAGS_LOST part after a test, from a core reset and the traffic defaults, so that it does not depend
+  // on the state that the test left. The reset falls 1.3 ns after a falling edge, clear of the tag port
+  // monitor, as in the resets test.
+  task automatic lost_part(string part);
+    if (part != "drops" && part != "clear" && part != "reset") begin
+      fail($sformatf("unknown TAGS_LOST part %s", part));
+      return;
+    end
+
+    stop_epochs();
+    stop_traffic();
+    allow_drops('0, '0);
+    model.predict_drain = 0;
+    @(cycle_done);
+    #(1.3);
+    core_reset_now(CORE_RESET_CYCLES);
+    traffic_defaults();
+    ready_mode = READY_HIGH;
+    lower_check = 1;
+    upper_check = 0;
+    eager_request = 0;
+    hold_request_in_reset = 0;
+    wait_cycles(8);
+    origin_pulse();
+
+    case (part)
+      "drops": lost_drops();
+      "clear": lost_clear();
+      default: lost_reset();
+    endcase
+  endtask
+
+  // Drain release against the last hit in flight. At the drain's pulse the tag of channel younger waits
+  // in its queue above the held watermark, and the only hit still on its way is one of channel older,
+  // captured lead cycles before the pulse with an offset of -8 cycles, so its tag is the older of the two.
+  // With lead 1 to 4 that hit spends one cycle of the drain in its tagger's second stage alone, and the
+  // heads must stay held through that cycle too.
+  task automatic drain_flight_trial(int younger, int older, int lead);
+    longint first;
+    longint pulse;
+    int     waited;
+    bit     overtaken;
+
+    // stale tag of the older channel's partner, held by tag_ready across two pulses
+    ready_mode = READY_LOW;
+    model.predict_drain = 1;
+    lower_check = 0;
+    schedule_hit(older ^ 1, edge_count + 5, rng.below(256));
+    first = last_pulse + 530;
+    if (first < edge_count + 20)
+      first = edge_count + 20;
+    pulse = first + 540;
+    pulse_queue.push_back(first);
+    pulse_queue.push_back(pulse);
+
+    hit_at(younger, pulse - 8, rng.below(256));
+    hit_at(older, pulse - lead, rng.below(256));
+    while (edge_count < pulse + 30)
+      @(cycle_done);
+    if (!model.draining)
+      fail("testbench: the stale tag was expected to start a drain");
+    if (model.expected[younger].size() != 1 || model.expected[older].size() != 1)
+      fail($sformatf("testbench: channels %0d and %0d hold %0d and %0d expected tags at the drain, not one each",
+                     younger, older, model.expected[younger].size(), model.expected[older].size()));
+    check_reg(ADDR_STATUS);
+
+    // release
+    ready_mode = READY_HIGH;
+    overtaken = 0;
+    for (waited = 0; waited < 200 && model.expected[older].size() > 0; waited++) begin
+      overtaken |= model.expected[younger].size() == 0;
+      @(cycle_done);
+    end
+    if (overtaken)
+      fail($sformatf("drain at cycle %0d: channel %0d's tag left ahead of the older tag of channel %0d captured at cycle %0d",
+                     pulse, younger, older, pulse - lead));
+    if (model.expected[older].size() > 0)
+      fail($sformatf("drain at cycle %0d: the tag of channel %0d captured at cycle %0d never left", pulse, older, pulse - lead));
+    for (waited = 0; waited < 200 && model.pending_tags() > 0; waited++)
+      @(cycle_done);
+    wait_cycles(40);
+    model.end_drain();
+    model.predict_drain = 0;
+    lower_check = 1;
+    check_reg(ADDR_STATUS);
+
+    // hits taken again
+    hit_at(younger, edge_count + 5, rng.below(256));
+    hit_at(older, edge_count + 5, rng.below(256));
+    wait_cycles(80);
+    if (model.pending_tags() > 0)
+      fail($sformatf("drain: hits of channels %0d and %0d after the drain did not leave", younger, older));
+    check_reg(counter_address(younger, COUNT_STALL));
+    check_reg(counter_address(older, COUNT_STALL));
+  endtask
+
+  // every lead, each with the two channels under one middle node and under different ones
+  task automatic drain_flight();
+    longint      saved_offsets [8];
+    longint      values [8];
+    int          saved_bound;
+    logic [31:0] saved_control;
+    bit          known;
+
+    for (int n = 0; n < 8; n++)
+      saved_offsets[n] = offset_value(model.offset[n]);
+    saved_bound = int'(model.bound);
+    saved_control = model.read_register(ADDR_CONTROL, known);
+
+    for (int n = 0; n < 8; n++)
+      values[n] = n % 2 ? -8 * 4096 : 0;
+    set_offsets(values);
+    set_bound(16);
+    write_reg(ADDR_CONTROL, 32'hff);
+    wait_cycles(20);
+
+    drain_flight_trial(0, 3, 1);
+    drain_flight_trial(2, 5, 2);
+    drain_flight_trial(4, 7, 3);
+    drain_flight_trial(6, 1, 4);
+    drain_flight_trial(4, 3, 1);
+    drain_flight_trial(2, 1, 2);
+    drain_flight_trial(0, 7, 3);
+    drain_flight_trial(6, 5, 4);
+
+    flush(2000);
+    check_counters();
+    set_offsets(saved_offsets);
+    set_bound(saved_bound);
+    write_reg(ADDR_CONTROL, saved_control);
+  endtask
+
+  // drain part after a test, from a core reset and the traffic defaults like the TAGS_LOST parts
+  task automatic drain_part(string part);
+    if (part != "flight") begin
+      fail($sformatf("unknown drain part %s", part));
+      return;
+    end
+
+    stop_epochs();
+    stop_traffic();
+    allow_drops('0, '0);
+    model.predict_drain = 0;
+    @(cycle_done);
+    #(1.3);
+    core_reset_now(CORE_RESET_CYCLES);
+    traffic_defaults();
+    ready_mode = READY_HIGH;
+    lower_check = 1;
+    upper_check = 0;
+    eager_request = 0;
+    hold_request_in_reset = 0;
+    wait_cycles(8);
+    origin_pulse();
+
+    drain_flight();
+  endtask
+
+  // the drain part runs from here too, ahead of the TAGS_LOST part
+  task automatic lost_after_test();
+    string part;
+    if ($value$plusargs("drain=%s", part))
+      drain_part(part);
+    if ($value$plusargs("lost=%s", part))
+      lost_part(part);
+  endtask
+
   initial begin
     test_ready = 0;
     seed = 1;
@@ -2348,6 +2998,7 @@
     wait (test_ready === 1'b1);
     if (selected("workload")) begin
       test_workload();
+      lost_after_test();
       finish_run();
     end
   end
@@ -2356,6 +3007,7 @@
     wait (test_ready === 1'b1);
     if (selected("traffic")) begin
       test_traffic();
+      lost_after_test();
       finish_run();
     end
   end
@@ -2364,6 +3016,7 @@
     wait (test_ready === 1'b1);
     if (selected("backpressure")) begin
       test_backpressure();
+      lost_after_test();
       finish_run();
     end
   end
@@ -2372,6 +3025,7 @@
     wait (test_ready === 1'b1);
     if (selected("epochs")) begin
       test_epochs();
+      lost_after_test();
       finish_run();
     end
   end
@@ -2380,6 +3034,7 @@
     wait (test_ready === 1'b1);
     if (selected("range")) begin
       test_range();
+      lost_after_test();
       finish_run();
     end
   end
@@ -2388,6 +3043,7 @@
     wait (test_ready === 1'b1);
     if (selected("contention")) begin
       test_contention();
+      lost_after_test();
       finish_run();
     end
   end
@@ -2396,6 +3052,7 @@
     wait (test_ready === 1'b1);
     if (selected("calibrate")) begin
       test_calibrate();
+      lost_after_test();
       finish_run();
     end
   end
@@ -2404,6 +3061,7 @@
     wait (test_ready === 1'b1);
     if (selected("dark")) begin
       test_dark();
+      lost_after_test();
       finish_run();
     end
   end
@@ -2412,6 +3070,7 @@
     wait (test_ready === 1'b1);
     if (selected("registers")) begin
       test_registers();
+      lost_after_test();
       finish_run();
     end
   end
@@ -2420,6 +3079,16 @@
     wait (test_ready === 1'b1);
     if (selected("resets")) begin
       test_resets();
+      lost_after_test();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (test_ready === 1'b1);
+    if (selected("lost_drops") || selected("lost_clear") || selected("lost_reset")) begin
+      power_on();
+      lost_part(test_name.substr(5, test_name.len() - 1));
       finish_run();
     end
   end
@@ -2427,7 +3096,8 @@
   initial begin
     wait (test_ready === 1'b1);
     if (!(selected("workload") || selected("traffic") || selected("backpressure") || selected("epochs") || selected("range") ||
-          selected("contention") || selected("calibrate") || selected("dark") || selected("registers") || selected("resets"))) begin
+          selected("contention") || selected("calibrate") || selected("dark") || selected("registers") || selected("resets") ||
+          selected("lost_drops") || selected("lost_clear") || selected("lost_reset"))) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
--- a/tb/ttm_model_pkg.sv
+++ b/tb/ttm_model_pkg.sv
@@ -41,6 +41,12 @@
   localparam longint SWEEP_SHORTEST = 256;
   localparam longint TIMEOUT_SLACK = 6;
 
+  // A drop is counted at most LOST_DELAY cycles after its capture (cycle 7 after three waits in the pair
+  // queue is the latest), and STATUS.TAGS_LOST follows the count within LOST_BOUND cycles.
+  localparam longint LOST_DELAY = 12;
+  localparam longint LOST_BOUND = 4;
+  localparam longint LOST_HISTORY = 512;
+
   function automatic logic [11:0] counter_address(int channel, int counter);
     return ADDR_COUNTERS + 12'(8 * channel + counter);
   endfunction
@@ -111,6 +117,11 @@
 
   typedef enum int {CAL_CLEAR, CAL_IDLE, CAL_WINDOW, CAL_SWEEP} cal_phase_e;
 
+  typedef struct {
+    longint cycle;
+    bit     sure;
+  } drop_note_t;
+
   class ttm_model;
 
     // configuration
@@ -181,12 +192,21 @@
     expected_tag_t expected [CHANNELS][$];
     int            tags_by_cycle [longint];
 
+    // drops about the last clear of TAGS_LOST, where a tag of a lossy channel may be dropped as late or at overflow
+    bit [7:0]   lossy;
+    drop_note_t recent_drops [$];
+    longint     clear_early;
+    longint     clear_late;
+    longint     first_kept;
+    longint     first_sure;
+
     int stimulus_faults;
 
     function new();
       cycle = 0;
       stimulus_faults = 0;
       predict_drain = 0;
+      lossy = '0;
       for (int p = 0; p < PAIRS; p++)
         for (int a = 0; a < 512; a++) begin
           lookup[p][a] = '0;
@@ -260,6 +280,11 @@
       draining = 0;
       drain_start_cycle = -1;
       since_release = 0;
+      recent_drops.delete();
+      clear_early = cycle;
+      clear_late = cycle;
+      first_kept = -1;
+      first_sure = -1;
     endfunction
 
     // the clear pass runs from the release of the reset synchronizer
@@ -322,7 +347,10 @@
             check_quiet(8'(1 << n), landed_early - 12, "TABLE_SELECT");
         table_select = data[7:0];
       end
-      else if (address >= ADDR_OFFSET && address < ADDR_OFFSET + 8) begin
+      else if (address == ADDR_STATUS) begin
+        if (data[1])
+          clear_lost(landed_early, landed_late);
+      end else if (address >= ADDR_OFFSET && address < ADDR_OFFSET + 8) begin
         if (!channel_enable[address - ADDR_OFFSET])
           offset[address - ADDR_OFFSET] = data[19:0];
       end else if (address >= ADDR_LOOKUP) begin
@@ -357,7 +385,8 @@
       if (address == ADDR_TABLE_SELECT)
         return {24'b0, table_select};
       if (address == ADDR_STATUS) begin
-        return {22'b0, 2'(epoch_number), 7'b0, draining};
+        bit lost_known;
+        return {22'b0, 2'(epoch_number), 6'b0, lost_expected(cycle, cycle, lost_known), draining};
       end
       if (address >= ADDR_PAIR_COUNT && address < ADDR_PAIR_COUNT + 4)
         return {16'(timeouts[address - ADDR_PAIR_COUNT]), 16'(sweeps[address - ADDR_PAIR_COUNT])};
@@ -394,6 +423,47 @@
       return 32'b0;
     endfunction
 
+    // TAGS_LOST
+
+    function void note_drop(bit sure);
+      drop_note_t note;
+      note.cycle = cycle;
+      note.sure = sure;
+      recent_drops.push_back(note);
+      while (recent_drops[0].cycle < cycle - LOST_HISTORY)
+        void'(recent_drops.pop_front());
+      if (first_kept < 0 && cycle + LOST_DELAY + 1 >= clear_early)
+        first_kept = cycle;
+      if (sure && first_sure < 0 && cycle > clear_late)
+        first_sure = cycle;
+    endfunction
+
+    // a clear that lands between cycles early and late keeps the drops counted in its cycle and the one before
+    function void clear_lost(longint early, longint late);
+      clear_early = early;
+      clear_late = late;
+      first_kept = -1;
+      first_sure = -1;
+      foreach (recent_drops[i]) begin
+        if (first_kept < 0 && recent_drops[i].cycle + LOST_DELAY + 1 >= early)
+          first_kept = recent_drops[i].cycle;
+        if (first_sure < 0 && recent_drops[i].sure && recent_drops[i].cycle > late)
+          first_sure = recent_drops[i].cycle;
+      end
+    endfunction
+
+    // the bit as read by an access that takes its data between cycles early and late; known is 0 while a
+    // drop or a clear lies close enough to the read that either value is allowed
+    function bit lost_expected(longint early, longint late, output bit known);
+      known = 1;
+      if (first_sure >= 0 && first_sure + LOST_DELAY + LOST_BOUND <= early)
+        return 1;
+      if (first_kept < 0 || first_kept + 1 > late)
+        return 0;
+      known = 0;
+      return 0;
+    endfunction
+
     // lookup transitions that the testbench opens and settles
 
     function void open_select_change(bit [7:0] channels);
@@ -630,6 +700,7 @@
         end
         accepted[n]++;
         late_drops[n]++;
+        note_drop(1);
         last_valid[n] = 1;
         last_unknown[n] = 1;
         last_epoch[n] = epoch_number - 1;
@@ -714,6 +785,8 @@
       entry.flag = decision == 2;
       entry.capture_cycle = cycle;
       expected[n].push_back(entry);
+      if (lossy[n])
+        note_drop(0);
       if (epoch_start.exists(hit_epoch)) begin
         if (!tags_by_cycle.exists(epoch_start[hit_epoch] + low / FINE_PER_CYCLE))
           tags_by_cycle[epoch_start[hit_epoch] + low / FINE_PER_CYCLE] = 0;
@@ -774,6 +847,7 @@
           hits_offered[n]++;
           if (draining) begin
             stall_drops[n]++;
+            note_drop(1);
             continue;
           end
           sample(p, c, int'(code[8 * n +: 8]));
@@ -786,6 +860,7 @@
           ahead = waiting[p] + kept;
           if (ahead - 1 >= PAIR_QUEUE_WAIT) begin
             queue_drops[arrivals[i]]++;
+            note_drop(1);
             continue;
           end
           kept++;
