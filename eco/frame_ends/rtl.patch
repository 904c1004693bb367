diff --git a/rtl/dpd.v b/rtl/dpd.v
index 3b47f16..b510e7d 100644
--- a/rtl/dpd.v
+++ b/rtl/dpd.v
@@ -69,6 +69,8 @@ module dpd #(
     wire        frame_end;
     wire        frame_abort;
     wire [6:0]  input_err_event;
+    wire        frame_close;
+    wire [6:0]  frame_flags;
 
     dpd_input u_input (
         .clk        (core_clk),
@@ -91,7 +93,9 @@ module dpd #(
         .frame_width(frame_width),
         .frame_end  (frame_end),
         .frame_abort(frame_abort),
-        .err_event  (input_err_event)
+        .err_event  (input_err_event),
+        .frame_close(frame_close),
+        .frame_flags(frame_flags)
     );
 
     // Line buffer
@@ -343,6 +347,7 @@ module dpd #(
     dpd_window_merge u_window_merge (
         .clk             (core_clk),
         .rst_n           (core_reset_n),
+        .scan_en         (scan_en),
         .cell_valid      (cell_valid),
         .cell_row        (cell_row),
         .cell_col        (cell_col),
@@ -356,6 +361,9 @@ module dpd #(
         .cfg_min_conf    (cfg_min_conf),
         .cfg_rect        (cfg_rect),
         .err_event       ({overflow_event, input_err_event}),
+        .frame_close     (frame_close),
+        .close_abort     (frame_abort),
+        .close_flags     (frame_flags),
         .local_valid     (local_valid),
         .local_flit      (local_flit),
         .frame_done      (frame_done),
diff --git a/rtl/dpd_cost_array.v b/rtl/dpd_cost_array.v
index a3d1198..985739a 100644
--- a/rtl/dpd_cost_array.v
+++ b/rtl/dpd_cost_array.v
@@ -163,6 +163,10 @@ module dpd_cost_array #(
         end
     end
 
+    // Handover beat count, declared here for the boundary hold-off below
+    reg       beat_active;
+    reg [3:0] beat_count;
+
     // Delay the left descriptor
     wire left_clk;
 
@@ -179,6 +183,13 @@ module dpd_cost_array #(
         left_delay <= {left_delay[48*(HALF-2)-1:0], left_desc};
     end
 
+    // A boundary reloads every lane's partial. The load that a handover takes reaches the
+    // lanes at the edge where beat_active rises, and the chain must then shift for LAST_BEAT
+    // edges. Hold off any other boundary from the cycle before that load until the chain has
+    // shifted its last pair: inside a frame none falls there, but after an abort the next
+    // frame's first columns set the phase while the last handover of the aborted frame runs.
+    wire handover_busy = request_delay2 | (beat_active & (beat_count < LAST_BEAT[3:0] - 4'd1));
+
     // Fan out the last delay stage, one copy for eight lanes. Synthesis must keep the
     // copies apart, although they hold the same value.
     wire [48*GROUPS-1:0] left_fanout;
@@ -195,7 +206,7 @@ module dpd_cost_array #(
             end
 
             always @(posedge clk) begin
-                boundary_copy <= (phase_now == BOUNDARY_PHASE);
+                boundary_copy <= (phase_now == BOUNDARY_PHASE) & ~handover_busy;
             end
 
             assign left_fanout[48*group +: 48] = left_copy;
@@ -228,8 +239,6 @@ module dpd_cost_array #(
     endgenerate
 
     // Send the handover beats
-    reg       beat_active;
-    reg [3:0] beat_count;
 
     always @(posedge clk) begin
         if (!rst_n) begin
diff --git a/rtl/dpd_input.v b/rtl/dpd_input.v
index e254638..5c9f075 100644
--- a/rtl/dpd_input.v
+++ b/rtl/dpd_input.v
@@ -21,7 +21,9 @@ module dpd_input (
     output reg  [12:0] frame_width,
     output reg         frame_end,
     output reg         frame_abort,
-    output reg  [6:0]  err_event
+    output reg  [6:0]  err_event,
+    output reg         frame_close,
+    output wire [6:0]  frame_flags
 );
 
     localparam HBMIN = 32;
@@ -144,17 +146,20 @@ module dpd_input (
             frame_end   <= 1'b0;
             frame_abort <= 1'b0;
             err_event   <= 7'd0;
+            frame_close <= 1'b0;
         end else begin
             col_valid   <= 1'b0;
             frame_end   <= 1'b0;
             frame_abort <= 1'b0;
             err_event   <= 7'd0;
+            frame_close <= 1'b0;
             case (state)
                 IDLE: begin
                     if (in_valid & in_sof & in_sol) begin
                         if (|start_error) begin
                             err_event   <= start_error;
                             frame_abort <= 1'b1;
+                            frame_close <= 1'b1;
                         end else begin
                             col_valid <= 1'b1;
                             column    <= 13'd1;
@@ -168,6 +173,7 @@ module dpd_input (
                     if (|line_error) begin
                         err_event   <= line_error;
                         frame_abort <= 1'b1;
+                        frame_close <= 1'b1;
                         state       <= IDLE;
                     end else begin
                         col_valid <= 1'b1;
@@ -195,6 +201,7 @@ module dpd_input (
                         if (|start_error) begin
                             err_event   <= start_error;
                             frame_abort <= 1'b1;
+                            frame_close <= 1'b1;
                             state       <= IDLE;
                         end else begin
                             col_valid <= 1'b1;
@@ -214,8 +221,10 @@ module dpd_input (
                         if (column == HBMIN - 1) begin
                             column      <= 13'd0;
                             flush_blank <= 1'b0;
-                            if (flush_line == 2'd3)
-                                state <= IDLE;
+                            if (flush_line == 2'd3) begin
+                                frame_close <= 1'b1;
+                                state       <= IDLE;
+                            end
                         end else begin
                             column <= column + 13'd1;
                         end
@@ -235,6 +244,22 @@ module dpd_input (
         end
     end
 
+    // Close each frame with the flags raised since the previous frame ended, up to and including
+    // its own end: the abort, or the last cycle of the blanking after the flush lines, VBMIN
+    // cycles after the last pixel. frame_flags is valid while frame_close is high.
+    reg [6:0] open_flags;
+
+    always @(posedge clk) begin
+        if (!rst_n)
+            open_flags <= 7'd0;
+        else if (frame_close)
+            open_flags <= 7'd0;
+        else
+            open_flags <= open_flags | err_event;
+    end
+
+    assign frame_flags = open_flags | err_event;
+
     // Column fields, qualified by col_valid
     always @(posedge clk) begin
         col_left  <= (state == FLUSH) ? 8'd0 : in_left;
diff --git a/rtl/dpd_ring.v b/rtl/dpd_ring.v
index f09f58f..1352593 100644
--- a/rtl/dpd_ring.v
+++ b/rtl/dpd_ring.v
@@ -33,7 +33,7 @@ module dpd_ring (
     localparam [7:0] ADDR_REVISION = 8'h07;
 
     localparam [3:0] REVISION_MAJOR = 4'd1;
-    localparam [3:0] REVISION_MINOR = 4'd2;
+    localparam [3:0] REVISION_MINOR = 4'd3;
 
     // Input port register. port_open keeps the port closed for one more edge after the
     // synchronized reset rises, so it takes packets from the fourth edge after the pin rises.
diff --git a/rtl/dpd_window_merge.v b/rtl/dpd_window_merge.v
index 9f8a2b1..8599cc0 100644
--- a/rtl/dpd_window_merge.v
+++ b/rtl/dpd_window_merge.v
@@ -3,6 +3,7 @@
 module dpd_window_merge (
     input  wire         clk,
     input  wire         rst_n,
+    input  wire         scan_en,
     input  wire         cell_valid,
     input  wire [8:0]   cell_row,
     input  wire [7:0]   cell_col,
@@ -16,6 +17,9 @@ module dpd_window_merge (
     input  wire [3:0]   cfg_min_conf,
     input  wire [279:0] cfg_rect,
     input  wire [7:0]   err_event,
+    input  wire         frame_close,
+    input  wire         close_abort,
+    input  wire [6:0]   close_flags,
     output reg          local_valid,
     output reg  [39:0]  local_flit,
     output reg          frame_done,
@@ -33,6 +37,10 @@ module dpd_window_merge (
 
     localparam DIVIDE_LAST = 4'd8;
 
+    // Frames ended at the input and not yet finished here: at most one ends a cycle, and
+    // each is finished less than 128 cycles after its end (doc/plan.rst, Frame ends)
+    localparam QUEUE_DEPTH = 128;
+
     // Wait four cycles after the last window flit, so that an overflow event of that flit still lands
     // in the frame-end flit
     localparam SETTLE_LAST = 4'd3;
@@ -123,26 +131,56 @@ module dpd_window_merge (
         end
     endgenerate
 
-    // Queue the frame tokens
-    reg       end_pending;
-    reg [7:0] aborts_pending;
-    wire      cell_busy   = cell_valid | cell_held | product_ready | accumulating;
-    wire      begin_end   = (state == IDLE) & ~cell_busy & end_pending;
-    wire      begin_abort = (state == IDLE) & ~cell_busy & ~end_pending & (aborts_pending != 8'd0);
+    // Queue the frames in the order in which they end at the input, each with its kind and the
+    // flags raised since the frame before it ended. A frame is begun once its token has come
+    // through the cell pipeline, after its last cell.
+    // The queue is a shift register, clocked only when a frame ends: entry 0 takes the frame
+    // that ends, and the oldest frame stands at entry queue_count - 1.
+    wire                     queue_clk;
+    reg  [8*QUEUE_DEPTH-1:0] queue;
+    reg  [7:0]               queue_count;
+    reg  [7:0]               tokens_ready;
+    wire [6:0]               queue_head  = queue_count[6:0] - 7'd1;
+    wire [7:0]               head_entry  = queue[8 * queue_head +: 8];
+    wire                     head_abort  = head_entry[7];
+    wire                     head_ready  = (tokens_ready != 8'd0) & (queue_count != 8'd0);
+    wire       cell_busy   = cell_valid | cell_held | product_ready | accumulating;
+
+    // A complete frame is begun from IDLE; an aborted one, which has no window flit, also
+    // straight after the frame-end flit of the frame before, so that aborts take a cycle each
+    wire       begin_frame = head_ready & ~cell_busy & ((state == IDLE) | ((state == FINISH) & head_abort));
+    wire       begin_end   = begin_frame & ~head_abort;
+    wire       begin_abort = begin_frame & head_abort;
+
+    dpd_clock_gate u_queue_gate (
+        .clk        (clk),
+        .enable     (frame_close),
+        .test_enable(scan_en),
+        .gated_clk  (queue_clk)
+    );
+
+    always @(posedge queue_clk) begin
+        queue <= {queue[8*QUEUE_DEPTH-9:0], close_abort, close_flags};
+    end
 
     always @(posedge clk) begin
         if (!rst_n) begin
-            end_pending    <= 1'b0;
-            aborts_pending <= 8'd0;
+            queue_count  <= 8'd0;
+            tokens_ready <= 8'd0;
         end else begin
-            if (cell_frame_end)
-                end_pending <= 1'b1;
-            else if (begin_end)
-                end_pending <= 1'b0;
-            aborts_pending <= aborts_pending + {7'd0, cell_frame_abort} - {7'd0, begin_abort};
+            queue_count  <= queue_count + {7'd0, frame_close} - {7'd0, begin_frame};
+            tokens_ready <= tokens_ready + {7'd0, cell_frame_end | cell_frame_abort} - {7'd0, begin_frame};
         end
     end
 
+    // The flags of the frame being finished, taken from the queue when it is begun
+    reg [6:0] current_flags;
+
+    always @(posedge clk) begin
+        if (begin_frame)
+            current_flags <= head_entry[6:0];
+    end
+
     // Divide a window's sums, one quotient bit a cycle
     reg  [24:0] remainder;
     reg  [8:0]  quotient;
@@ -180,7 +218,7 @@ module dpd_window_merge (
                         state  <= LOAD;
                         window <= 3'd0;
                     end else if (begin_abort) begin
-                        state <= SETTLE;
+                        state <= FINISH;
                     end else if (product_ready | accumulating) begin
                         window <= product_ready ? 3'd0 : window + 3'd1;
                     end
@@ -214,7 +252,7 @@ module dpd_window_merge (
                         state <= FINISH;
                 end
                 default: begin
-                    state  <= IDLE;
+                    state  <= begin_abort ? FINISH : IDLE;
                     window <= 3'd0;
                     step   <= 4'd0;
                 end
@@ -237,7 +275,11 @@ module dpd_window_merge (
     wire [8:0]  window_disparity = empty ? 9'd0 : (negative ? 9'd0 - quotient : quotient);
     wire [23:0] window_weight    = weight[24] ? 24'hffffff : weight[23:0];
     wire [15:0] frame_next       = frame_count + 16'd1;
-    reg  [7:0]  frame_flags;
+
+    // fifo_overflow goes in the first frame-end flit made after the drop; the other flags are
+    // the frame's own
+    reg         overflow_flag;
+    wire [7:0]  frame_flags      = {overflow_flag, current_flags};
 
     always @(posedge clk) begin
         if (!rst_n) begin
@@ -261,18 +303,18 @@ module dpd_window_merge (
     // Count frames and errors
     always @(posedge clk) begin
         if (!rst_n) begin
-            frame_count  <= 16'd0;
-            error_flags  <= 8'd0;
-            error_frames <= 16'd0;
-            frame_flags  <= 8'd0;
+            frame_count   <= 16'd0;
+            error_flags   <= 8'd0;
+            error_frames  <= 16'd0;
+            overflow_flag <= 1'b0;
         end else begin
             error_flags <= error_flags | err_event;
             if (state == FINISH) begin
-                frame_count  <= frame_next;
-                error_frames <= error_frames + {15'd0, (frame_flags != 8'd0)};
-                frame_flags  <= err_event;
+                frame_count   <= frame_next;
+                error_frames  <= error_frames + {15'd0, (frame_flags != 8'd0)};
+                overflow_flag <= err_event[7];
             end else begin
-                frame_flags <= frame_flags | err_event;
+                overflow_flag <= overflow_flag | err_event[7];
             end
         end
     end
@@ -280,7 +322,7 @@ module dpd_window_merge (
     // Show that the frame-end work is over before the next frame's first cell
     frame_end_done: assert property (
         @(posedge clk) disable iff (rst_n !== 1'b1)
-        !(cell_valid && ((state != IDLE) || end_pending || (aborts_pending != 8'd0)))
+        !(cell_valid && ((state != IDLE) || (tokens_ready != 8'd0)))
     );
 
     cell_spacing: assert property (
@@ -288,9 +330,15 @@ module dpd_window_merge (
         !(cell_valid && (cell_held || product_ready || accumulating))
     );
 
-    abort_room: assert property (
+    // The queue never overflows, and every token that arrives finds its frame queued
+    queue_room: assert property (
+        @(posedge clk) disable iff (rst_n !== 1'b1)
+        !(frame_close && (queue_count == QUEUE_DEPTH))
+    );
+
+    token_queued: assert property (
         @(posedge clk) disable iff (rst_n !== 1'b1)
-        !(cell_frame_abort && (aborts_pending == 8'hff))
+        !(tokens_ready > queue_count)
     );
 
 endmodule
