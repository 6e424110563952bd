module ttm_registers (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         table_clear,
    input  logic         scan_en,

    input  logic         xfer_req,
    input  logic         xfer_write,
    input  logic [11:0]  xfer_addr,
    // no register field lies above bit 19
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]  xfer_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         xfer_ack,
    output logic [31:0]  xfer_rdata,

    output logic [7:0]   channel_enable,
    output logic         cal_enable,
    output logic [5:0]   bound,
    output logic [19:0]  dead_time,
    output logic [19:0]  afterpulse,
    output logic [15:0]  cal_timeout,
    output logic [159:0] offset,
    output logic [7:0]   table_select,
    input  logic [7:0]   table_done,

    input  logic         draining,
    input  logic [1:0]   capture_seq,

    output logic [1:0]   tagger_count_select,
    input  logic [255:0] tagger_count,
    output logic         queue_count_select,
    input  logic [127:0] queue_count,
    output logic [2:0]   stall_count_channel,
    input  logic [15:0]  stall_count,
    input  logic [127:0] queue_drop_count,
    input  logic [63:0]  sweep_count,
    input  logic [63:0]  timeout_count,

    output logic [3:0]   table_req,
    output logic         table_write,
    output logic         table_hist,
    output logic [8:0]   table_addr,
    output logic [15:0]  table_wdata,
    input  logic [3:0]   table_ack,
    input  logic [63:0]  table_rdata
);

    // request synchronizer
    logic request_sync;

    ttm_sync u_req_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (xfer_req),
        .q    (request_sync)
    );

    // access sequencing
    logic       acknowledge_q;
    logic [1:0] wait_count_q;
    logic [3:0] table_req_q;
    logic       withdrawn_q;
    logic       busy;
    logic       start;
    logic       register_done;
    logic       table_served;
    logic       finish;

    assign busy          = (wait_count_q != 2'd0) || (table_req_q != 4'd0);
    assign start         = request_sync && !acknowledge_q && !busy;
    assign register_done = wait_count_q == 2'd1;
    assign table_served  = (table_ack & table_req_q) != 4'd0;
    assign finish        = register_done || table_served;

    // address decode at the start of an access
    logic       xfer_lookup;
    logic       xfer_histogram;
    logic       xfer_table;
    logic [1:0] xfer_pair;
    logic       write_start;

    assign xfer_lookup    = xfer_addr[11];
    assign xfer_histogram = xfer_addr[11:10] == 2'b01;
    assign xfer_pair      = xfer_lookup ? xfer_addr[10:9] : xfer_addr[9:8];
    assign write_start    = start && xfer_write;

    // histogram writes are acknowledged here without reaching the pair
    assign xfer_table = xfer_lookup || (xfer_histogram && !xfer_write);

    // access fields held for the rest of the access
    logic [11:0] address_q;
    logic        write_q;
    logic [15:0] table_wdata_q;

    always_ff @(posedge clk) begin
        if (start) begin
            address_q     <= xfer_addr;
            write_q       <= xfer_write;
            table_wdata_q <= xfer_wdata[15:0];
        end
    end

    // the requests reach the lookup macros' pins, so they clear at an edge (core_clear), never between edges
    always_ff @(posedge clk) begin
        if (table_clear) begin
            table_req_q <= 4'd0;
        end else if (start && xfer_table) begin
            table_req_q <= 4'b0001 << xfer_pair;
        end else begin
            table_req_q <= table_req_q & ~table_ack;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge_q <= 1'b0;
            wait_count_q  <= 2'd0;
            withdrawn_q   <= 1'b0;
        end else begin
            if (start && !xfer_table) begin
                wait_count_q <= 2'd3;
            end else if (wait_count_q != 2'd0) begin
                wait_count_q <= wait_count_q - 2'd1;
            end

            // a request dropped by a port reset is finished but never acknowledged
            if (start) begin
                withdrawn_q <= 1'b0;
            end else if (busy && !request_sync) begin
                withdrawn_q <= 1'b1;
            end

            if (finish) begin
                acknowledge_q <= request_sync && !withdrawn_q;
            end else if (!request_sync) begin
                acknowledge_q <= 1'b0;
            end

            // the port holds its fields until it sees the acknowledge
            // a reset that is still unknown reaches this branch in a four-state simulation, so the checks wait for a known one
            if (rst_n) begin
                fields_stable: assert (!(busy && request_sync && !withdrawn_q
                    && (xfer_addr != address_q || xfer_write != write_q || xfer_wdata[15:0] != table_wdata_q)));

                ack_requested: assert ((table_ack & ~table_req_q) == 4'd0);
            end
        end
    end

    // configuration loads
    logic       in_reset;
    logic       control_load;
    logic       bound_load;
    logic       dead_time_load;
    logic       afterpulse_load;
    logic       cal_timeout_load;
    logic       table_select_write;
    logic [7:0] offset_load;

    // the gates open during reset because a simulation that starts with rst_n already low gives
    // the gated registers no reset edge, and BOUND and CAL_TIMEOUT would miss their reset values
    assign in_reset = !rst_n;

    assign control_load       = (write_start && xfer_addr == 12'h000) || in_reset;
    assign bound_load         = (write_start && xfer_addr == 12'h001) || in_reset;
    assign dead_time_load     = (write_start && xfer_addr == 12'h002) || in_reset;
    assign afterpulse_load    = (write_start && xfer_addr == 12'h003) || in_reset;
    assign cal_timeout_load   = (write_start && xfer_addr == 12'h004) || in_reset;
    assign table_select_write = write_start && xfer_addr == 12'h005;

    for (genvar n = 0; n < 8; n++) begin : g_offset_load
        assign offset_load[n] = (write_start && xfer_addr == 12'h010 + 12'(n) && !channel_enable[n]) || in_reset;
    end

    // configuration registers
    logic        control_clk;
    logic        bound_clk;
    logic        dead_time_clk;
    logic        afterpulse_clk;
    logic        cal_timeout_clk;
    logic [8:0]  control_q;
    logic [5:0]  bound_q;
    logic [19:0] dead_time_q;
    logic [19:0] afterpulse_q;
    logic [15:0] cal_timeout_q;
    logic [7:0]  table_select_q;

    ttm_clock_gate u_control_gate (
        .clk        (clk),
        .enable     (control_load),
        .test_enable(scan_en),
        .gated_clk  (control_clk)
    );

    ttm_clock_gate u_bound_gate (
        .clk        (clk),
        .enable     (bound_load),
        .test_enable(scan_en),
        .gated_clk  (bound_clk)
    );

    ttm_clock_gate u_dead_time_gate (
        .clk        (clk),
        .enable     (dead_time_load),
        .test_enable(scan_en),
        .gated_clk  (dead_time_clk)
    );

    ttm_clock_gate u_afterpulse_gate (
        .clk        (clk),
        .enable     (afterpulse_load),
        .test_enable(scan_en),
        .gated_clk  (afterpulse_clk)
    );

    ttm_clock_gate u_cal_timeout_gate (
        .clk        (clk),
        .enable     (cal_timeout_load),
        .test_enable(scan_en),
        .gated_clk  (cal_timeout_clk)
    );

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            control_q <= 9'd0;
        end else begin
            control_q <= xfer_wdata[8:0];
        end
    end

    always_ff @(posedge bound_clk or negedge rst_n) begin
        if (!rst_n) begin
            bound_q <= 6'd16;
        end else begin
            bound_q <= xfer_wdata[5:0];
        end
    end

    always_ff @(posedge dead_time_clk or negedge rst_n) begin
        if (!rst_n) begin
            dead_time_q <= 20'd0;
        end else begin
            dead_time_q <= xfer_wdata[19:0];
        end
    end

    always_ff @(posedge afterpulse_clk or negedge rst_n) begin
        if (!rst_n) begin
            afterpulse_q <= 20'd0;
        end else begin
            afterpulse_q <= xfer_wdata[19:0];
        end
    end

    always_ff @(posedge cal_timeout_clk or negedge rst_n) begin
        if (!rst_n) begin
            cal_timeout_q <= 16'h0400;
        end else begin
            cal_timeout_q <= xfer_wdata[15:0];
        end
    end

    // a sweep that ends in the cycle of a write still sets its bit
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_select_q <= 8'd0;
        end else if (table_select_write) begin
            table_select_q <= xfer_wdata[7:0] | table_done;
        end else begin
            table_select_q <= table_select_q | table_done;
        end
    end

    for (genvar n = 0; n < 8; n++) begin : g_offset
        logic        offset_clk;
        logic [19:0] offset_q;

        ttm_clock_gate u_offset_gate (
            .clk        (clk),
            .enable     (offset_load[n]),
            .test_enable(scan_en),
            .gated_clk  (offset_clk)
        );

        always_ff @(posedge offset_clk or negedge rst_n) begin
            if (!rst_n) begin
                offset_q <= 20'd0;
            end else begin
                offset_q <= xfer_wdata[19:0];
            end
        end

        assign offset[20*n +: 20] = offset_q;
    end

    assign channel_enable = control_q[7:0];
    assign cal_enable     = control_q[8];
    assign bound          = bound_q;
    assign dead_time      = dead_time_q;
    assign afterpulse     = afterpulse_q;
    assign cal_timeout    = cal_timeout_q;
    assign table_select   = table_select_q;

    // counter selects follow the held address
    logic [2:0] counter_channel;
    logic [2:0] counter_kind;
    logic       counter_space;

    assign counter_channel     = {address_q[6], address_q[4:3]};
    assign counter_kind        = address_q[2:0];
    assign counter_space       = address_q[11:7] == 5'd0 && address_q[6] != address_q[5];
    assign tagger_count_select = counter_kind[1:0];
    assign queue_count_select  = counter_kind[2];
    assign stall_count_channel = counter_channel;

    // counter read
    logic [31:0] counter_word;

    always_comb begin
        counter_word = 32'd0;
        case (counter_kind)
            3'd0, 3'd1, 3'd2: counter_word = tagger_count[32*counter_channel +: 32];
            3'd3, 3'd4:       counter_word[15:0] = queue_count[16*counter_channel +: 16];
            3'd5:             counter_word[15:0] = queue_drop_count[16*counter_channel +: 16];
            3'd6:             counter_word[15:0] = stall_count;
            default:          counter_word = 32'd0;
        endcase
    end

    // register read
    logic [31:0] register_word;

    always_comb begin
        register_word = 32'd0;
        if (counter_space) begin
            register_word = counter_word;
        end else if (address_q[11:3] == 9'h002) begin
            register_word[19:0] = offset[20*address_q[2:0] +: 20];
        end else if (address_q[11:2] == 10'h002) begin
            register_word = {timeout_count[16*address_q[1:0] +: 16], sweep_count[16*address_q[1:0] +: 16]};
        end else begin
            case (address_q)
                12'h000: register_word[8:0]  = control_q;
                12'h001: register_word[5:0]  = bound_q;
                12'h002: register_word[19:0] = dead_time_q;
                12'h003: register_word[19:0] = afterpulse_q;
                12'h004: register_word[15:0] = cal_timeout_q;
                12'h005: register_word[7:0]  = table_select_q;
                12'h006: register_word[9:0]  = {capture_seq, 7'd0, draining};
                default: register_word = 32'd0;
            endcase
        end
    end

    // table access
    logic [1:0]  table_pair;
    logic [15:0] table_word;

    assign table_pair  = address_q[11] ? address_q[10:9] : address_q[9:8];
    assign table_word  = table_rdata[16*table_pair +: 16];
    assign table_req   = table_req_q;
    assign table_write = write_q;
    assign table_hist  = !address_q[11];
    assign table_addr  = {address_q[11] && address_q[8], address_q[7:0]};
    assign table_wdata = table_wdata_q;

    // read data for the port
    logic [31:0] read_hold_q;

    always_ff @(posedge clk) begin
        if (table_served) begin
            read_hold_q <= {16'd0, table_word};
        end else if (register_done) begin
            read_hold_q <= register_word;
        end
    end

    assign xfer_ack   = acknowledge_q;
    assign xfer_rdata = read_hold_q;

endmodule
