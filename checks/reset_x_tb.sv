`timescale 1ns/1ps

module reset_x_tb;

    localparam real CORE_PERIOD = 8.51;
    localparam real REG_PERIOD = 25.0;
    localparam int CORE_RESET_CYCLES = 8;
    localparam int REG_RESET_CYCLES = 4;
    localparam int WATCH_CYCLES = 32;

    logic        core_clk = 1'b0;
    logic        reg_clk = 1'b0;
    logic        core_rst_n = 1'bx;
    logic        reg_rst_n = 1'bx;
    logic        tag_valid;
    logic [47:0] tag_time;
    logic [2:0]  tag_channel;
    logic        tag_flag;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic [7:0]  scan_out;

    // every input but the resets and scan_in is known and idle, as in operation with no traffic
    schist_ttm dut (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .tdc_valid  (8'h00),
        .tdc_code   (64'h0),
        .epoch      (1'b0),
        .tag_valid  (tag_valid),
        .tag_ready  (1'b1),
        .tag_time   (tag_time),
        .tag_channel(tag_channel),
        .tag_flag   (tag_flag),
        .reg_clk    (reg_clk),
        .reg_rst_n  (reg_rst_n),
        .reg_req    (1'b0),
        .reg_write  (1'b0),
        .reg_addr   (12'h000),
        .reg_wdata  (32'h0),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (8'hxx),
        .scan_out   (scan_out)
    );

    always #(CORE_PERIOD / 2) core_clk = !core_clk;
    always #(REG_PERIOD / 2) reg_clk = !reg_clk;

    int unknown = 0;
    int samples = 0;

    task automatic sample(string clock);
        samples++;
        if ($isunknown(tag_valid) || $isunknown(reg_ack) || $isunknown(scan_out)) begin
            unknown++;
            if (unknown <= 5) begin
                $error("FAIL reset x: at %t (%s) tag_valid=%b reg_ack=%b scan_out=%b", $realtime, clock,
                    tag_valid, reg_ack, scan_out);
            end
        end
    endtask

    // Both resets fall together before the first clock edge and each is held for its minimum length, four
    // periods of its own clock. Outputs are read at every falling edge of a clock from the release of that
    // clock's reset on.
    initial begin
        $timeformat(-9, 3, " ns", 0);
        #1;
        core_rst_n = 1'b0;
        reg_rst_n = 1'b0;
        fork
            begin
                #(CORE_RESET_CYCLES * CORE_PERIOD) core_rst_n = 1'b1;
                repeat (WATCH_CYCLES * 3) @(negedge core_clk) sample("core_clk");
            end
            begin
                #(REG_RESET_CYCLES * REG_PERIOD) reg_rst_n = 1'b1;
                repeat (WATCH_CYCLES) @(negedge reg_clk) sample("reg_clk");
            end
        join
        if (unknown == 0) begin
            $display("PASS reset x: tag_valid, reg_ack and scan_out known in %0d samples after reset", samples);
        end else begin
            $error("FAIL reset x: %0d of %0d samples unknown after reset", unknown, samples);
        end
        $finish;
    end

endmodule
