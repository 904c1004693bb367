diff -u a/rtl/dpd_ring.v b/rtl/dpd_ring.v
--- a/rtl/dpd_ring.v
+++ b/rtl/dpd_ring.v
@@ -30,6 +30,10 @@
     localparam [7:0] ADDR_STATUS = 8'h04;
     localparam [7:0] ADDR_ERRORS = 8'h05;
     localparam [7:0] ADDR_OVERFLOW = 8'h06;
+    localparam [7:0] ADDR_REVISION = 8'h07;
+
+    localparam [3:0] REVISION_MAJOR = 4'd1;
+    localparam [3:0] REVISION_MINOR = 4'd2;
 
     // Input port register. port_open keeps the port closed for one more edge after the
     // synchronized reset rises, so it takes packets from the fourth edge after the pin rises.
@@ -68,12 +72,13 @@
     wire select_status = (packet_address == ADDR_STATUS);
     wire select_errors = (packet_address == ADDR_ERRORS);
     wire select_overflow = (packet_address == ADDR_OVERFLOW);
+    wire select_revision = (packet_address == ADDR_REVISION);
     wire select_rect = (packet_address[7:4] == 4'h1);
     wire [2:0] rect_index = packet_address[3:1];
     wire rect_row_half = packet_address[0];
 
     wire writable = select_ctrl | select_conf | select_commit | select_group | select_rect;
-    wire readable = writable | select_status | select_errors | select_overflow;
+    wire readable = writable | select_status | select_errors | select_overflow | select_revision;
 
     // Take the packet
     reg  [3:0] group;
@@ -310,6 +315,8 @@
             read_value = {mirror_error_frames, 8'd0, mirror_error_flags};
         if (select_overflow)
             read_value = {16'd0, mirror_overflow_count};
+        if (select_revision)
+            read_value = {24'd0, REVISION_MAJOR, REVISION_MINOR};
         if (select_rect && !rect_row_half)
             read_value = {read_column[16], 15'd0, read_column[15:0]};
         if (select_rect && rect_row_half)
