module ttm_capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [7:0]  tdc_valid,
    input  logic [63:0] tdc_code,
    input  logic        epoch,
    input  logic [7:0]  channel_enable,
    input  logic        drain,
    input  logic        stale_present,
    output logic        drain_start,
    output logic [7:0]  hit_valid,
    output logic [63:0] hit_code,
    output logic [35:0] coarse,
    output logic [1:0]  seq,
    output logic [36:0] epoch_length_even,
    output logic [36:0] epoch_length_odd,
    output logic        busy,
    input  logic [2:0]  count_channel,
    output logic [15:0] count_value
);

    // input registers
    logic       drop;
    logic [7:0] enabled_hits;
    logic [7:0] dropped_hits;

    assign drop = drain || (epoch && stale_present);
    assign enabled_hits = tdc_valid & channel_enable;
    assign dropped_hits = drop ? enabled_hits : 8'h00;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_valid <= '0;
            drain_start <= 1'b0;
        end else begin
            hit_valid <= enabled_hits & ~dropped_hits;
            drain_start <= epoch && stale_present;
        end
    end

    always_ff @(posedge clk) begin
        hit_code <= tdc_code;
    end

    assign busy = |hit_valid;

    // coarse count and epoch sequence
    logic [35:0] count_next;
    logic        wrap;
    logic        start;

    assign count_next = coarse + 36'd1;
    assign wrap = &coarse;
    assign start = epoch || wrap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coarse <= '0;
            seq <= '0;
        end else begin
            coarse <= epoch ? '0 : count_next;
            seq <= seq + 2'(start);
        end
    end

    // lengths of the last two epochs
    logic [36:0] length;
    logic        even_clk;
    logic        odd_clk;

    assign length = {wrap, count_next};

    // every gate is held open in reset, so the reset also reaches the registers behind it
    // in a simulation that starts with the reset low
    ttm_clock_gate u_even_gate (
        .clk        (clk),
        .enable     ((start && seq[0]) || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (even_clk)
    );

    ttm_clock_gate u_odd_gate (
        .clk        (clk),
        .enable     ((start && !seq[0]) || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (odd_clk)
    );

    always_ff @(posedge even_clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_length_even <= '0;
        end else begin
            epoch_length_even <= length;
        end
    end

    always_ff @(posedge odd_clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_length_odd <= '0;
        end else begin
            epoch_length_odd <= length;
        end
    end

    // stall drop counters
    logic [7:0][15:0] stall_drops;

    for (genvar n = 0; n < 8; n++) begin : g_stall
        logic        count_clk;
        logic [15:0] count;

        ttm_clock_gate u_gate (
            .clk        (clk),
            .enable     (dropped_hits[n] || !rst_n),
            .test_enable(scan_en),
            .gated_clk  (count_clk)
        );

        always_ff @(posedge count_clk or negedge rst_n) begin
            if (!rst_n) begin
                count <= '0;
            end else begin
                count <= count + 16'd1;
            end
        end

        assign stall_drops[n] = count;
    end

    always_ff @(posedge clk) begin
        count_value <= stall_drops[count_channel];
    end

endmodule
