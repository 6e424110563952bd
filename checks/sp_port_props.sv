module sp_port_props (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [1:0]  hit_valid,
    input  logic [15:0] hit_code,
    input  logic [35:0] hit_coarse,
    input  logic [1:0]  hit_seq,
    input  logic [1:0]  channel_enable,
    input  logic        cal_enable,
    input  logic [15:0] cal_timeout,
    input  logic [1:0]  table_select,
    input  logic        table_req,
    input  logic        table_write,
    input  logic        table_hist,
    input  logic [8:0]  table_addr,
    input  logic [15:0] table_wdata,
    input  logic [8:0]  probe_address,
    input  logic [15:0] lut_word,
    input  logic [15:0] hist_read_word,
    input  logic [15:0] hist_port_word
);

    localparam int N = 63;
`ifdef DEAD_TIME_RULE
    localparam int LONGEST_WAIT = 2;
`else
    localparam int LONGEST_WAIT = N;
`endif

    logic [1:0]  table_done;
    logic        look_valid;
    logic        look_channel;
    logic [11:0] look_lut_fine;
    logic [7:0]  look_code;
    logic        look_use_table;
    logic [35:0] look_coarse;
    logic [1:0]  look_seq;
    logic        busy;
    logic        table_ack;
    logic [15:0] table_rdata;
    logic [31:0] queue_drop_count;
    logic        queue_lost;
    logic [15:0] sweep_count;
    logic [15:0] timeout_count;

    // the core's synchronous clear of the lookup port's registers, one edge after the reset
    logic port_live = 1'b0;

    always_ff @(posedge clk) begin
        port_live <= rst_n;
    end

    // the synchronized core reset is low for at least two edges
    logic reset_first_edge;

    always_ff @(posedge clk) begin
        reset_first_edge <= !rst_n && port_live;
    end

    always_comb begin
        if (reset_first_edge) begin
            reset_held: assume (!rst_n);
        end
    end

    ttm_pair u_pair (
        .clk             (clk),
        .rst_n           (rst_n),
        .port_clear      (!rst_n && !port_live),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .hit_valid       (hit_valid),
        .hit_code        (hit_code),
        .hit_coarse      (hit_coarse),
        .hit_seq         (hit_seq),
        .channel_enable  (channel_enable),
        .cal_enable      (cal_enable),
        .cal_timeout     (cal_timeout),
        .table_select    (table_select),
        .table_done      (table_done),
        .look_valid      (look_valid),
        .look_channel    (look_channel),
        .look_lut_fine   (look_lut_fine),
        .look_code       (look_code),
        .look_use_table  (look_use_table),
        .look_coarse     (look_coarse),
        .look_seq        (look_seq),
        .busy            (busy),
        .table_req       (table_req),
        .table_write     (table_write),
        .table_hist      (table_hist),
        .table_addr      (table_addr),
        .table_wdata     (table_wdata),
        .table_ack       (table_ack),
        .table_rdata     (table_rdata),
        .queue_drop_count(queue_drop_count),
        .queue_lost      (queue_lost),
        .sweep_count     (sweep_count),
        .timeout_count   (timeout_count)
    );

    // arbiter, port registers and the sweep's side of the port
    logic        lookup_issue;
    logic        lookup_repeat;
    logic        issue_valid;
    logic [8:0]  issue_address;
    logic        port_lookup;
    logic        port_sweep;
    logic        port_access;
    logic        port_force;
    logic        sweep_wait;
    logic        access_wait;
    logic        sweep_collision;
    logic        access_collision;
    logic [5:0]  port_wait_count;
    logic        port_read;
    logic        port_write;
    logic [8:0]  port_address;
    logic [15:0] port_wdata;
    logic        sweep_request;
    logic [8:0]  sweep_address;
    logic [15:0] sweep_wdata;
    logic        sweeping;
    logic        between_passes;
    logic [7:0]  sweep_bin;
    logic [15:0] lut_rdata;
    logic        access_port_cycle;
    logic [1:0]  channel_drop;

    assign lookup_issue = u_pair.lookup_issue;
    assign lookup_repeat = u_pair.lookup_repeat;
    assign issue_valid = u_pair.issue_valid;
    assign issue_address = u_pair.issue_address;
    assign port_lookup = u_pair.port_lookup;
    assign port_sweep = u_pair.port_sweep;
    assign port_access = u_pair.port_access;
    assign port_force = u_pair.port_force;
    assign sweep_wait = u_pair.sweep_wait;
    assign access_wait = u_pair.access_wait;
    assign sweep_collision = u_pair.sweep_collision;
    assign access_collision = u_pair.access_collision;
    assign port_wait_count = u_pair.port_wait_count;
    assign port_read = u_pair.port_read;
    assign port_write = u_pair.port_write;
    assign port_address = u_pair.port_address;
    assign port_wdata = u_pair.port_wdata;
    assign sweep_request = u_pair.u_calibration.lut_request;
    assign sweep_address = u_pair.u_calibration.lut_write_address;
    assign sweep_wdata = u_pair.u_calibration.lut_wdata;
    assign sweeping = u_pair.sweeping;
    assign between_passes = u_pair.u_calibration.state == 2'd1 || u_pair.u_calibration.state == 2'd2;
    assign sweep_bin = u_pair.u_calibration.pass_bin;
    assign lut_rdata = u_pair.lut_rdata;
    assign access_port_cycle = u_pair.access_port;
    assign channel_drop = u_pair.channel_drop;

    // start from reset, scan shift left out
    logic started = 1'b0;
    logic running;

    always_ff @(posedge clk) begin
        started <= 1'b1;
        running <= rst_n;
    end

    always_comb begin
        if (!started) begin
            reset_first: assume (!rst_n);
        end
        no_shift: assume (!scan_en);
    end

    // probe address of the lookup macro model, free in the first cycle and fixed after it
    logic [8:0] last_probe_address;

    always_ff @(posedge clk) begin
        last_probe_address <= probe_address;
    end

    always_comb begin
        if (started) begin
            probe_fixed: assume (probe_address == last_probe_address);
        end
    end

    // register block: a request holds its fields until its acknowledge and drops after it
    logic        request_held;
    logic        request_acked;
    logic        held_write;
    logic        held_hist;
    logic [8:0]  held_addr;
    logic [15:0] held_wdata;

    always_ff @(posedge clk) begin
        request_held <= table_req && rst_n;
        request_acked <= table_ack;
        held_write <= table_write;
        held_hist <= table_hist;
        held_addr <= table_addr;
        held_wdata <= table_wdata;
    end

    always_comb begin
        if (!rst_n) begin
            request_reset: assume (!table_req);
        end
        if (started && rst_n && running && request_held && !request_acked) begin
            request_kept: assume (table_req);
        end
        if (started && request_acked) begin
            request_dropped: assume (!table_req);
        end
        if (started && request_held && table_req) begin
            request_fields: assume (table_write == held_write && table_hist == held_hist
                && table_addr == held_addr && table_wdata == held_wdata);
        end
    end

    // dead-time rule: each channel hits at most once in three cycles
    logic [1:0] hit_last;
    logic [1:0] hit_before;

    always_ff @(posedge clk) begin
        hit_last <= hit_valid;
        hit_before <= hit_last;
    end

`ifdef DEAD_TIME_RULE
    always_comb begin
        dead_time: assume ((hit_valid & (hit_last | hit_before)) == 2'b00);
    end
`endif

    // frozen pair queue, addresses only
    logic [2:0][8:0] frozen_waiting;
    logic [1:0]      frozen_count;
    logic [2:0]      frozen_total;
    logic [2:0]      frozen_kept;
    logic [1:0]      frozen_next;
    logic            frozen_drop;
    logic [8:0]      frozen_first;
    logic [8:0]      frozen_second;
    logic            frozen_issue;
    logic [8:0]      frozen_address;

    assign frozen_first = hit_valid[0] ? {1'b0, hit_code[7:0]} : {1'b1, hit_code[15:8]};
    assign frozen_second = {1'b1, hit_code[15:8]};
    assign frozen_total = 3'(frozen_count) + 3'(hit_valid[0]) + 3'(hit_valid[1]);
    assign frozen_kept = frozen_total == 3'd0 ? 3'd0 : frozen_total - 3'd1;
    assign frozen_drop = frozen_kept == 3'd4;
    assign frozen_next = frozen_drop ? 2'd3 : frozen_kept[1:0];
    assign frozen_issue = frozen_total != 3'd0;
    assign frozen_address = frozen_count != 2'd0 ? frozen_waiting[0] : frozen_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frozen_count <= '0;
        end else begin
            frozen_count <= frozen_next;
        end
    end

    always_ff @(posedge clk) begin
        if (frozen_next != 2'd0) begin
            if (frozen_count > 2'd1) begin
                frozen_waiting[0] <= frozen_waiting[1];
            end else if (frozen_count == 2'd1) begin
                frozen_waiting[0] <= frozen_first;
            end else begin
                frozen_waiting[0] <= frozen_second;
            end
        end
        if (frozen_next > 2'd1) begin
            if (frozen_count == 2'd3) begin
                frozen_waiting[1] <= frozen_waiting[2];
            end else if (frozen_count == 2'd2) begin
                frozen_waiting[1] <= frozen_first;
            end else begin
                frozen_waiting[1] <= frozen_second;
            end
        end
        if (frozen_next == 2'd3) begin
            frozen_waiting[2] <= frozen_count == 2'd3 ? frozen_first : frozen_second;
        end
    end

    // The probe word with the write of the current port cycle applied. It holds every write decided
    // before this cycle, which is the word the frozen design's read gives a hit issued now.
    logic [15:0] probe_word;

    assign probe_word = port_write && port_address == probe_address ? port_wdata : u_pair.u_lut.probe_word;

    // expected words down the lookup pipeline
    logic [15:0] read_expected;
    logic [15:0] data_expected;
    logic [15:0] look_expected;
    logic [15:0] access_expected;

    always_ff @(posedge clk) begin
        if (lookup_issue) begin
            read_expected <= probe_word;
        end
        if (u_pair.read_valid) begin
            data_expected <= read_expected;
        end
        if (u_pair.data_valid) begin
            look_expected <= data_expected;
        end
        if (port_access) begin
            access_expected <= probe_word;
        end
    end

    // previous cycle's decisions
    logic        last_lookup;
    logic [8:0]  last_issue_address;
    logic        last_sweep;
    logic [8:0]  last_sweep_address;
    logic [15:0] last_sweep_wdata;
    logic        last_access;
    logic        last_sweeping;
    logic [7:0]  last_sweep_bin;
    logic [15:0] last_rdata;

    always_ff @(posedge clk) begin
        last_lookup <= port_lookup;
        last_issue_address <= issue_address;
        last_sweep <= port_sweep;
        last_sweep_address <= sweep_address;
        last_sweep_wdata <= sweep_wdata;
        last_access <= port_access;
        last_sweeping <= sweeping;
        last_sweep_bin <= sweep_bin;
        last_rdata <= lut_rdata;
    end

    // one decision a request, from the decision to the end of the request
    logic access_pending;
    logic access_taken;

    assign access_pending = table_req && !table_hist && !access_taken && !sweeping;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_taken <= 1'b0;
        end else if (port_access) begin
            access_taken <= 1'b1;
        end else if (!table_req) begin
            access_taken <= 1'b0;
        end
    end

    // Cycles that the pending request has lost to lookups before this one, held at 63. A cycle in
    // which a write is held by a hit on its own word keeps the count, any other cycle clears it.
    // A core reset clears them, because the sequencer's registers clear an edge after the pair's
    // counter and may still ask for the port in that edge.
    logic [5:0] sweep_waited;
    logic [5:0] access_waited;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sweep_waited <= '0;
            access_waited <= '0;
        end else begin
            if (sweep_wait) begin
                sweep_waited <= sweep_waited == 6'd63 ? sweep_waited : sweep_waited + 6'd1;
            end else if (!sweep_collision) begin
                sweep_waited <= '0;
            end
            if (access_wait) begin
                access_waited <= access_waited == 6'd63 ? access_waited : access_waited + 6'd1;
            end else if (!access_collision) begin
                access_waited <= '0;
            end
        end
    end

    always_comb begin
        if (started && rst_n) begin
            // one access a cycle
            one_access: assert (!(port_read && port_write));
            one_decision: assert (2'(port_lookup) + 2'(port_sweep) + 2'(port_access) <= 2'd1);

            // sweep writes
            sweep_decided: assert (!port_sweep || sweep_request);
            sweep_pending: assert (!sweep_request || port_sweep || sweep_wait || sweep_collision);
            sweep_bound: assert (!sweep_wait || sweep_waited < 6'(LONGEST_WAIT));

            // register accesses to LOOKUP
            access_decided: assert (!port_access || access_pending);
            access_kept: assert (!access_pending || port_access || access_wait || access_collision);
            access_bound: assert (!access_wait || access_waited < 6'(LONGEST_WAIT));
            access_acknowledged: assert (!(table_ack && !table_hist) || (access_taken && !last_access));
            access_in_flight: assert (!(access_taken && table_req) || access_port_cycle || u_pair.access_read
                || u_pair.access_ack);
            access_port_taken: assert (!access_port_cycle || access_taken);
            access_read_data: assert (!(table_ack && !table_hist && !table_write) || table_rdata == last_rdata);
            access_read_word: assert (!(table_ack && !table_hist && !table_write && table_addr == probe_address)
                || table_rdata == access_expected);

            // no write to the word of the hit issued in its cycle, so none between two hits of a run
            sweep_held: assert (!(port_sweep && lookup_issue && sweep_address == issue_address));
            access_held: assert (!(port_access && table_write && lookup_issue && table_addr == issue_address));

            // every hit gets the probe word as it stood at its issue, a repeat included
            lookup_word: assert (!(u_pair.look_valid && {look_channel, look_code} == probe_address)
                || look_lut_fine == look_expected[11:0]);

            // the pair's counter is never behind, which induction needs for the bounds
            sweep_counted: assert (sweep_waited <= port_wait_count);
            access_counted: assert (access_waited <= port_wait_count);
        end

        // The clear pass and the sweep both end after bin 255, which the calibration's own check of
        // the bin at a window's end relies on. Stated here so that induction can use it.
        if (started && rst_n) begin
            bin_between_passes: assert (!between_passes || sweep_bin == 8'd0);
        end

        if (started && rst_n && running) begin
            // port cycles follow decisions one for one
            port_reads: assert (port_read == (last_lookup || (last_access && !held_write)));
            port_writes: assert (port_write == (last_sweep || (last_access && held_write)));
            lookup_performed: assert (!last_lookup || port_address == last_issue_address);
            sweep_performed: assert (!last_sweep || (port_address == last_sweep_address && port_wdata == last_sweep_wdata));
            access_performed: assert (!last_access || (port_address == held_addr
                && (!held_write || port_wdata == held_wdata)));
            sweep_steps: assert (!last_sweeping || sweep_bin == last_sweep_bin + 8'(last_sweep));
        end

`ifdef DEAD_TIME_RULE
        // lookups as in the frozen pair
        if (started && rst_n) begin
            never_forced: assert (!port_force);
            no_repeat: assert (!lookup_repeat);
            lookup_issued: assert (lookup_issue == frozen_issue && (!lookup_issue || issue_address == frozen_address));
            drops_frozen: assert (channel_drop == {frozen_drop, 1'b0});
            wait_count_rule: assert (port_wait_count <= 6'(LONGEST_WAIT));

            // Under the rule at most the second of two hits of one cycle waits, for one cycle.
            queue_frozen: assert (u_pair.waiting_count == frozen_count
                && (frozen_count == 2'd0 || (frozen_count == 2'd1 && hit_last == 2'b11
                && frozen_waiting[0] == {u_pair.waiting[0].channel, u_pair.waiting[0].code})));
        end
`endif
    end

endmodule
