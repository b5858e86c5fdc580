--- a/rtl/vtx_tx.sv
+++ b/rtl/vtx_tx.sv
@@ -208,13 +208,19 @@
         if (!pipe_rst_n) begin
             sending <= 1'b0;
             byte_count <= 14'd0;
+        end else if (present) begin
+            sending <= byte_count != LAST_BYTE;
+            byte_count <= byte_count == LAST_BYTE ? 14'd0 : byte_count + 14'd1;
+        end
+    end
+
+    // The frame end is reset with the pad registers that it describes, so a
+    // pipeline reset cannot clear it once the last byte is in tx_data_out.
+    always_ff @(posedge clk or negedge rst_chip_n) begin
+        if (!rst_chip_n) begin
             last_out <= 1'b0;
             frame_done <= 1'b0;
         end else begin
-            if (present) begin
-                sending <= byte_count != LAST_BYTE;
-                byte_count <= byte_count == LAST_BYTE ? 14'd0 : byte_count + 14'd1;
-            end
             if (byte_edge) begin
                 last_out <= present && byte_count == LAST_BYTE;
             end
