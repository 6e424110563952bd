module ttm_calibration (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port_clear,
    input  logic        scan_en,
    input  logic [1:0]  hit_valid,
    input  logic [15:0] hit_code,
    input  logic [1:0]  channel_enable,
    input  logic        cal_enable,
    input  logic [15:0] cal_timeout,
    output logic        hist_read,
    output logic [7:0]  hist_read_address,
    input  logic [15:0] hist_rdata,
    output logic        hist_write,
    output logic [7:0]  hist_write_address,
    output logic [15:0] hist_wdata,
    input  logic        lookup_read,
    input  logic [8:0]  lookup_read_address,
    output logic        lut_write,
    output logic [8:0]  lut_write_address,
    output logic [15:0] lut_wdata,
    output logic        hist_port_free,
    output logic        sweeping,
    output logic [1:0]  table_done,
    output logic [15:0] sweep_count,
    output logic [15:0] timeout_count
);

    typedef enum logic [1:0] {
        CLEAR,
        IDLE,
        WINDOW,
        SWEEP
    } state_t;

    state_t state;
    logic   channel;

    // histogram read pipeline: stage 1 is the read edge, stage 2 holds the bin count
    logic        stage1_valid;
    logic        stage1_sweep;
    logic [7:0]  stage1_bin;
    logic        stage2_valid;
    logic        stage2_sweep;
    logic [7:0]  stage2_bin;
    logic [15:0] bin_count;

    // write-backs of the last two cycles
    logic        back1_valid;
    logic [7:0]  back1_bin;
    logic [15:0] back1_value;
    logic [15:0] back2_value;

    // window sampling
    logic       sample;
    logic [7:0] sample_code;
    logic       read_blocked;
    logic       window_start;

    assign sample = state == WINDOW && hit_valid[channel];
    assign sample_code = channel ? hit_code[15:8] : hit_code[7:0];
    assign window_start = state == IDLE && cal_enable && channel_enable != 2'b00;

    // The write-back of this cycle lands on the same edge as the read would, so the read
    // is dropped and the write-back value is forwarded two cycles later instead.
    assign read_blocked = stage2_valid && !stage2_sweep && stage2_bin == sample_code;

    // sweep reads, at most three bins between read and lookup write
    logic [8:0]  issue_bin;
    logic [7:0]  pass_bin;
    logic [1:0]  fine_count;
    logic [2:0]  outstanding;
    logic        issue;
    logic        drained;
    logic        lut_hold;

    assign drained = !(stage1_valid && !stage1_sweep) && !(stage2_valid && !stage2_sweep);
    assign outstanding = 3'(stage1_valid && stage1_sweep) + 3'(stage2_valid && stage2_sweep) + 3'(fine_count);
    assign issue = state == SWEEP && !issue_bin[8] && drained && (outstanding != 3'd3 || lut_write);

    // histogram port A
    assign hist_read = (sample && !read_blocked) || issue;
    assign hist_read_address = state == SWEEP ? issue_bin[7:0] : sample_code;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_sweep <= 1'b0;
            stage2_valid <= 1'b0;
            stage2_sweep <= 1'b0;
            back1_valid <= 1'b0;
        end else begin
            stage1_valid <= sample || issue;
            stage1_sweep <= issue;
            stage2_valid <= stage1_valid;
            stage2_sweep <= stage1_sweep;
            back1_valid <= stage2_valid && !stage2_sweep;
        end
    end

    // bin increment, forwarding matches found one stage early
    logic        forward1;
    logic        forward2;
    logic [15:0] base_count;
    logic [15:0] next_count;

    always_comb begin
        if (forward1) begin
            base_count = back1_value;
        end else if (forward2) begin
            base_count = back2_value;
        end else begin
            base_count = bin_count;
        end
    end

    assign next_count = base_count + 16'(!(&base_count));

    logic pipe_clk;

    ttm_clock_gate u_pipe_gate (
        .clk        (clk),
        .enable     (sample || issue || stage1_valid || stage2_valid || back1_valid || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (pipe_clk)
    );

    // nothing may stand between A_DOUT and this register
    always_ff @(posedge pipe_clk) begin
        bin_count <= hist_rdata;
        forward1 <= stage2_valid && !stage2_sweep && stage2_bin == stage1_bin;
        forward2 <= back1_valid && back1_bin == stage1_bin;
        stage1_bin <= hist_read_address;
        stage2_bin <= stage1_bin;
        back1_bin <= stage2_bin;
        back1_value <= next_count;
        back2_value <= back1_value;
    end

    // histogram port B: clear pass, write-back, clear behind the sweep
    logic clear_write;

    assign clear_write = state == CLEAR && !stage1_valid && !stage2_valid;
    assign hist_write = clear_write || stage2_valid;
    assign hist_write_address = clear_write ? pass_bin : stage2_bin;
    assign hist_wdata = (stage2_sweep || clear_write) ? 16'h0000 : next_count;

    // window length and hit count
    logic [15:0] hit_count;
    logic [9:0]  cycle_count;
    logic [15:0] block_count;
    logic        filled;
    logic        abandon;
    logic        timed_out;
    logic        window_clk;

    assign filled = sample && hit_count == 16'hffff;
    assign abandon = !cal_enable || !channel_enable[channel];
    assign timed_out = cycle_count == 10'h3ff && block_count >= cal_timeout;

    ttm_clock_gate u_window_gate (
        .clk        (clk),
        .enable     (window_start || state == WINDOW || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (window_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_count <= '0;
            cycle_count <= '0;
            block_count <= '0;
        end else if (window_start) begin
            hit_count <= '0;
            cycle_count <= '0;
            block_count <= '0;
        end else begin
            if (sample) begin
                hit_count <= hit_count + 16'd1;
            end
            if (cycle_count == 10'h3ff) begin
                block_count <= block_count + 16'd1;
            end
            cycle_count <= cycle_count + 10'd1;
        end
    end

    // sequencer, with channel at 1 after reset so that the first window is for channel 0
    logic sweep_start;
    logic timeout;
    logic sweep_end;
    logic clear_end;

    assign sweep_start = state == WINDOW && filled;
    assign timeout = state == WINDOW && !filled && !abandon && timed_out;
    assign sweep_end = lut_write && pass_bin == 8'hff;
    assign clear_end = clear_write && pass_bin == 8'hff;

    always_ff @(posedge clk) begin
        if (port_clear) begin
            state <= CLEAR;
            channel <= 1'b1;
        end else begin
            case (state)
                CLEAR: begin
                    if (clear_end) begin
                        state <= IDLE;
                    end
                end
                IDLE: begin
                    if (window_start) begin
                        state <= WINDOW;
                        channel <= channel_enable[!channel] ? !channel : channel;
                    end
                end
                WINDOW: begin
                    if (filled) begin
                        state <= SWEEP;
                    end else if (abandon || timed_out) begin
                        state <= CLEAR;
                    end
                end
                default: begin
                    if (sweep_end) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    assign hist_port_free = (state == IDLE || state == WINDOW) && !stage2_valid;
    assign sweeping = state == SWEEP;

    // sweep: running sum and bin centres
    logic [16:0] sum;
    logic [12:0] centre;
    logic [11:0] fine;
    logic [2:0][11:0] fine_queue;
    logic        fine_push;
    logic [1:0]  push_slot;
    logic        sweep_clk;

    assign centre = 13'((sum + 17'(bin_count[15:1])) >> 4);
    assign fine = centre[12] ? 12'hfff : centre[11:0];
    assign fine_push = stage2_valid && stage2_sweep;
    assign push_slot = fine_count - 2'(lut_write);

    ttm_clock_gate u_sweep_gate (
        .clk        (clk),
        .enable     (sweep_start || state == SWEEP || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (sweep_clk)
    );

    always_ff @(posedge sweep_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_bin <= '0;
        end else if (sweep_start) begin
            issue_bin <= '0;
        end else if (issue) begin
            issue_bin <= issue_bin + 9'd1;
        end
    end

    // fine_count, state, channel and pass_bin decide the lookup port's pins, so they clear at an
    // edge (port_clear), never between edges
    always_ff @(posedge sweep_clk) begin
        if (port_clear) begin
            fine_count <= '0;
        end else if (!sweep_start) begin
            if (fine_push && !lut_write) begin
                fine_count <= fine_count + 2'd1;
            end else if (lut_write && !fine_push) begin
                fine_count <= fine_count - 2'd1;
            end
        end
    end

    always_ff @(posedge sweep_clk) begin
        if (sweep_start) begin
            sum <= '0;
        end else if (fine_push) begin
            sum <= sum + 17'(bin_count);
        end

        if (fine_push && push_slot == 2'd0) begin
            fine_queue[0] <= fine;
        end else if (lut_write) begin
            fine_queue[0] <= fine_queue[1];
        end

        if (fine_push && push_slot == 2'd1) begin
            fine_queue[1] <= fine;
        end else if (lut_write) begin
            fine_queue[1] <= fine_queue[2];
        end

        if (fine_push && push_slot == 2'd2) begin
            fine_queue[2] <= fine;
        end
    end

    // lookup port B, held while port A reads the same word
    assign lut_write_address = {channel, pass_bin};
    assign lut_wdata = {4'h0, fine_queue[0]};
    assign lut_hold = lookup_read && lookup_read_address == lut_write_address;
    assign lut_write = state == SWEEP && fine_count != 2'd0 && !lut_hold;

    // one counter steps through the clear pass and the sweep's lookup writes
    logic bin_clk;

    ttm_clock_gate u_bin_gate (
        .clk        (clk),
        .enable     (clear_write || lut_write || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (bin_clk)
    );

    always_ff @(posedge bin_clk) begin
        if (port_clear) begin
            pass_bin <= '0;
        end else begin
            pass_bin <= pass_bin + 8'd1;
        end
    end

    // The clear pass and the sweep share pass_bin and never stop early, so every pass
    // starts at bin 0 and the sweep never holds more than three bins at once.
    always_ff @(posedge clk) begin
        if (rst_n && state == WINDOW && (filled || abandon || timed_out)) begin
            pass_start: assert (pass_bin == 8'h00);
        end
        if (rst_n && state == SWEEP) begin
            sweep_room: assert (outstanding <= 3'd3);
        end
    end

    // completion and counts
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_done <= '0;
        end else begin
            table_done <= sweep_end ? 2'(1 << channel) : 2'b00;
        end
    end

    logic sweeps_clk;
    logic timeouts_clk;

    ttm_clock_gate u_sweeps_gate (
        .clk        (clk),
        .enable     (sweep_end || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (sweeps_clk)
    );

    ttm_clock_gate u_timeouts_gate (
        .clk        (clk),
        .enable     (timeout || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (timeouts_clk)
    );

    always_ff @(posedge sweeps_clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_count <= '0;
        end else begin
            sweep_count <= sweep_count + 16'd1;
        end
    end

    always_ff @(posedge timeouts_clk or negedge rst_n) begin
        if (!rst_n) begin
            timeout_count <= '0;
        end else begin
            timeout_count <= timeout_count + 16'd1;
        end
    end

endmodule
