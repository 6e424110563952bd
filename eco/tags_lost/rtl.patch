diff -ruN a/rtl/schist_ttm.sv b/rtl/schist_ttm.sv
--- a/rtl/schist_ttm.sv
+++ b/rtl/schist_ttm.sv
@@ -67,6 +67,7 @@
     logic        drain;
     logic        stale_present;
     logic        drain_start;
+    logic [3:0]  stall_lost;
     logic        capture_busy;
     logic [2:0]  stall_count_channel;
     logic [15:0] stall_count;
@@ -82,6 +83,7 @@
         .drain            (drain),
         .stale_present    (stale_present),
         .drain_start      (drain_start),
+        .stall_lost       (stall_lost),
         .hit_valid        (hit_valid),
         .hit_code         (hit_code),
         .coarse           (coarse),
@@ -110,6 +112,7 @@
     logic [3:0]  table_ack;
     logic [63:0] table_rdata;
     logic [127:0] queue_drop_count;
+    logic [3:0]   queue_lost;
     logic [63:0]  sweep_count;
     logic [63:0]  timeout_count;
 
@@ -144,6 +147,7 @@
             .table_ack       (table_ack[p]),
             .table_rdata     (table_rdata[16*p +: 16]),
             .queue_drop_count(queue_drop_count[32*p +: 32]),
+            .queue_lost      (queue_lost[p]),
             .sweep_count     (sweep_count[16*p +: 16]),
             .timeout_count   (timeout_count[16*p +: 16])
         );
@@ -198,6 +202,7 @@
     logic [15:0]  leaf_seq;
     logic [7:0]   leaf_flag;
     logic [7:0]   leaf_pop;
+    logic [7:0]   reorder_lost;
     logic         queue_count_select;
     logic [127:0] queue_count;
 
@@ -212,6 +217,7 @@
             .in_time        (tag_in_time[48*n +: 48]),
             .in_seq         (tag_in_seq[2*n +: 2]),
             .in_flag        (tag_in_flag[n]),
+            .lost           (reorder_lost[n]),
             .watermark_count(watermark_count),
             .watermark_seq  (watermark_seq),
             .release_all    (release_all),
@@ -226,6 +232,17 @@
         );
     end
 
+    // reorder losses, one register for each half of the queues
+    logic [1:0] reorder_lost_q;
+
+    always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
+        if (!core_rst_sync_n) begin
+            reorder_lost_q <= '0;
+        end else begin
+            reorder_lost_q <= {|reorder_lost[7:4], |reorder_lost[3:0]};
+        end
+    end
+
     // merge tree, watermark and output
     ttm_merge_tree u_merge (
         .clk              (core_clk),
@@ -283,6 +300,7 @@
         .offset             (offset),
         .table_select       (table_select),
         .table_done         (table_done),
+        .lost_sources       ({reorder_lost_q, queue_lost, stall_lost}),
         .draining           (drain),
         .capture_seq        (seq),
         .tagger_count_select(tagger_count_select),
diff -ruN a/rtl/ttm_capture.sv b/rtl/ttm_capture.sv
--- a/rtl/ttm_capture.sv
+++ b/rtl/ttm_capture.sv
@@ -9,6 +9,7 @@
     input  logic        drain,
     input  logic        stale_present,
     output logic        drain_start,
+    output logic [3:0]  stall_lost,
     output logic [7:0]  hit_valid,
     output logic [63:0] hit_code,
     output logic [35:0] coarse,
@@ -132,4 +133,22 @@
         count_value <= stall_drops[count_channel];
     end
 
+    // stall losses by pair
+    logic [3:0] pair_dropped;
+    logic [3:0] stall_lost_q;
+
+    for (genvar p = 0; p < 4; p++) begin : g_pair_dropped
+        assign pair_dropped[p] = dropped_hits[2*p] || dropped_hits[2*p+1];
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            stall_lost_q <= '0;
+        end else begin
+            stall_lost_q <= pair_dropped;
+        end
+    end
+
+    assign stall_lost = stall_lost_q;
+
 endmodule
diff -ruN a/rtl/ttm_pair.sv b/rtl/ttm_pair.sv
--- a/rtl/ttm_pair.sv
+++ b/rtl/ttm_pair.sv
@@ -28,6 +28,7 @@
     output logic        table_ack,
     output logic [15:0] table_rdata,
     output logic [31:0] queue_drop_count,
+    output logic        queue_lost,
     output logic [15:0] sweep_count,
     output logic [15:0] timeout_count
 );
@@ -113,6 +114,19 @@
 
     assign queue_drop_count = {drop_count, 16'h0000};
 
+    // queue loss flag
+    logic queue_lost_q;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            queue_lost_q <= 1'b0;
+        end else begin
+            queue_lost_q <= drop;
+        end
+    end
+
+    assign queue_lost = queue_lost_q;
+
     // cycle 2: lookup address register
     logic issue_valid;
     hit_t issue_hit;
diff -ruN a/rtl/ttm_registers.sv b/rtl/ttm_registers.sv
--- a/rtl/ttm_registers.sv
+++ b/rtl/ttm_registers.sv
@@ -23,6 +23,7 @@
     output logic [7:0]   table_select,
     input  logic [7:0]   table_done,
 
+    input  logic [9:0]   lost_sources,
     input  logic         draining,
     input  logic [1:0]   capture_seq,
 
@@ -297,6 +298,21 @@
     assign cal_timeout    = cal_timeout_q;
     assign table_select   = table_select_q;
 
+    // lost tags flag
+    logic status_clear;
+    logic tags_lost_q;
+
+    assign status_clear = register_done && write_q && address_q == 12'h006 && table_wdata_q[1];
+
+    // a loss that arrives with the clear wins, because software has not read it yet
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            tags_lost_q <= 1'b0;
+        end else begin
+            tags_lost_q <= (|lost_sources) || (tags_lost_q && !status_clear);
+        end
+    end
+
     // counter selects follow the held address
     logic [2:0] counter_channel;
     logic [2:0] counter_kind;
@@ -369,6 +385,12 @@
         end else if (register_done) begin
             read_hold_q <= register_word;
         end
+
+        // The status bit joins the read word after its multiplexer, as the metal-only change builds
+        // it. A table access never ends in the cycle of a register access, so the order is free.
+        if (register_done && address_q == 12'h006 && tags_lost_q) begin
+            read_hold_q[1] <= 1'b1;
+        end
     end
 
     assign xfer_ack   = acknowledge_q;
diff -ruN a/rtl/ttm_reorder_queue.sv b/rtl/ttm_reorder_queue.sv
--- a/rtl/ttm_reorder_queue.sv
+++ b/rtl/ttm_reorder_queue.sv
@@ -9,6 +9,7 @@
     input  logic [47:0] in_time,
     input  logic [1:0]  in_seq,
     input  logic        in_flag,
+    output logic        lost,
 
     input  logic [35:0] watermark_count,
     input  logic [1:0]  watermark_seq,
@@ -56,6 +57,7 @@
     assign late_drop = in_valid && !release_all && below_watermark(in_seq, in_time[47:12], watermark_seq, watermark_count);
     assign overflow_drop = in_valid && !late_drop && occupied[DEPTH-1] && !pop;
     assign write = in_valid && !late_drop && (!occupied[DEPTH-1] || pop);
+    assign lost = late_drop || overflow_drop;
 
     // entries shift towards the head on a pop, and a write fills the first free slot
     // every gate is held open in reset, so that the reset also reaches the registers behind it
