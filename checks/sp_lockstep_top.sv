module schist_ttm #(
    parameter int REORDER_DEPTH = 10
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic [7:0]  tdc_valid,
    input  logic [63:0] tdc_code,
    input  logic        epoch,

    output logic        tag_valid,
    input  logic        tag_ready,
    output logic [47:0] tag_time,
    output logic [2:0]  tag_channel,
    output logic        tag_flag,

    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // patched copy, which drives the outputs
    schist_ttm_copy #(
        .REORDER_DEPTH(REORDER_DEPTH)
    ) u_copy (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .tdc_valid  (tdc_valid),
        .tdc_code   (tdc_code),
        .epoch      (epoch),
        .tag_valid  (tag_valid),
        .tag_ready  (tag_ready),
        .tag_time   (tag_time),
        .tag_channel(tag_channel),
        .tag_flag   (tag_flag),
        .reg_clk    (reg_clk),
        .reg_rst_n  (reg_rst_n),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // frozen RTL
    logic        frozen_tag_valid;
    logic [47:0] frozen_tag_time;
    logic [2:0]  frozen_tag_channel;
    logic        frozen_tag_flag;
    logic        frozen_reg_ack;
    logic [31:0] frozen_reg_rdata;
    logic [7:0]  frozen_scan_out;

    schist_ttm_frozen #(
        .REORDER_DEPTH(REORDER_DEPTH)
    ) u_frozen (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .tdc_valid  (tdc_valid),
        .tdc_code   (tdc_code),
        .epoch      (epoch),
        .tag_valid  (frozen_tag_valid),
        .tag_ready  (tag_ready),
        .tag_time   (frozen_tag_time),
        .tag_channel(frozen_tag_channel),
        .tag_flag   (frozen_tag_flag),
        .reg_clk    (reg_clk),
        .reg_rst_n  (reg_rst_n),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (frozen_reg_ack),
        .reg_rdata  (frozen_reg_rdata),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (frozen_scan_out)
    );

    // The comparison ends in the first cycle in which a pair of the copy holds a sweep write or a
    // LOOKUP access for a lookup, or decides a LOOKUP access, because from then on the copy runs
    // later than the frozen RTL by design.
    logic [3:0] port_wait;
    logic [3:0] port_taken;

    for (genvar p = 0; p < 4; p++) begin : g_port
        assign port_wait[p] = u_copy.g_pair[p].u_pair.sweep_wait || u_copy.g_pair[p].u_pair.access_wait;
        assign port_taken[p] = u_copy.g_pair[p].u_pair.port_access;
    end

    // comparison
    localparam int REPORT_LIMIT = 10;

    longint comparisons = 0;
    longint mismatches = 0;
    longint cycles = 0;
    bit     core_reset_seen = 1'b0;
    bit     reg_reset_seen = 1'b0;
    bit     stopped = 1'b0;
    string  stop_reason = "at the end of the run";

    always @(negedge core_rst_n) core_reset_seen = 1'b1;
    always @(negedge reg_rst_n) reg_reset_seen = 1'b1;

    function automatic void compare(string point, string name, logic [47:0] copy_value, logic [47:0] frozen_value);
        comparisons++;
        if (copy_value !== frozen_value) begin
            mismatches++;
            if (mismatches <= REPORT_LIMIT)
                $error("lockstep mismatch at %0.3f ns (%s): %s is 'h%0h in the copy and 'h%0h in the frozen RTL",
                       $realtime, point, name, copy_value, frozen_value);
        end
    endfunction

    function automatic void check_port();
        if (stopped || !core_reset_seen)
            return;
        for (int p = 0; p < 4; p++) begin
            if (port_taken[p] === 1'b1) begin
                stopped = 1'b1;
                stop_reason = $sformatf("at %0.3f ns by a LOOKUP access of pair %0d", $realtime, p);
                return;
            end
            if (port_wait[p] === 1'b1) begin
                stopped = 1'b1;
                stop_reason = $sformatf("at %0.3f ns by a waiting request of pair %0d", $realtime, p);
                return;
            end
        end
    endfunction

    // each domain is compared from its first reset on
    function automatic void compare_outputs(string point);
        if (core_rst_n === 1'b0)
            core_reset_seen = 1'b1;
        if (reg_rst_n === 1'b0)
            reg_reset_seen = 1'b1;
        check_port();
        if (stopped)
            return;
        if (core_reset_seen) begin
            compare(point, "tag_valid", 48'(tag_valid), 48'(frozen_tag_valid));
            compare(point, "tag_time", tag_time, frozen_tag_time);
            compare(point, "tag_channel", 48'(tag_channel), 48'(frozen_tag_channel));
            compare(point, "tag_flag", 48'(tag_flag), 48'(frozen_tag_flag));
            compare(point, "scan_out", 48'(scan_out), 48'(frozen_scan_out));
        end
        if (reg_reset_seen) begin
            compare(point, "reg_ack", 48'(reg_ack), 48'(frozen_reg_ack));
            compare(point, "reg_rdata", 48'(reg_rdata), 48'(frozen_reg_rdata));
        end
    endfunction

    // before each rising edge
    always @(negedge core_clk) compare_outputs("core_clk falling edge");
    always @(negedge reg_clk) compare_outputs("reg_clk falling edge");

    // Sample one precision step after each rising edge, not after #0. A #0 resumes ahead of the
    // nonblocking updates, and a gated clock in the copy lands a delta later than the frozen clock.
    always @(posedge core_clk) begin
        #1ps;
        compare_outputs("core_clk rising edge");
        if (core_reset_seen && !stopped)
            cycles++;
    end

    always @(posedge reg_clk) begin
        #1ps;
        compare_outputs("reg_clk rising edge");
    end

    final begin
        $display("LOCKSTEP %0d mismatches in %0d comparisons", mismatches, comparisons);
        $display("LOCKSTEP CYCLES %0d compared, stopped %s", cycles, stop_reason);
    end

endmodule
