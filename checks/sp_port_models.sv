// kit clock gate: latch open while the clock is low, then an and
module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK,
    input  logic SCE
);

    logic enable;

    always_latch begin
        if (!CLK) begin
            enable = GATE || SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule

// The lookup macro keeps only the word at the harness's probe address. A read of any other address,
// and every cycle that follows no read, gives free data.
module ttm_sram_lut (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        read,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [15:0] wdata,
    output logic [15:0] rdata
);

    logic [15:0] probe_word;
    logic        probe_read;
    logic [15:0] read_word;

    always_ff @(posedge clk) begin
        if (write && address == sp_port_props.probe_address) begin
            probe_word <= wdata;
        end
        probe_read <= read && address == sp_port_props.probe_address;
        read_word <= probe_word;
    end

    assign rdata = probe_read ? read_word : sp_port_props.lut_word;

endmodule

// histogram macros, read data free in every cycle
module ttm_sram_hist (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        a_read,
    input  logic [7:0]  a_address,
    output logic [15:0] a_rdata,
    input  logic        b_read,
    input  logic        b_write,
    input  logic [7:0]  b_address,
    input  logic [15:0] b_wdata,
    output logic [15:0] b_rdata
);

    assign a_rdata = sp_port_props.hist_read_word;
    assign b_rdata = sp_port_props.hist_port_word;

endmodule
