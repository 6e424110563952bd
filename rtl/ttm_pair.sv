module ttm_pair (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port_live,
    input  logic        port_clear,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [1:0]  hit_valid,
    input  logic [15:0] hit_code,
    input  logic [35:0] hit_coarse,
    input  logic [1:0]  hit_seq,
    input  logic [1:0]  channel_enable,
    input  logic        cal_enable,
    input  logic [15:0] cal_timeout,
    input  logic [1:0]  table_select,
    output logic [1:0]  table_done,
    output logic        look_valid,
    output logic        look_channel,
    output logic [11:0] look_lut_fine,
    output logic [7:0]  look_code,
    output logic        look_use_table,
    output logic [35:0] look_coarse,
    output logic [1:0]  look_seq,
    output logic        busy,
    input  logic        table_req,
    input  logic        table_write,
    input  logic        table_hist,
    input  logic [8:0]  table_addr,
    input  logic [15:0] table_wdata,
    output logic        table_ack,
    output logic [15:0] table_rdata,
    output logic [31:0] queue_drop_count,
    output logic [15:0] sweep_count,
    output logic [15:0] timeout_count
);

    typedef struct packed {
        logic        channel;
        logic [7:0]  code;
        logic [35:0] coarse;
        logic [1:0]  seq;
    } hit_t;

    // pair queue: waiting hits first, then channel 0, then channel 1
    hit_t        first_hit;
    hit_t        second_hit;
    hit_t [2:0]  waiting;
    logic [1:0]  waiting_count;
    logic [2:0]  total;
    logic [2:0]  kept;
    logic [1:0]  waiting_next;
    logic        drop;

    assign first_hit = hit_valid[0] ? {1'b0, hit_code[7:0], hit_coarse, hit_seq} : {1'b1, hit_code[15:8], hit_coarse, hit_seq};
    assign second_hit = {1'b1, hit_code[15:8], hit_coarse, hit_seq};
    assign total = 3'(waiting_count) + 3'(hit_valid[0]) + 3'(hit_valid[1]);
    assign kept = total == 3'd0 ? 3'd0 : total - 3'd1;
    assign drop = kept == 3'd4;
    assign waiting_next = drop ? 2'd3 : kept[1:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting_count <= '0;
        end else begin
            waiting_count <= waiting_next;
        end
    end

    // the oldest leaves, the rest move up one place and new hits fill in behind
    always_ff @(posedge clk) begin
        if (waiting_next != 2'd0) begin
            if (waiting_count > 2'd1) begin
                waiting[0] <= waiting[1];
            end else if (waiting_count == 2'd1) begin
                waiting[0] <= first_hit;
            end else begin
                waiting[0] <= second_hit;
            end
        end

        if (waiting_next > 2'd1) begin
            if (waiting_count == 2'd3) begin
                waiting[1] <= waiting[2];
            end else if (waiting_count == 2'd2) begin
                waiting[1] <= first_hit;
            end else begin
                waiting[1] <= second_hit;
            end
        end

        if (waiting_next == 2'd3) begin
            waiting[2] <= waiting_count == 2'd3 ? first_hit : second_hit;
        end
    end

    // Channel 0 joins ahead of channel 1 and one hit leaves every cycle, so a channel 0
    // hit always finds room and only channel 1 can be dropped.
    logic [15:0] drop_count;
    logic        drop_clk;

    ttm_clock_gate u_drop_gate (
        .clk        (clk),
        .enable     (drop || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (drop_clk)
    );

    always_ff @(posedge drop_clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count <= '0;
        end else begin
            drop_count <= drop_count + 16'd1;
        end
    end

    assign queue_drop_count = {drop_count, 16'h0000};

    // cycle 2: lookup address register
    logic issue_valid;
    hit_t issue_hit;
    logic read_valid;
    hit_t read_hit;

    assign issue_valid = total != 3'd0;
    assign issue_hit = waiting_count != 2'd0 ? waiting[0] : first_hit;

    // read_valid reaches the lookup macro's pins, so it clears at an edge (port_clear)
    always_ff @(posedge clk) begin
        if (port_clear) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= issue_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_valid) begin
            read_hit <= issue_hit;
        end
    end

    // cycle 3: lookup read
    logic        data_valid;
    hit_t        data_hit;
    logic        data_use_table;
    // bits 15 to 12 of a table word are kept for the register port only
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] lut_a_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_valid <= 1'b0;
        end else begin
            data_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (read_valid) begin
            data_hit <= read_hit;
            data_use_table <= table_select[read_hit.channel];
        end
    end

    // cycle 4: outputs to the taggers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            look_valid <= 1'b0;
        end else begin
            look_valid <= data_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (data_valid) begin
            look_channel <= data_hit.channel;
            look_code <= data_hit.code;
            look_coarse <= data_hit.coarse;
            look_seq <= data_hit.seq;
            look_use_table <= data_use_table;
        end
    end

    // nothing may stand between A_DOUT and this register
    always_ff @(posedge clk) begin
        look_lut_fine <= lut_a_rdata[11:0];
    end

    assign busy = waiting_count != 2'd0 || read_valid || data_valid || look_valid;

    // calibration
    logic        hist_a_read;
    logic [7:0]  hist_a_address;
    logic [15:0] hist_a_rdata;
    logic        hist_write;
    logic [7:0]  hist_write_address;
    logic [15:0] hist_wdata;
    logic        cal_lut_write;
    logic [8:0]  cal_lut_address;
    logic [15:0] cal_lut_wdata;
    logic        hist_port_free;
    logic        sweeping;

    ttm_calibration u_calibration (
        .clk                (clk),
        .rst_n              (rst_n),
        .port_clear         (port_clear),
        .scan_en            (scan_en),
        .hit_valid          (hit_valid),
        .hit_code           (hit_code),
        .channel_enable     (channel_enable),
        .cal_enable         (cal_enable),
        .cal_timeout        (cal_timeout),
        .hist_read          (hist_a_read),
        .hist_read_address  (hist_a_address),
        .hist_rdata         (hist_a_rdata),
        .hist_write         (hist_write),
        .hist_write_address (hist_write_address),
        .hist_wdata         (hist_wdata),
        .lookup_read        (read_valid),
        .lookup_read_address({read_hit.channel, read_hit.code}),
        .lut_write          (cal_lut_write),
        .lut_write_address  (cal_lut_address),
        .lut_wdata          (cal_lut_wdata),
        .hist_port_free     (hist_port_free),
        .sweeping           (sweeping),
        .table_done         (table_done),
        .sweep_count        (sweep_count),
        .timeout_count      (timeout_count)
    );

    // register access on port B, after the sequencer
    logic access_start;
    logic access_read;
    logic access_ack;
    logic access_hist;
    logic port_ready;
    logic lut_collision;

    assign lut_collision = read_valid && {read_hit.channel, read_hit.code} == table_addr;

    always_comb begin
        if (table_hist) begin
            port_ready = table_write || hist_port_free;
        end else begin
            port_ready = !sweeping && !(table_write && lut_collision);
        end
    end

    assign access_start = table_req && !access_read && !access_ack && port_ready;

    // the access registers reach the lookup macro's pins, so they clear at an edge (port_clear)
    always_ff @(posedge clk) begin
        if (port_clear) begin
            access_read <= 1'b0;
            access_ack <= 1'b0;
        end else begin
            access_read <= access_start;
            access_ack <= access_read;
        end
    end

    always_ff @(posedge clk) begin
        if (access_start) begin
            access_hist <= table_hist;
        end
    end

    assign table_ack = access_ack;

    // port B read data, registered at the macros
    logic [15:0] hist_b_rdata;
    logic [15:0] lut_b_rdata;
    logic [15:0] hist_read_word;
    logic [15:0] lut_read_word;
    logic        read_word_clk;

    ttm_clock_gate u_read_word_gate (
        .clk        (clk),
        .enable     (access_read || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (read_word_clk)
    );

    always_ff @(posedge read_word_clk) begin
        hist_read_word <= hist_b_rdata;
        lut_read_word <= lut_b_rdata;
    end

    assign table_rdata = access_hist ? hist_read_word : lut_read_word;

    // memories
    logic       hist_b_read;
    logic       lut_b_read;
    logic       lut_b_write;

    // The lookup macro's port B pins come only from registers without an asynchronous reset, and
    // port_live holds the port off from the first edge of a core reset, so that the reset moves no
    // pin between edges and the edge after it writes no word. The histogram's port B is left as it
    // is: the clear pass after every reset writes each of its words.
    logic lut_access;

    assign lut_access = table_req && !table_hist && !access_read && !access_ack && !sweeping
        && !(table_write && lut_collision);
    assign hist_b_read = access_start && table_hist && !table_write;
    assign lut_b_read = port_live && lut_access && !table_write;
    assign lut_b_write = port_live && (cal_lut_write || (lut_access && table_write));

    ttm_sram_hist u_hist (
        .clk      (clk),
        .test_mode(test_mode),
        .scan_en  (scan_en),
        .a_read   (hist_a_read),
        .a_address(hist_a_address),
        .a_rdata  (hist_a_rdata),
        .b_read   (hist_b_read),
        .b_write  (hist_write),
        .b_address(hist_write ? hist_write_address : table_addr[7:0]),
        .b_wdata  (hist_wdata),
        .b_rdata  (hist_b_rdata)
    );

    ttm_sram_lut u_lut (
        .clk      (clk),
        .test_mode(test_mode),
        .scan_en  (scan_en),
        .a_read   (read_valid),
        .a_address({read_hit.channel, read_hit.code}),
        .a_rdata  (lut_a_rdata),
        .b_read   (lut_b_read),
        .b_write  (lut_b_write),
        .b_address(sweeping ? cal_lut_address : table_addr),
        .b_wdata  (sweeping ? cal_lut_wdata : table_wdata),
        .b_rdata  (lut_b_rdata)
    );

endmodule
