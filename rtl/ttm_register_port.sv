module ttm_register_port (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    output logic        xfer_req,
    output logic        xfer_write,
    output logic [11:0] xfer_addr,
    output logic [31:0] xfer_wdata,
    input  logic        xfer_ack,
    input  logic [31:0] xfer_rdata
);

    // acknowledge synchronizer
    logic acknowledge_sync;

    ttm_sync u_ack_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (xfer_ack),
        .q    (acknowledge_sync)
    );

    // handshake
    logic request_q;
    logic reg_ack_q;
    logic take;
    logic complete;

    assign take     = reg_req && !reg_ack_q && !request_q && !acknowledge_sync;
    assign complete = request_q && acknowledge_sync;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_q <= 1'b0;
            reg_ack_q <= 1'b0;
        end else begin
            if (take) begin
                request_q <= 1'b1;
            end else if (complete) begin
                request_q <= 1'b0;
            end

            if (complete) begin
                reg_ack_q <= 1'b1;
            end else if (!reg_req) begin
                reg_ack_q <= 1'b0;
            end
        end
    end

    // held fields and read data carry no reset, so a reset of either side never changes what the other samples
    logic        hold_write_q;
    logic [11:0] hold_address_q;
    logic [31:0] hold_wdata_q;
    logic [31:0] read_data_q;

    always_ff @(posedge clk) begin
        if (take) begin
            hold_write_q   <= reg_write;
            hold_address_q <= reg_addr;
            hold_wdata_q   <= reg_wdata;
        end

        if (complete) begin
            read_data_q <= xfer_rdata;
        end
    end

    assign reg_ack    = reg_ack_q;
    assign reg_rdata  = read_data_q;
    assign xfer_req   = request_q;
    assign xfer_write = hold_write_q;
    assign xfer_addr  = hold_address_q;
    assign xfer_wdata = hold_wdata_q;

endmodule
