module ttm_merge_tree (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [7:0]   leaf_valid,
    input  logic [7:0]   leaf_present,
    input  logic [383:0] leaf_time,
    input  logic [15:0]  leaf_seq,
    input  logic [7:0]   leaf_flag,
    output logic [7:0]   leaf_pop,

    input  logic [35:0]  coarse,
    input  logic [1:0]   seq,
    input  logic         drain_start,
    input  logic [36:0]  epoch_length_even,
    input  logic [36:0]  epoch_length_odd,
    input  logic [5:0]   bound,
    input  logic         upstream_busy,

    output logic [35:0]  watermark_count,
    output logic [1:0]   watermark_seq,
    output logic         release_all,
    output logic         drain,
    output logic         stale_present,

    output logic         tag_valid,
    input  logic         tag_ready,
    output logic [47:0]  tag_time,
    output logic [2:0]   tag_channel,
    output logic         tag_flag
);

    function automatic logic key_older(input logic [1:0] a_seq, input logic [47:0] a_time, input logic [2:0] a_channel,
                                       input logic [1:0] b_seq, input logic [47:0] b_time, input logic [2:0] b_channel);
        logic [1:0] distance;
        distance = b_seq - a_seq;
        return (distance[1] ^ distance[0])
            || (distance == 2'd0 && (a_time < b_time || (a_time == b_time && a_channel < b_channel)));
    endfunction

    // lower nodes, one above each pair of queues
    logic [3:0]  lower_valid;
    logic [1:0]  lower_seq [4];
    logic [47:0] lower_time [4];
    logic [1:0]  lower_payload [4];
    logic [3:0]  lower_pop;

    for (genvar k = 0; k < 4; k++) begin : g_lower
        ttm_merge_node #(
            .PAYLOAD_WIDTH(1)
        ) u_node (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .left_valid    (leaf_valid[2*k]),
            .left_seq      (leaf_seq[4*k +: 2]),
            .left_time     (leaf_time[96*k +: 48]),
            .left_payload  (leaf_flag[2*k]),
            .left_pop      (leaf_pop[2*k]),
            .right_valid   (leaf_valid[2*k+1]),
            .right_seq     (leaf_seq[4*k+2 +: 2]),
            .right_time    (leaf_time[96*k+48 +: 48]),
            .right_payload (leaf_flag[2*k+1]),
            .right_pop     (leaf_pop[2*k+1]),
            .winner_valid  (lower_valid[k]),
            .winner_seq    (lower_seq[k]),
            .winner_time   (lower_time[k]),
            .winner_payload(lower_payload[k]),
            .pop           (lower_pop[k])
        );
    end

    // middle nodes
    logic [1:0]  middle_valid;
    logic [1:0]  middle_seq [2];
    logic [47:0] middle_time [2];
    logic [2:0]  middle_payload [2];
    logic [1:0]  middle_pop;

    for (genvar k = 0; k < 2; k++) begin : g_middle
        ttm_merge_node #(
            .PAYLOAD_WIDTH(2)
        ) u_node (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .left_valid    (lower_valid[2*k]),
            .left_seq      (lower_seq[2*k]),
            .left_time     (lower_time[2*k]),
            .left_payload  (lower_payload[2*k]),
            .left_pop      (lower_pop[2*k]),
            .right_valid   (lower_valid[2*k+1]),
            .right_seq     (lower_seq[2*k+1]),
            .right_time    (lower_time[2*k+1]),
            .right_payload (lower_payload[2*k+1]),
            .right_pop     (lower_pop[2*k+1]),
            .winner_valid  (middle_valid[k]),
            .winner_seq    (middle_seq[k]),
            .winner_time   (middle_time[k]),
            .winner_payload(middle_payload[k]),
            .pop           (middle_pop[k])
        );
    end

    // root; its payload is {channel, flag}
    logic        root_valid;
    logic [1:0]  root_seq;
    logic [47:0] root_time;
    logic [3:0]  root_payload;
    logic        root_pop;

    ttm_merge_node #(
        .PAYLOAD_WIDTH(3)
    ) u_root (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .left_valid    (middle_valid[0]),
        .left_seq      (middle_seq[0]),
        .left_time     (middle_time[0]),
        .left_payload  (middle_payload[0]),
        .left_pop      (middle_pop[0]),
        .right_valid   (middle_valid[1]),
        .right_seq     (middle_seq[1]),
        .right_time    (middle_time[1]),
        .right_payload (middle_payload[1]),
        .right_pop     (middle_pop[1]),
        .winner_valid  (root_valid),
        .winner_seq    (root_seq),
        .winner_time   (root_time),
        .winner_payload(root_payload),
        .pop           (root_pop)
    );

    // output buffer, two entries
    logic [1:0]  buffer_valid;
    logic [1:0]  buffer_valid_next;
    logic [1:0]  buffer_seq [2];
    logic [47:0] buffer_time [2];
    logic [3:0]  buffer_payload [2];
    logic        write_pointer;
    logic        read_pointer;
    logic        buffer_free;
    logic        output_load;
    logic        buffer_move;
    logic [1:0]  output_seq;

    // the root sees only the registered free flag, never tag_ready
    assign root_pop = buffer_free && root_valid;
    assign output_load = !tag_valid || tag_ready;
    assign buffer_move = output_load && buffer_valid[read_pointer];

    always_comb begin
        buffer_valid_next = buffer_valid;
        if (buffer_move) begin
            buffer_valid_next[read_pointer] = 1'b0;
        end
        if (root_pop) begin
            buffer_valid_next[write_pointer] = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_valid <= '0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            buffer_free <= 1'b1;
        end else begin
            buffer_valid <= buffer_valid_next;
            buffer_free <= !(&buffer_valid_next);
            if (root_pop) begin
                write_pointer <= !write_pointer;
            end
            if (buffer_move) begin
                read_pointer <= !read_pointer;
            end
        end
    end

    for (genvar k = 0; k < 2; k++) begin : g_buffer
        logic        gated_clk;
        logic [1:0]  stored_seq;
        logic [47:0] stored_time;
        logic [3:0]  stored_payload;

        ttm_clock_gate u_gate (
            .clk        (clk),
            .enable     ((root_pop && write_pointer == 1'(k)) || !rst_n),
            .test_enable(scan_en),
            .gated_clk  (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            stored_seq <= root_seq;
            stored_time <= root_time;
            stored_payload <= root_payload;
        end

        assign buffer_seq[k] = stored_seq;
        assign buffer_time[k] = stored_time;
        assign buffer_payload[k] = stored_payload;
    end

    // output registers, loaded by tag_ready directly
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= 1'b0;
            tag_time <= '0;
            tag_channel <= '0;
            tag_flag <= 1'b0;
            output_seq <= '0;
        end else begin
            if (output_load) begin
                tag_valid <= buffer_valid[read_pointer];
            end
            if (buffer_move) begin
                output_seq <= buffer_seq[read_pointer];
                tag_time <= buffer_time[read_pointer];
                tag_channel <= buffer_payload[read_pointer][3:1];
                tag_flag <= buffer_payload[read_pointer][0];
            end
        end
    end

    // stall drain; drain falls in the first empty cycle itself, so capture takes hits again at its closing edge
    logic stored_empty;
    logic drain_active;
    logic drain_hold;

    assign stored_empty = !upstream_busy && !(|leaf_present) && !(|lower_valid) && !(|middle_valid) && !root_valid
        && !(|buffer_valid) && !tag_valid;
    assign drain_active = drain_start || drain_hold;
    assign drain = drain_active && !stored_empty;
    // While a hit captured before the pulse is still on its way to its queue, the queues keep their
    // normal rules against the watermark that the drain holds: a head below it is offered, and a tag
    // that arrives below it is dropped as late. Only then is every head offered whatever the watermark,
    // so that no tag in flight at the pulse leaves after a younger one.
    assign release_all = drain && !upstream_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_hold <= 1'b0;
        end else begin
            drain_hold <= drain;
        end
    end

    // tags of the epoch before the capture epoch
    logic [1:0] stale_seq;
    logic       stale_next;

    assign stale_seq = seq - 2'd1;

    always_comb begin
        stale_next = 1'b0;
        for (int n = 0; n < 8; n++) begin
            stale_next |= leaf_present[n] && leaf_seq[2*n +: 2] == stale_seq;
        end
        for (int k = 0; k < 4; k++) begin
            stale_next |= lower_valid[k] && lower_seq[k] == stale_seq;
        end
        for (int k = 0; k < 2; k++) begin
            stale_next |= middle_valid[k] && middle_seq[k] == stale_seq;
            stale_next |= buffer_valid[k] && buffer_seq[k] == stale_seq;
        end
        stale_next |= root_valid && root_seq == stale_seq;
        stale_next |= tag_valid && output_seq == stale_seq;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stale_present <= 1'b0;
        end else begin
            stale_present <= stale_next;
        end
    end

    // watermark target, BOUND cycles behind the capture count
    logic        in_previous;
    logic [35:0] current_count;
    logic [5:0]  shortfall;
    logic [36:0] previous_length;
    logic [36:0] previous_count;
    logic        current_newer;
    logic        previous_newer;
    logic [1:0]  target_seq;
    logic [35:0] target_count;
    logic [1:0]  target_distance;
    logic        target_newer;

    assign in_previous = coarse[35:6] == '0 && coarse[5:0] < bound;
    assign current_count = coarse - 36'(bound);
    assign shortfall = bound - coarse[5:0];
    assign previous_length = seq[0] ? epoch_length_odd : epoch_length_even;
    assign previous_count = previous_length - 37'(shortfall);

    // compared without the subtraction, with BOUND moved to the watermark side
    assign current_newer = {1'b0, coarse} > {1'b0, watermark_count} + 37'(bound);
    assign previous_newer = {1'b0, previous_length} + 38'(coarse[5:0]) > {2'b0, watermark_count} + 38'(bound);

    // a target before the previous epoch is taken as its count 0
    always_comb begin
        if (!in_previous) begin
            target_seq = seq;
            target_count = current_count;
        end else begin
            target_seq = seq - 2'd1;
            target_count = previous_count[36] ? '0 : previous_count[35:0];
        end
    end

    assign target_distance = target_seq - watermark_seq;
    assign target_newer = (target_distance[1] ^ target_distance[0])
        || (target_distance == 2'd0 && (in_previous ? previous_newer : current_newer));

    // held while draining, and set to the target at drain end even if that is older
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            watermark_count <= '0;
            watermark_seq <= '0;
        end else if (drain_active ? stored_empty : target_newer) begin
            watermark_count <= target_count;
            watermark_seq <= target_seq;
        end
    end

    // heap order: no offered child is older than its parent's winner, except after a drain released all
    logic [2:0] lower_channel [4];
    logic [2:0] middle_channel [2];
    logic [2:0] buffer_channel [2];

    for (genvar k = 0; k < 4; k++) begin : g_lower_channel
        assign lower_channel[k] = {2'(k), lower_payload[k][1]};
    end

    for (genvar k = 0; k < 2; k++) begin : g_middle_channel
        assign middle_channel[k] = {1'(k), middle_payload[k][2:1]};
        assign buffer_channel[k] = buffer_payload[k][3:1];
    end

    for (genvar n = 0; n < 8; n++) begin : g_leaf_order
        always_ff @(posedge clk) begin
            if (rst_n && !drain) begin
                lower_order: assert ((lower_valid[n/2] && leaf_valid[n]
                    && key_older(leaf_seq[2*n +: 2], leaf_time[48*n +: 48], 3'(n),
                                 lower_seq[n/2], lower_time[n/2], lower_channel[n/2])) !== 1'b1);
            end
        end
    end

    for (genvar k = 0; k < 4; k++) begin : g_lower_order
        always_ff @(posedge clk) begin
            if (rst_n && !drain) begin
                middle_order: assert ((middle_valid[k/2] && lower_valid[k]
                    && key_older(lower_seq[k], lower_time[k], lower_channel[k],
                                 middle_seq[k/2], middle_time[k/2], middle_channel[k/2])) !== 1'b1);
            end
        end
    end

    for (genvar k = 0; k < 2; k++) begin : g_upper_order
        always_ff @(posedge clk) begin
            if (rst_n && !drain) begin
                root_order: assert ((root_valid && middle_valid[k]
                    && key_older(middle_seq[k], middle_time[k], middle_channel[k],
                                 root_seq, root_time, root_payload[3:1])) !== 1'b1);
                buffer_order: assert ((buffer_valid[k] && root_valid
                    && key_older(root_seq, root_time, root_payload[3:1],
                                 buffer_seq[k], buffer_time[k], buffer_channel[k])) !== 1'b1);
                output_order: assert ((tag_valid && buffer_valid[k]
                    && key_older(buffer_seq[k], buffer_time[k], buffer_channel[k],
                                 output_seq, tag_time, tag_channel)) !== 1'b1);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            buffer_no_overrun: assert ((root_pop && buffer_valid[write_pointer]) !== 1'b1);
            if (!drain) begin
                buffer_fifo_order: assert ((&buffer_valid
                    && key_older(buffer_seq[!read_pointer], buffer_time[!read_pointer], buffer_channel[!read_pointer],
                                 buffer_seq[read_pointer], buffer_time[read_pointer], buffer_channel[read_pointer])) !== 1'b1);
            end
        end
    end

endmodule
