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

    // resets
    logic core_rst_sync_n;
    logic reg_rst_sync_n;

    ttm_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .test_mode (test_mode),
        .rst_sync_n(core_rst_sync_n)
    );

    // The registers behind the lookup macros' pins have no asynchronous reset, so that an asserting
    // core reset moves no pin between clock edges. core_live is low from the first edge at which the
    // reset is low: it holds the lookup ports off from that edge, and core_clear clears those
    // registers at the next edge, all of them on one register's decision. They leave the reset at
    // the same edge as the rest of the core.
    logic core_live;
    logic core_clear;

    always_ff @(posedge core_clk) begin
        core_live <= core_rst_sync_n;
    end

    assign core_clear = !core_rst_sync_n && !core_live;

    ttm_reset_sync u_reg_reset (
        .clk       (reg_clk),
        .rst_n     (reg_rst_n),
        .test_mode (test_mode),
        .rst_sync_n(reg_rst_sync_n)
    );

    // configuration from the register file
    logic [7:0]   channel_enable;
    logic         cal_enable;
    logic [5:0]   bound;
    logic [19:0]  dead_time;
    logic [19:0]  afterpulse;
    logic [15:0]  cal_timeout;
    logic [159:0] offset;
    logic [7:0]   table_select;
    logic [7:0]   table_done;

    // capture
    logic [7:0]  hit_valid;
    logic [63:0] hit_code;
    logic [35:0] coarse;
    logic [1:0]  seq;
    logic [36:0] epoch_length_even;
    logic [36:0] epoch_length_odd;
    logic        drain;
    logic        stale_present;
    logic        drain_start;
    logic        capture_busy;
    logic [2:0]  stall_count_channel;
    logic [15:0] stall_count;

    ttm_capture u_capture (
        .clk              (core_clk),
        .rst_n            (core_rst_sync_n),
        .scan_en          (scan_en),
        .tdc_valid        (tdc_valid),
        .tdc_code         (tdc_code),
        .epoch            (epoch),
        .channel_enable   (channel_enable),
        .drain            (drain),
        .stale_present    (stale_present),
        .drain_start      (drain_start),
        .hit_valid        (hit_valid),
        .hit_code         (hit_code),
        .coarse           (coarse),
        .seq              (seq),
        .epoch_length_even(epoch_length_even),
        .epoch_length_odd (epoch_length_odd),
        .busy             (capture_busy),
        .count_channel    (stall_count_channel),
        .count_value      (stall_count)
    );

    // pair front ends
    logic [3:0]  look_valid;
    logic [3:0]  look_channel;
    logic [47:0] look_lut_fine;
    logic [31:0] look_code;
    logic [3:0]  look_use_table;
    logic [143:0] look_coarse;
    logic [7:0]  look_seq;
    logic [3:0]  pair_busy;
    logic [3:0]  table_req;
    logic        table_write;
    logic        table_hist;
    logic [8:0]  table_addr;
    logic [15:0] table_wdata;
    logic [3:0]  table_ack;
    logic [63:0] table_rdata;
    logic [127:0] queue_drop_count;
    logic [63:0]  sweep_count;
    logic [63:0]  timeout_count;

    for (genvar p = 0; p < 4; p++) begin : g_pair
        ttm_pair u_pair (
            .clk             (core_clk),
            .rst_n           (core_rst_sync_n),
            .port_live       (core_live),
            .port_clear      (core_clear),
            .test_mode       (test_mode),
            .scan_en         (scan_en),
            .hit_valid       (hit_valid[2*p +: 2]),
            .hit_code        (hit_code[16*p +: 16]),
            .hit_coarse      (coarse),
            .hit_seq         (seq),
            .channel_enable  (channel_enable[2*p +: 2]),
            .cal_enable      (cal_enable),
            .cal_timeout     (cal_timeout),
            .table_select    (table_select[2*p +: 2]),
            .table_done      (table_done[2*p +: 2]),
            .look_valid      (look_valid[p]),
            .look_channel    (look_channel[p]),
            .look_lut_fine   (look_lut_fine[12*p +: 12]),
            .look_code       (look_code[8*p +: 8]),
            .look_use_table  (look_use_table[p]),
            .look_coarse     (look_coarse[36*p +: 36]),
            .look_seq        (look_seq[2*p +: 2]),
            .busy            (pair_busy[p]),
            .table_req       (table_req[p]),
            .table_write     (table_write),
            .table_hist      (table_hist),
            .table_addr      (table_addr),
            .table_wdata     (table_wdata),
            .table_ack       (table_ack[p]),
            .table_rdata     (table_rdata[16*p +: 16]),
            .queue_drop_count(queue_drop_count[32*p +: 32]),
            .sweep_count     (sweep_count[16*p +: 16]),
            .timeout_count   (timeout_count[16*p +: 16])
        );
    end

    // taggers, one per channel
    logic [7:0]   tag_in_valid;
    logic [383:0] tag_in_time;
    logic [15:0]  tag_in_seq;
    logic [7:0]   tag_in_flag;
    logic [7:0]   tagger_busy;
    logic [1:0]   tagger_count_select;
    logic [255:0] tagger_count;

    for (genvar n = 0; n < 8; n++) begin : g_tagger
        localparam int P = n / 2;

        ttm_tagger u_tagger (
            .clk              (core_clk),
            .rst_n            (core_rst_sync_n),
            .scan_en          (scan_en),
            .hit_valid        (look_valid[P] && look_channel[P] == 1'(n % 2)),
            .hit_lut_fine     (look_lut_fine[12*P +: 12]),
            .hit_code         (look_code[8*P +: 8]),
            .hit_use_table    (look_use_table[P]),
            .hit_coarse       (look_coarse[36*P +: 36]),
            .hit_seq          (look_seq[2*P +: 2]),
            .epoch_length_even(epoch_length_even),
            .epoch_length_odd (epoch_length_odd),
            .capture_seq      (seq),
            .channel_enable   (channel_enable[n]),
            .offset           (offset[20*n +: 20]),
            .dead_time        (dead_time),
            .afterpulse       (afterpulse),
            .tag_valid        (tag_in_valid[n]),
            .tag_time         (tag_in_time[48*n +: 48]),
            .tag_seq          (tag_in_seq[2*n +: 2]),
            .tag_flag         (tag_in_flag[n]),
            .busy             (tagger_busy[n]),
            .count_select     (tagger_count_select),
            .count_value      (tagger_count[32*n +: 32])
        );
    end

    // reorder queues
    logic [35:0]  watermark_count;
    logic [1:0]   watermark_seq;
    logic         release_all;
    logic [7:0]   leaf_valid;
    logic [7:0]   leaf_present;
    logic [383:0] leaf_time;
    logic [15:0]  leaf_seq;
    logic [7:0]   leaf_flag;
    logic [7:0]   leaf_pop;
    logic         queue_count_select;
    logic [127:0] queue_count;

    for (genvar n = 0; n < 8; n++) begin : g_queue
        ttm_reorder_queue #(
            .DEPTH(REORDER_DEPTH)
        ) u_queue (
            .clk            (core_clk),
            .rst_n          (core_rst_sync_n),
            .scan_en        (scan_en),
            .in_valid       (tag_in_valid[n]),
            .in_time        (tag_in_time[48*n +: 48]),
            .in_seq         (tag_in_seq[2*n +: 2]),
            .in_flag        (tag_in_flag[n]),
            .watermark_count(watermark_count),
            .watermark_seq  (watermark_seq),
            .release_all    (release_all),
            .head_valid     (leaf_valid[n]),
            .head_present   (leaf_present[n]),
            .head_time      (leaf_time[48*n +: 48]),
            .head_seq       (leaf_seq[2*n +: 2]),
            .head_flag      (leaf_flag[n]),
            .pop            (leaf_pop[n]),
            .count_select   (queue_count_select),
            .count_value    (queue_count[16*n +: 16])
        );
    end

    // merge tree, watermark and output
    ttm_merge_tree u_merge (
        .clk              (core_clk),
        .rst_n            (core_rst_sync_n),
        .scan_en          (scan_en),
        .leaf_valid       (leaf_valid),
        .leaf_present     (leaf_present),
        .leaf_time        (leaf_time),
        .leaf_seq         (leaf_seq),
        .leaf_flag        (leaf_flag),
        .leaf_pop         (leaf_pop),
        .coarse           (coarse),
        .seq              (seq),
        .drain_start      (drain_start),
        .epoch_length_even(epoch_length_even),
        .epoch_length_odd (epoch_length_odd),
        .bound            (bound),
        .upstream_busy    (capture_busy || (|pair_busy) || (|tagger_busy) || (|tag_in_valid)),
        .watermark_count  (watermark_count),
        .watermark_seq    (watermark_seq),
        .release_all      (release_all),
        .drain            (drain),
        .stale_present    (stale_present),
        .tag_valid        (tag_valid),
        .tag_ready        (tag_ready),
        .tag_time         (tag_time),
        .tag_channel      (tag_channel),
        .tag_flag         (tag_flag)
    );

    // register file and register port
    logic        xfer_req;
    logic        xfer_write;
    logic [11:0] xfer_addr;
    logic [31:0] xfer_wdata;
    logic        xfer_ack;
    logic [31:0] xfer_rdata;

    ttm_registers u_registers (
        .clk                (core_clk),
        .rst_n              (core_rst_sync_n),
        .table_clear        (core_clear),
        .scan_en            (scan_en),
        .xfer_req           (xfer_req),
        .xfer_write         (xfer_write),
        .xfer_addr          (xfer_addr),
        .xfer_wdata         (xfer_wdata),
        .xfer_ack           (xfer_ack),
        .xfer_rdata         (xfer_rdata),
        .channel_enable     (channel_enable),
        .cal_enable         (cal_enable),
        .bound              (bound),
        .dead_time          (dead_time),
        .afterpulse         (afterpulse),
        .cal_timeout        (cal_timeout),
        .offset             (offset),
        .table_select       (table_select),
        .table_done         (table_done),
        .draining           (drain),
        .capture_seq        (seq),
        .tagger_count_select(tagger_count_select),
        .tagger_count       (tagger_count),
        .queue_count_select (queue_count_select),
        .queue_count        (queue_count),
        .stall_count_channel(stall_count_channel),
        .stall_count        (stall_count),
        .queue_drop_count   (queue_drop_count),
        .sweep_count        (sweep_count),
        .timeout_count      (timeout_count),
        .table_req          (table_req),
        .table_write        (table_write),
        .table_hist         (table_hist),
        .table_addr         (table_addr),
        .table_wdata        (table_wdata),
        .table_ack          (table_ack),
        .table_rdata        (table_rdata)
    );

    ttm_register_port u_register_port (
        .clk       (reg_clk),
        .rst_n     (reg_rst_sync_n),
        .reg_req   (reg_req),
        .reg_write (reg_write),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .xfer_req  (xfer_req),
        .xfer_write(xfer_write),
        .xfer_addr (xfer_addr),
        .xfer_wdata(xfer_wdata),
        .xfer_ack  (xfer_ack),
        .xfer_rdata(xfer_rdata)
    );

    // chains are stitched in the layout
    assign scan_out = '0;

endmodule
