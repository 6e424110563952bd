module ttm_reorder_queue #(
    parameter int DEPTH = 10
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        in_valid,
    input  logic [47:0] in_time,
    input  logic [1:0]  in_seq,
    input  logic        in_flag,

    input  logic [35:0] watermark_count,
    input  logic [1:0]  watermark_seq,
    input  logic        release_all,

    output logic        head_valid,
    output logic        head_present,
    output logic [47:0] head_time,
    output logic [1:0]  head_seq,
    output logic        head_flag,
    input  logic        pop,

    input  logic        count_select,
    output logic [15:0] count_value
);

    function automatic logic below_watermark(input logic [1:0] tag_seq, input logic [35:0] tag_coarse,
                                             input logic [1:0] mark_seq, input logic [35:0] mark_count);
        logic [1:0] distance;
        distance = mark_seq - tag_seq;
        return (distance[1] ^ distance[0]) || (distance == 2'd0 && tag_coarse < mark_count);
    endfunction

    logic [50:0]      entry [DEPTH];
    logic [50:0]      entry_next [DEPTH];
    logic [50:0]      in_entry;
    logic [DEPTH-1:0] occupied;
    logic [DEPTH-1:0] write_slot;
    logic [DEPTH-1:0] entry_load;
    logic             late_drop;
    logic             overflow_drop;
    logic             write;
    logic             first_below;
    logic             second_below;
    logic             popped;
    logic             fresh_head;
    logic             released;
    logic             late_clk;
    logic             overflow_clk;
    logic [15:0]      late_count;
    logic [15:0]      overflow_count;

    // arrival
    assign in_entry = {in_flag, in_seq, in_time};
    assign late_drop = in_valid && !release_all && below_watermark(in_seq, in_time[47:12], watermark_seq, watermark_count);
    assign overflow_drop = in_valid && !late_drop && occupied[DEPTH-1] && !pop;
    assign write = in_valid && !late_drop && (!occupied[DEPTH-1] || pop);

    // entries shift towards the head on a pop, and a write fills the first free slot
    // every gate is held open in reset, so that the reset also reaches the registers behind it
    // when a simulation starts with the reset already low
    assign write_slot = {occupied[DEPTH-2:0], 1'b1} & ~occupied;
    assign entry_load = ({DEPTH{pop}} & occupied) | ({DEPTH{write}} & write_slot) | {DEPTH{!rst_n}};

    always_comb begin
        for (int i = 0; i < DEPTH - 1; i++) begin
            entry_next[i] = occupied[i+1] ? entry[i+1] : in_entry;
        end
        entry_next[DEPTH-1] = in_entry;
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic        gated_clk;
        logic [50:0] stored;

        ttm_clock_gate u_gate (
            .clk        (clk),
            .enable     (entry_load[i]),
            .test_enable(scan_en),
            .gated_clk  (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            stored <= entry_next[i];
        end

        assign entry[i] = stored;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            occupied <= '0;
        end else if (pop && !write) begin
            occupied <= occupied >> 1;
        end else if (write && !pop) begin
            occupied <= {occupied[DEPTH-2:0], 1'b1};
        end
    end

    // head
    assign head_present = occupied[0];
    assign head_flag = entry[0][50];
    assign head_seq = entry[0][49:48];
    assign head_time = entry[0][47:0];

    // eligibility of the first two entries, registered apart so that the late pop only selects between them
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_below <= 1'b0;
            second_below <= 1'b0;
            popped <= 1'b0;
            fresh_head <= 1'b0;
            released <= 1'b0;
        end else begin
            first_below <= below_watermark(entry[0][49:48], entry[0][47:12], watermark_seq, watermark_count);
            second_below <= below_watermark(entry[1][49:48], entry[1][47:12], watermark_seq, watermark_count);
            popped <= pop;
            fresh_head <= pop ? !occupied[1] : !occupied[0];
            released <= release_all;
        end
    end

    // a head just written from the input was not below the watermark when it arrived
    assign head_valid = occupied[0] && (released || (!fresh_head && (popped ? second_below : first_below)));

    // drop counters
    ttm_clock_gate u_late_gate (
        .clk        (clk),
        .enable     (late_drop || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (late_clk)
    );

    always_ff @(posedge late_clk or negedge rst_n) begin
        if (!rst_n) begin
            late_count <= '0;
        end else begin
            late_count <= late_count + 16'd1;
        end
    end

    ttm_clock_gate u_overflow_gate (
        .clk        (clk),
        .enable     (overflow_drop || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (overflow_clk)
    );

    always_ff @(posedge overflow_clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow_count <= '0;
        end else begin
            overflow_count <= overflow_count + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_value <= '0;
        end else begin
            count_value <= count_select ? overflow_count : late_count;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            pop_only_offered: assert ((pop && !head_valid) !== 1'b1);
            offered_only_present: assert ((head_valid && !head_present) !== 1'b1);
            occupancy_contiguous: assert (((occupied & (occupied + DEPTH'(1))) != '0) !== 1'b1);
        end
    end

endmodule
