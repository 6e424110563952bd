module ttm_sram_lut (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        a_read,
    input  logic [8:0]  a_address,
    output logic [15:0] a_rdata,
    input  logic        b_read,
    input  logic        b_write,
    input  logic [8:0]  b_address,
    input  logic [15:0] b_wdata,
    output logic [15:0] b_rdata
);

    // enables held off during scan shift
    logic shift;
    logic a_enable;
    logic b_enable;

    assign shift = test_mode && scan_en;
    assign a_enable = a_read && !shift;
    assign b_enable = (b_read || b_write) && !shift;

    RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (a_enable),
        .A_WEN      (1'b0),
        .A_REN      (a_read),
        .A_ADDR     (a_address),
        .A_DIN      (16'h0000),
        .A_DLY      (1'b1),
        .A_DOUT     (a_rdata),
        .A_BM       (16'h0000),
        .A_BIST_CLK (1'b0),
        .A_BIST_EN  (1'b0),
        .A_BIST_MEN (1'b0),
        .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR(9'h000),
        .A_BIST_DIN (16'h0000),
        .A_BIST_BM  (16'h0000),
        .B_CLK      (clk),
        .B_MEN      (b_enable),
        .B_WEN      (b_write),
        .B_REN      (b_read),
        .B_ADDR     (b_address),
        .B_DIN      (b_wdata),
        .B_DLY      (1'b1),
        .B_DOUT     (b_rdata),
        .B_BM       (16'hffff),
        .B_BIST_CLK (1'b0),
        .B_BIST_EN  (1'b0),
        .B_BIST_MEN (1'b0),
        .B_BIST_WEN (1'b0),
        .B_BIST_REN (1'b0),
        .B_BIST_ADDR(9'h000),
        .B_BIST_DIN (16'h0000),
        .B_BIST_BM  (16'h0000)
    );

    // The macros have no conflict handling and the kit model returns the old word.
    // The check sits behind the enables so that unknown state before reset passes.
    always_ff @(posedge clk) begin
        if (a_enable && b_enable && b_write) begin
            no_collision: assert (a_address != b_address);
        end
    end

endmodule
