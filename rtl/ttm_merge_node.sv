module ttm_merge_node #(
    parameter int PAYLOAD_WIDTH = 1
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,

    input  logic                     left_valid,
    input  logic [1:0]               left_seq,
    input  logic [47:0]              left_time,
    input  logic [PAYLOAD_WIDTH-1:0] left_payload,
    output logic                     left_pop,

    input  logic                     right_valid,
    input  logic [1:0]               right_seq,
    input  logic [47:0]              right_time,
    input  logic [PAYLOAD_WIDTH-1:0] right_payload,
    output logic                     right_pop,

    output logic                     winner_valid,
    output logic [1:0]               winner_seq,
    output logic [47:0]              winner_time,
    output logic [PAYLOAD_WIDTH:0]   winner_payload,
    input  logic                     pop
);

    logic [1:0] seq_distance;
    logic       left_first;
    logic       take_left;
    logic       load;
    logic       gated_clk;

    // older key first, ties to the left child (lower channel)
    assign seq_distance = right_seq - left_seq;
    assign left_first = (seq_distance[1] ^ seq_distance[0]) || (seq_distance == 2'd0 && left_time <= right_time);
    assign take_left = left_valid && (!right_valid || left_first);

    // refill when empty or taken, popping the chosen child in the same cycle
    assign load = !winner_valid || pop;
    assign left_pop = load && take_left;
    assign right_pop = load && right_valid && !take_left;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            winner_valid <= 1'b0;
        end else if (load) begin
            winner_valid <= left_valid || right_valid;
        end
    end

    // the gate is open in reset as well, because the cleared valid flag asks for a load
    ttm_clock_gate u_gate (
        .clk        (clk),
        .enable     (load),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        winner_seq <= take_left ? left_seq : right_seq;
        winner_time <= take_left ? left_time : right_time;
        winner_payload <= take_left ? {1'b0, left_payload} : {1'b1, right_payload};
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            pop_needs_winner: assert ((pop && !winner_valid) !== 1'b1);
        end
    end

endmodule
