--- a/rtl/vtx_core.sv
+++ b/rtl/vtx_core.sv
@@ -81,6 +81,7 @@
     logic [LANES*64-1:0] lane_track_a;
     logic [LANES*64-1:0] lane_track_b;
     logic        ev_shed;
+    logic        ev_lost;
     logic        ev_accepted;
     logic [1:0]  ev_pairs;
 
@@ -508,6 +509,8 @@
     );
 
     // readout and output stream
+    assign ev_lost = ev_fifo_drop || ev_queue_drop[0] || ev_queue_drop[1];
+
     vtx_tx u_tx (
         .clk             (clk),
         .rst_chip_n      (rst_core_n),
@@ -516,6 +519,7 @@
         .hist_clear_busy (hist_clear_busy),
         .flag_shed       (ev_shed),
         .flag_saturated  (flag_saturated),
+        .flag_lost       (ev_lost),
         .sweep_req       (sweep_req),
         .sweep_word      (sweep_word),
         .sweep_valid     (sweep_valid),
--- a/rtl/vtx_regs.sv
+++ b/rtl/vtx_regs.sv
@@ -64,6 +64,7 @@
     localparam logic [6:0] ADDR_FRAME_CLEAR = 7'h03;
     localparam logic [6:0] ADDR_FRAME_LEN = 7'h04;
     localparam logic [6:0] ADDR_FRAME_NUM = 7'h05;
+    localparam logic [6:0] ADDR_REVISION = 7'h06;
     localparam logic [6:0] ADDR_BIST_CTRL = 7'h08;
     localparam logic [6:0] ADDR_BIST_RESULT = 7'h09;
     localparam logic [6:0] ADDR_STRIP_TOL = 7'h10;
@@ -81,6 +82,7 @@
     localparam logic [6:0] ADDR_BIN_SHIFT = 7'h1D;
 
     localparam logic [15:0] DEVICE_ID = 16'h5658;
+    localparam logic [15:0] REVISION = 16'h0001;
     localparam int COUNTERS = 16;
 
     logic        write;
@@ -217,6 +219,7 @@
                 ADDR_STATUS: read_value = {12'd0, bist_done, bist_busy, frame_ready, ready};
                 ADDR_FRAME_LEN: read_value = cfg_frame_len;
                 ADDR_FRAME_NUM: read_value = frame_num;
+                ADDR_REVISION: read_value = REVISION;
                 ADDR_BIST_RESULT: read_value = {9'd0, bist_result};
                 ADDR_STRIP_TOL: read_value = {12'd0, cfg_strip_tol};
                 ADDR_TIME_WIN: read_value = {13'd0, cfg_time_win};
--- a/rtl/vtx_tx.sv
+++ b/rtl/vtx_tx.sv
@@ -7,6 +7,7 @@
     input  logic         hist_clear_busy,
     input  logic         flag_shed,
     input  logic [3:0]   flag_saturated,
+    input  logic         flag_lost,
 
     output logic [3:0]   sweep_req,
     output logic [8:0]   sweep_word,
@@ -34,7 +35,8 @@
     logic        frame_end;
     logic        shed_seen;
     logic        saturated_seen;
-    logic [1:0]  header_flags;
+    logic        lost_seen;
+    logic [2:0]  header_flags;
     logic [15:0] header_num;
 
     // word requests
@@ -103,14 +105,17 @@
         if (!pipe_rst_n) begin
             shed_seen <= 1'b0;
             saturated_seen <= 1'b0;
-            header_flags <= 2'd0;
+            lost_seen <= 1'b0;
+            header_flags <= 3'd0;
         end else if (frame_end) begin
-            header_flags <= {saturated_seen, shed_seen};
+            header_flags <= {lost_seen, saturated_seen, shed_seen};
             shed_seen <= flag_shed;
             saturated_seen <= |flag_saturated;
+            lost_seen <= flag_lost;
         end else begin
             shed_seen <= shed_seen || flag_shed;
             saturated_seen <= saturated_seen || |flag_saturated;
+            lost_seen <= lost_seen || flag_lost;
         end
     end
 
@@ -190,7 +195,7 @@
                 2'd0: byte_out = 8'hA5;
                 2'd1: byte_out = header_num[7:0];
                 2'd2: byte_out = header_num[15:8];
-                default: byte_out = {6'd0, header_flags};
+                default: byte_out = {5'd0, header_flags};
             endcase
         end else if (byte_count[1:0] == 2'd0) begin
             byte_out = word_fifo[fifo_rd][7:0];
