`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam real PERIOD = 40.0;

    // reg_clk lags core_clk by a quarter period, as skew between the two trees would, so a chain that
    // passes between the clocks without its lockup latch comes out one flop short
    localparam real LAG = 10.0;

    logic        core_clk = 1'b0;
    logic        reg_clk = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;
    logic        tag_valid;
    logic [47:0] tag_time;
    logic [2:0]  tag_channel;
    logic        tag_flag;
    logic        reg_ack;
    logic [31:0] reg_rdata;

    schist_ttm dut (
        .core_clk   (core_clk),
        .core_rst_n (1'b1),
        .tdc_valid  (8'h00),
        .tdc_code   (64'h0),
        .epoch      (1'b0),
        .tag_valid  (tag_valid),
        .tag_ready  (1'b0),
        .tag_time   (tag_time),
        .tag_channel(tag_channel),
        .tag_flag   (tag_flag),
        .reg_clk    (reg_clk),
        .reg_rst_n  (1'b1),
        .reg_req    (1'b0),
        .reg_write  (1'b0),
        .reg_addr   (12'h000),
        .reg_wdata  (32'h0),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .test_mode  (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    always #(PERIOD / 2) core_clk = !core_clk;

    initial begin
        #(LAG);
        forever #(PERIOD / 2) reg_clk = !reg_clk;
    end

    // one 16-bit LFSR a chain, each from its own seed
    logic [15:0] lfsr [CHAINS];
    logic        sent [CHAINS][$];
    logic        seen [CHAINS][$];

    function automatic logic [15:0] step(logic [15:0] value);
        return {value[0] ^ value[2] ^ value[3] ^ value[5], value[15:1]};
    endfunction

    // chain lengths and polarities as traced in the netlist
    int length [CHAINS];
    bit inverted [CHAINS];
    int longest = 0;
    int shifts;

    // Bits go in at the falling edge of core_clk, and scan_out is read there, after both rising edges. The
    // pattern runs long enough to fill the longest chain and then pass it once more.
    initial begin
        for (int k = 0; k < CHAINS; k++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])
                || !$value$plusargs($sformatf("inverted%0d=%%d", k), inverted[k])) begin
                $fatal(1, "FAIL scan shift: no traced length for chain %0d", k);
            end
            longest = (length[k] > longest) ? length[k] : longest;
            lfsr[k] = 16'hace1 ^ (16'(k) * 16'h1f35);
            scan_in[k] = lfsr[k][0];
            sent[k].push_back(lfsr[k][0]);
        end
        shifts = 2 * longest + 16;
        for (int i = 0; i < shifts; i++) begin
            @(negedge core_clk);
            for (int k = 0; k < CHAINS; k++) begin
                seen[k].push_back(scan_out[k]);
                lfsr[k] = step(lfsr[k]);
                scan_in[k] = lfsr[k][0];
                sent[k].push_back(lfsr[k][0]);
            end
        end
        judge();
        $finish;
    end

    // after edge i the last flop holds the bit sent before edge i - length + 1
    function automatic int mismatches(int k, int delay);
        int count = 0;
        for (int i = delay - 1; i < shifts; i++) begin
            if (seen[k][i] !== (sent[k][i - delay + 1] ^ inverted[k])) begin
                count++;
            end
        end
        return count;
    endfunction

    task automatic judge();
        int failed = 0;
        for (int k = 0; k < CHAINS; k++) begin
            if (mismatches(k, length[k]) == 0) begin
                $display("scan shift: scan_out[%0d] shows the pattern after %0d shifts", k, length[k]);
                continue;
            end
            failed++;
            for (int delay = 1; delay <= shifts - 64; delay++) begin
                if (mismatches(k, delay) == 0) begin
                    $error("FAIL scan shift: scan_out[%0d] shows the pattern after %0d shifts, not the traced %0d", k, delay,
                        length[k]);
                    break;
                end
                if (delay == shifts - 64) begin
                    $error("FAIL scan shift: scan_out[%0d] never shows the pattern, traced length %0d", k, length[k]);
                end
            end
        end
        if (failed == 0) begin
            $display("PASS scan shift: every scan_out shows its pattern after exactly the traced length, %0d bits or more",
                shifts - longest + 1);
        end
    endtask

endmodule
