diff --git a/rtl/dpd.v b/rtl/dpd.v
index 32aeb6c..3b47f16 100644
--- a/rtl/dpd.v
+++ b/rtl/dpd.v
@@ -287,6 +287,7 @@ module dpd #(
     wire [7:0]   cfg_gain;
     wire [3:0]   cfg_shift;
     wire [15:0]  cfg_floor;
+    wire [3:0]   cfg_min_conf;
     wire [279:0] cfg_rect;
 
     // Finalizer
@@ -352,6 +353,7 @@ module dpd #(
         .cell_frame_abort(cell_frame_abort),
         .cfg_enable      (cfg_enable),
         .cfg_copy_id     (cfg_copy_id),
+        .cfg_min_conf    (cfg_min_conf),
         .cfg_rect        (cfg_rect),
         .err_event       ({overflow_event, input_err_event}),
         .local_valid     (local_valid),
@@ -386,6 +388,7 @@ module dpd #(
     wire [7:0]   transfer_gain;
     wire [3:0]   transfer_shift;
     wire [15:0]  transfer_floor;
+    wire [3:0]   transfer_min_conf;
     wire [279:0] transfer_rect;
     wire [7:0]   transfer_tag;
     wire         status_request;
@@ -407,6 +410,7 @@ module dpd #(
         .transfer_gain   (transfer_gain),
         .transfer_shift  (transfer_shift),
         .transfer_floor  (transfer_floor),
+        .transfer_min_conf(transfer_min_conf),
         .transfer_rect   (transfer_rect),
         .transfer_tag    (transfer_tag),
         .status_request  (status_request),
@@ -433,6 +437,7 @@ module dpd #(
         .transfer_gain   (transfer_gain),
         .transfer_shift  (transfer_shift),
         .transfer_floor  (transfer_floor),
+        .transfer_min_conf(transfer_min_conf),
         .transfer_rect   (transfer_rect),
         .transfer_tag    (transfer_tag),
         .status_request  (status_request),
@@ -443,6 +448,7 @@ module dpd #(
         .cfg_gain        (cfg_gain),
         .cfg_shift       (cfg_shift),
         .cfg_floor       (cfg_floor),
+        .cfg_min_conf    (cfg_min_conf),
         .cfg_rect        (cfg_rect)
     );
 
diff --git a/rtl/dpd_cdc.v b/rtl/dpd_cdc.v
index 3739b80..3ccd584 100644
--- a/rtl/dpd_cdc.v
+++ b/rtl/dpd_cdc.v
@@ -18,6 +18,7 @@ module dpd_cdc (
     input  wire [7:0]   transfer_gain,
     input  wire [3:0]   transfer_shift,
     input  wire [15:0]  transfer_floor,
+    input  wire [3:0]   transfer_min_conf,
     input  wire [279:0] transfer_rect,
     input  wire [7:0]   transfer_tag,
     output reg          status_request,
@@ -28,6 +29,7 @@ module dpd_cdc (
     output reg  [7:0]   cfg_gain,
     output reg  [3:0]   cfg_shift,
     output reg  [15:0]  cfg_floor,
+    output reg  [3:0]   cfg_min_conf,
     output reg  [279:0] cfg_rect
 );
 
@@ -91,6 +93,7 @@ module dpd_cdc (
             cfg_gain <= 8'd0;
             cfg_shift <= 4'd0;
             cfg_floor <= 16'd0;
+            cfg_min_conf <= 4'd0;
             cfg_rect <= 280'd0;
             loaded_tag <= 8'd0;
             loaded <= 1'b0;
@@ -100,6 +103,7 @@ module dpd_cdc (
             cfg_gain <= transfer_gain;
             cfg_shift <= transfer_shift;
             cfg_floor <= transfer_floor;
+            cfg_min_conf <= transfer_min_conf;
             cfg_rect <= transfer_rect;
             loaded_tag <= transfer_tag;
             loaded <= 1'b1;
diff --git a/rtl/dpd_ring.v b/rtl/dpd_ring.v
index 449ae7b..d448bf5 100644
--- a/rtl/dpd_ring.v
+++ b/rtl/dpd_ring.v
@@ -15,6 +15,7 @@ module dpd_ring (
     output reg  [7:0]   transfer_gain,
     output reg  [3:0]   transfer_shift,
     output reg  [15:0]  transfer_floor,
+    output reg  [3:0]   transfer_min_conf,
     output reg  [279:0] transfer_rect,
     output reg  [7:0]   transfer_tag,
     input  wire         status_request,
@@ -101,6 +102,7 @@ module dpd_ring (
     reg [7:0]  conf_gain;
     reg [3:0]  conf_shift;
     reg [15:0] conf_floor;
+    reg [3:0]  conf_min_conf;
 
     dpd_clock_gate u_ctrl_gate (
         .clk        (clk),
@@ -131,10 +133,12 @@ module dpd_ring (
             conf_gain <= 8'd0;
             conf_shift <= 4'd0;
             conf_floor <= 16'd0;
+            conf_min_conf <= 4'd0;
         end else begin
             conf_gain <= packet_data[7:0];
             conf_shift <= packet_data[11:8];
             conf_floor <= packet_data[31:16];
+            conf_min_conf <= packet_data[15:12];
         end
     end
 
@@ -230,6 +234,7 @@ module dpd_ring (
         transfer_gain <= write_conf ? packet_data[7:0] : conf_gain;
         transfer_shift <= write_conf ? packet_data[11:8] : conf_shift;
         transfer_floor <= write_conf ? packet_data[31:16] : conf_floor;
+        transfer_min_conf <= write_conf ? packet_data[15:12] : conf_min_conf;
         transfer_rect <= rect_next;
         transfer_tag <= commit_tag_next;
     end
@@ -294,7 +299,7 @@ module dpd_ring (
         if (select_ctrl)
             read_value = {26'd0, ctrl_copy_id, 3'd0, ctrl_enable};
         if (select_conf)
-            read_value = {conf_floor, 4'd0, conf_shift, conf_gain};
+            read_value = {conf_floor, conf_min_conf, conf_shift, conf_gain};
         if (select_commit)
             read_value = {22'd0, snapshot_held, commit_pending, commit_tag};
         if (select_group)
diff --git a/rtl/dpd_window_merge.v b/rtl/dpd_window_merge.v
index 3c211fa..9f8a2b1 100644
--- a/rtl/dpd_window_merge.v
+++ b/rtl/dpd_window_merge.v
@@ -13,6 +13,7 @@ module dpd_window_merge (
     input  wire         cell_frame_abort,
     input  wire         cfg_enable,
     input  wire [1:0]   cfg_copy_id,
+    input  wire [3:0]   cfg_min_conf,
     input  wire [279:0] cfg_rect,
     input  wire [7:0]   err_event,
     output reg          local_valid,
@@ -89,9 +90,11 @@ module dpd_window_merge (
     wire [24:0]  weight_next   = weight + {17'd0, held_confidence};
     wire [33:0]  sum_next      = sum + {{16{product[17]}}, product};
 
-    // Visit the eight windows once per cell
+    // Visit the eight windows once per cell. A cell below the confidence floor of 16 x MIN_CONF
+    // enters no window; since the floor is a multiple of 16, the upper nibble decides.
     reg  accumulating;
-    wire hit = accumulating & rect_enable & covered;
+    wire above_floor = (held_confidence[7:4] >= cfg_min_conf);
+    wire hit         = accumulating & rect_enable & covered & above_floor;
 
     always @(posedge clk) begin
         if (!rst_n)
