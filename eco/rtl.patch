diff -ruN a/rtl/left_window_buffer.sv b/rtl/left_window_buffer.sv
--- a/rtl/left_window_buffer.sv
+++ b/rtl/left_window_buffer.sv
@@ -340,12 +340,19 @@
       if (reset) begin
         ram_ce[m] <= 1'b0;
         ram_we[m] <= 1'b0;
+      end else begin
+        ram_ce[m] <= read_red | read_black | write_grant[m];
+        ram_we[m] <= write_grant[m];
+      end
+    end
+
+    // A frame start drops every read in flight, since a read made before it answers no word of the new frame.
+    always_ff @(posedge clk) begin
+      if (reset | frame_start) begin
         issue_valid[m] <= 1'b0;
         wait_valid[m] <= 1'b0;
         return_valid[m] <= 1'b0;
       end else begin
-        ram_ce[m] <= read_red | read_black | write_grant[m];
-        ram_we[m] <= write_grant[m];
         issue_valid[m] <= read_red | read_black;
         wait_valid[m] <= issue_valid[m];
         return_valid[m] <= wait_valid[m];
diff -ruN a/rtl/plane_row_writer.sv b/rtl/plane_row_writer.sv
--- a/rtl/plane_row_writer.sv
+++ b/rtl/plane_row_writer.sv
@@ -155,12 +155,19 @@
       if (reset) begin
         ram_ce[m] <= 1'b0;
         ram_we[m] <= 1'b0;
+      end else begin
+        ram_ce[m] <= read_red[m] | read_black[m] | write_grant[m];
+        ram_we[m] <= write_grant[m];
+      end
+    end
+
+    // A frame start drops every read in flight, since a read made before it answers no word of the new frame.
+    always_ff @(posedge clk) begin
+      if (reset | frame_start) begin
         issue_valid[m] <= 1'b0;
         wait_valid[m] <= 1'b0;
         return_valid[m] <= 1'b0;
       end else begin
-        ram_ce[m] <= read_red[m] | read_black[m] | write_grant[m];
-        ram_we[m] <= write_grant[m];
         issue_valid[m] <= read_red[m] | read_black[m];
         wait_valid[m] <= issue_valid[m];
         return_valid[m] <= wait_valid[m];
