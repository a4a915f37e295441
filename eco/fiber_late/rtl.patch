Only in c: design.json
diff -ru a/rtl/ahb_regs.v c/rtl/ahb_regs.v
--- a/rtl/ahb_regs.v	2026-12-24 03:53:42.517478600 +0000
+++ c/rtl/ahb_regs.v	2026-12-24 06:34:44.823097404 +0000
@@ -25,7 +25,7 @@
     output reg  [19:0]  config_block_timeout,
 
     output reg          counter_request,
-    output reg  [1:0]   counter_select,
+    output reg  [2:0]   counter_select,
     input  wire [31:0]  counter_value,
     input  wire         counter_ack
 );
@@ -75,7 +75,7 @@
     assign word_access = (hsize == 3'd2) & (haddr[1:0] == 2'd0);
     assign map_hit = (haddr[11:6] == 6'd0);
     assign timeout_hit = (haddr[11:2] == 10'h010);
-    assign counter_hit = (haddr[11:4] == 8'h08);
+    assign counter_hit = (haddr[11:4] == 8'h08) | (haddr[11:2] == 10'h024);
     assign access_error = ~word_access | ~(map_hit | timeout_hit | counter_hit) | (counter_hit & (hwrite | transfer_hclk_reset));
     assign access_index = map_hit ? {1'b0, haddr[5:2]} : TIMEOUT_INDEX;
 
@@ -202,13 +202,13 @@
     always @(posedge hclk) begin
         if (transfer_hclk_reset) begin
             counter_request <= 1'b0;
-            counter_select <= 2'd0;
+            counter_select <= 3'd0;
             counter_ack_seen <= 1'b0;
         end else begin
             counter_ack_seen <= counter_ack_sync;
             if (counter_take) begin
                 counter_request <= ~counter_request;
-                counter_select <= haddr[3:2];
+                counter_select <= haddr[4:2];
             end
         end
     end
diff -ru a/rtl/event_counters.v c/rtl/event_counters.v
--- a/rtl/event_counters.v	2026-12-24 03:53:42.517734008 +0000
+++ c/rtl/event_counters.v	2026-12-24 06:34:45.027291716 +0000
@@ -7,37 +7,39 @@
     input  wire        ingress_dropped,
     input  wire        merger_received,
     input  wire        merger_dropped,
+    input  wire        merger_fiber_late,
     input  wire [3:0]  rebuilt_count,
     input  wire [3:0]  unrecoverable_count,
 
     input  wire        read_request,
-    input  wire [1:0]  read_select,
+    input  wire [2:0]  read_select,
     output reg  [31:0] read_value,
     output reg         read_ack
 );
 
-    // increments of one cycle, in the order received, rebuilt, unrecoverable, dropped
-    reg [15:0] step;
+    // increments of one cycle, in the order received, rebuilt, unrecoverable, dropped, fiber late
+    reg [19:0] step;
 
     always @(posedge clk) begin
         if (reset) begin
-            step <= 16'd0;
+            step <= 20'd0;
         end else begin
             step[3:0] <= {3'd0, ingress_received} + {3'd0, merger_received};
             step[7:4] <= rebuilt_count;
             step[11:8] <= unrecoverable_count;
             step[15:12] <= {3'd0, ingress_dropped} + {3'd0, merger_dropped};
+            step[19:16] <= {3'd0, merger_fiber_late};
         end
     end
 
     // each counter adds in two halves, and the low half's carry reaches the high half one cycle later
-    reg  [63:0] low;
-    reg  [63:0] high;
-    reg  [3:0]  low_carry;
+    reg  [79:0] low;
+    reg  [79:0] high;
+    reg  [4:0]  low_carry;
 
     genvar i;
     generate
-        for (i = 0; i < 4; i = i + 1) begin : g_counter
+        for (i = 0; i < 5; i = i + 1) begin : g_counter
             wire [16:0] low_sum;
 
             assign low_sum = {1'b0, low[16*i +: 16]} + {13'd0, step[4*i +: 4]};
@@ -61,7 +63,7 @@
     wire       request_new;
     reg        request_seen;
     reg        capture_high;
-    reg  [1:0] select_held;
+    reg  [2:0] select_held;
 
     sync_2ff u_request_sync (
         .clk   (clk),
@@ -77,7 +79,7 @@
         if (transfer_reset) begin
             request_seen <= 1'b0;
             capture_high <= 1'b0;
-            select_held <= 2'd0;
+            select_held <= 3'd0;
             read_value <= 32'd0;
             read_ack <= 1'b0;
         end else begin
@@ -85,10 +87,10 @@
             capture_high <= request_new;
             if (request_new) begin
                 select_held <= read_select;
-                read_value[15:0] <= low[16*read_select +: 16];
+                read_value[15:0] <= read_select[2] ? low[79:64] : low[16*read_select[1:0] +: 16];
             end
             if (capture_high) begin
-                read_value[31:16] <= high[16*select_held +: 16];
+                read_value[31:16] <= select_held[2] ? high[79:64] : high[16*select_held[1:0] +: 16];
                 read_ack <= ~read_ack;
             end
         end
diff -ru a/rtl/feed_arbiter.v c/rtl/feed_arbiter.v
--- a/rtl/feed_arbiter.v	2026-12-24 03:53:42.517768083 +0000
+++ c/rtl/feed_arbiter.v	2026-12-24 06:34:44.823544913 +0000
@@ -244,7 +244,7 @@
     wire [255:0] config_channel_feed;
     wire [19:0]  config_block_timeout;
     wire         counter_request;
-    wire [1:0]   counter_select;
+    wire [2:0]   counter_select;
     wire [31:0]  counter_value;
     wire         counter_ack;
 
@@ -279,6 +279,7 @@
     wire       ingress_dropped;
     wire       merger_received;
     wire       merger_dropped;
+    wire       merger_fiber_late;
     wire [3:0] rebuilt_count;
     wire [3:0] unrecoverable_count;
 
@@ -290,6 +291,7 @@
         .ingress_dropped     (ingress_dropped),
         .merger_received     (merger_received),
         .merger_dropped      (merger_dropped),
+        .merger_fiber_late   (merger_fiber_late),
         .rebuilt_count       (rebuilt_count),
         .unrecoverable_count (unrecoverable_count),
         .read_request        (counter_request),
@@ -585,6 +587,7 @@
         .merger_read_data      (merger_read_data),
         .merger_received       (merger_received),
         .merger_dropped        (merger_dropped),
+        .merger_fiber_late     (merger_fiber_late),
         .config_channel_enable (config_channel_enable),
         .config_channel_feed   (config_channel_feed),
         .egress_write          (egress_write),
diff -ru a/rtl/merger.v c/rtl/merger.v
--- a/rtl/merger.v	2026-12-24 03:53:42.517915362 +0000
+++ c/rtl/merger.v	2026-12-24 06:34:44.823706646 +0000
@@ -38,6 +38,7 @@
 
     output reg          merger_received,
     output reg          merger_dropped,
+    output reg          merger_fiber_late,
 
     input  wire [15:0]  config_channel_enable,
     input  wire [255:0] config_channel_feed,
@@ -107,6 +108,7 @@
     wire [2:0]  op_grant;
     wire [2:0]  op_done;
     wire        op_clear;
+    wire        op_duplicate;
     wire [2:0]  commit_enable;
 
     // egress candidates
@@ -121,6 +123,7 @@
     wire [3:0]  fiber_candidate_channel;
     wire        fiber_received;
     wire        fiber_dropped;
+    wire        fiber_late;
 
     wire        radio_candidate_valid;
     wire        radio_candidate_plain;
@@ -172,6 +175,7 @@
         .op_grant              (op_grant[0]),
         .op_done               (op_done[0]),
         .op_clear              (op_clear),
+        .op_duplicate          (op_duplicate),
         .commit_enable         (fiber_commit_enable),
         .room_two              (room_two),
         .egress_held           (egress_held),
@@ -185,7 +189,8 @@
         .candidate_error       (fiber_candidate_error),
         .candidate_channel     (fiber_candidate_channel),
         .received              (fiber_received),
-        .dropped               (fiber_dropped)
+        .dropped               (fiber_dropped),
+        .late                  (fiber_late)
     );
 
     // radio copies
@@ -431,6 +436,7 @@
         .op_grant      (op_grant),
         .op_done       (op_done),
         .op_clear      (op_clear),
+        .op_duplicate  (op_duplicate),
         .commit_enable (commit_enable)
     );
 
@@ -574,12 +580,14 @@
         if (core_reset) begin
             merger_received <= 1'b0;
             merger_dropped <= 1'b0;
+            merger_fiber_late <= 1'b0;
             dropped_seen <= 4'd0;
             dropped_pending <= 4'd0;
         end else begin
             merger_received <= fiber_received;
             dropped_seen <= {radio_overflow, rebuilt_dropped, radio_dropped, fiber_dropped};
             merger_dropped <= (dropped_total != 4'd0);
+            merger_fiber_late <= fiber_late;
             dropped_pending <= dropped_total - {3'd0, (dropped_total != 4'd0)};
         end
     end
diff -ru a/rtl/merger_bitmap.v c/rtl/merger_bitmap.v
--- a/rtl/merger_bitmap.v	2026-12-24 03:53:42.518046234 +0000
+++ c/rtl/merger_bitmap.v	2026-12-24 06:34:44.823826072 +0000
@@ -13,6 +13,7 @@
 
     output wire [2:0]  op_done,
     output wire        op_clear,
+    output wire        op_duplicate,
     input  wire [2:0]  commit_enable
 );
 
@@ -303,6 +304,7 @@
 
     assign op_done = {3{c2_valid}} & c2_grant;
     assign op_clear = c2_clear & c2_mapped;
+    assign op_duplicate = c2_started & ~c2_late & c2_in_window & c2_bit_set & c2_mapped;
 
     // window state write
     always @(posedge clk_core) begin
diff -ru a/rtl/merger_fiber_copy.v c/rtl/merger_fiber_copy.v
--- a/rtl/merger_fiber_copy.v	2026-12-24 03:53:42.518124213 +0000
+++ c/rtl/merger_fiber_copy.v	2026-12-24 06:34:44.823909589 +0000
@@ -24,6 +24,7 @@
     input  wire         op_grant,
     input  wire         op_done,
     input  wire         op_clear,
+    input  wire         op_duplicate,
     output wire         commit_enable,
 
     input  wire         room_two,
@@ -39,7 +40,8 @@
     output wire [3:0]   candidate_channel,
 
     output wire         received,
-    output wire         dropped
+    output wire         dropped,
+    output wire         late
 );
 
     // header lookup on the word as it arrives
@@ -272,5 +274,6 @@
 
     assign received = s3_valid & s3_end & ~s3_error & (s3_start | packet_open);
     assign dropped = header_drop | continue_cut;
+    assign late = header_drop & s3_granted & op_done & op_duplicate;
 
 endmodule
Only in c: synth
