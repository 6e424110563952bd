module ttm_tagger (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        hit_valid,
    input  logic [11:0] hit_lut_fine,
    input  logic [7:0]  hit_code,
    input  logic        hit_use_table,
    input  logic [35:0] hit_coarse,
    input  logic [1:0]  hit_seq,
    // bit 36 is set only by a wrap, whose length times 4096 is 0 modulo 2^48
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [36:0] epoch_length_even,
    input  logic [36:0] epoch_length_odd,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [1:0]  capture_seq,
    input  logic        channel_enable,
    input  logic [19:0] offset,
    input  logic [19:0] dead_time,
    input  logic [19:0] afterpulse,
    output logic        tag_valid,
    output logic [47:0] tag_time,
    output logic [1:0]  tag_seq,
    output logic        tag_flag,
    output logic        busy,
    input  logic [1:0]  count_select,
    output logic [31:0] count_value
);

    // cycle 4: offset
    logic [11:0] fine;
    logic [12:0] fine_sum;
    logic [35:0] coarse_sum;
    logic        sum_carry;
    logic        negative;

    assign fine = hit_use_table ? hit_lut_fine : {hit_code, 4'h8};
    assign fine_sum = {1'b0, fine} + {1'b0, offset[11:0]};
    assign {sum_carry, coarse_sum} = {1'b0, hit_coarse} + {1'b0, {28{offset[19]}}, offset[19:12]} + 37'(fine_sum[12]);
    assign negative = offset[19] && !sum_carry;

    // a sum can only be negative with a negative offset and a coarse count below 128, so the
    // moved time E * 4096 + sum is built from the low coarse bits beside the plain sum
    logic [35:0] previous_length;
    logic [35:0] moved_coarse;

    assign previous_length = hit_seq[0] ? epoch_length_odd[35:0] : epoch_length_even[35:0];
    assign moved_coarse = previous_length + {28'hFFF_FFFF, offset[19:12]} + {29'd0, hit_coarse[6:0]} + 36'(fine_sum[12]);

    logic        tagged_valid;
    logic [47:0] tagged_time;
    logic [1:0]  tagged_seq;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tagged_valid <= 1'b0;
        end else begin
            tagged_valid <= hit_valid;
        end
    end

    always_ff @(posedge clk) begin
        tagged_time <= {negative ? moved_coarse : coarse_sum, fine_sum[11:0]};
        tagged_seq <= hit_seq - 2'(negative);
    end

    // cycle 5: distance from the last tag
    logic        last_valid;
    logic [47:0] last_time;
    logic [1:0]  last_seq;
    logic        same_epoch;
    logic        next_epoch;

    assign same_epoch = tagged_seq == last_seq;
    assign next_epoch = tagged_seq == last_seq + 2'd1;

    // the length of the last tag's epoch sits in the entry of the opposite parity, and the +1 of
    // the subtraction fills the free carry bit
    logic [35:0] last_length;
    logic [47:0] last_base;
    logic [47:0] distance_sum;
    logic [47:0] distance_carry;
    logic [47:0] distance;

    assign last_length = last_seq[0] ? epoch_length_even[35:0] : epoch_length_odd[35:0];
    assign last_base = next_epoch ? {last_length, 12'h000} : 48'd0;
    assign distance_sum = tagged_time ^ ~last_time ^ last_base;
    assign distance_carry = {(tagged_time[46:0] & ~last_time[46:0]) | (tagged_time[46:0] & last_base[46:0]) | (~last_time[46:0] & last_base[46:0]), 1'b1};
    assign distance = distance_sum + distance_carry;

    // windows
    logic near;
    logic judged;
    logic inside_dead_time;
    logic inside_afterpulse;
    logic drop;
    logic accept;
    logic flag;

    assign near = distance[47:20] == 28'd0;
    assign judged = last_valid && (same_epoch || next_epoch);
    assign inside_dead_time = near && distance[19:0] < dead_time;
    assign inside_afterpulse = near && distance[19:0] < afterpulse;
    assign drop = tagged_valid && judged && inside_dead_time;
    assign accept = tagged_valid && !drop;
    assign flag = judged && inside_afterpulse;

    // last accepted tag
    logic last_clk;
    logic stale;

    ttm_clock_gate u_last_gate (
        .clk        (clk),
        .enable     (accept || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (last_clk)
    );

    always_ff @(posedge last_clk) begin
        last_time <= tagged_time;
        last_seq <= tagged_seq;
    end

    // forget the last tag two epoch starts later
    assign stale = capture_seq == last_seq + 2'd2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_valid <= 1'b0;
        end else begin
            last_valid <= channel_enable && (accept || (last_valid && !stale));
        end
    end

    // transport register
    logic dropped;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= 1'b0;
            dropped <= 1'b0;
        end else begin
            tag_valid <= accept;
            dropped <= drop;
        end
    end

    always_ff @(posedge clk) begin
        tag_time <= tagged_time;
        tag_seq <= tagged_seq;
        tag_flag <= flag;
    end

    assign busy = hit_valid || tagged_valid;

    // the counters follow the transport register a cycle late to keep the verdict off their gate
    // enables, and every gate is held open in reset so that the reset reaches the registers behind it
    logic        accepted_clk;
    logic        dropped_clk;
    logic        flagged_clk;
    logic [31:0] accepted_count;
    logic [31:0] dropped_count;
    logic [31:0] flagged_count;

    ttm_clock_gate u_accepted_gate (
        .clk        (clk),
        .enable     (tag_valid || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (accepted_clk)
    );

    ttm_clock_gate u_dropped_gate (
        .clk        (clk),
        .enable     (dropped || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (dropped_clk)
    );

    ttm_clock_gate u_flagged_gate (
        .clk        (clk),
        .enable     ((tag_valid && tag_flag) || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (flagged_clk)
    );

    always_ff @(posedge accepted_clk or negedge rst_n) begin
        if (!rst_n) begin
            accepted_count <= '0;
        end else begin
            accepted_count <= accepted_count + 32'd1;
        end
    end

    always_ff @(posedge dropped_clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_count <= '0;
        end else begin
            dropped_count <= dropped_count + 32'd1;
        end
    end

    always_ff @(posedge flagged_clk or negedge rst_n) begin
        if (!rst_n) begin
            flagged_count <= '0;
        end else begin
            flagged_count <= flagged_count + 32'd1;
        end
    end

    // counter read
    always_ff @(posedge clk) begin
        count_value <= count_select[1] ? flagged_count : (count_select[0] ? dropped_count : accepted_count);
    end

endmodule
