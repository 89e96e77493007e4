diff -ruN a/formal/window_buffer.sby b/formal/window_buffer.sby
--- a/formal/window_buffer.sby
+++ b/formal/window_buffer.sby
@@ -13,7 +13,6 @@
 word: depth 12
 slot: depth 4
 high_word: depth 4
-power_up: expect fail
 control: expect fail
 control: mode bmc
 control: depth 60
diff -ruN a/formal/window_buffer_proof.sv b/formal/window_buffer_proof.sv
--- a/formal/window_buffer_proof.sv
+++ b/formal/window_buffer_proof.sv
@@ -247,9 +247,8 @@
 
   // POWER-UP LIMITS
   // The frame limits are not reset. With a power-up last_row of 2045 or more, the rows of the reset target lie inside
-  // the frame, so the buffer reads the left-row macros before the first configuration, and a read still in flight
-  // when the first frame starts is taken as a word of that frame. The proof tasks start from legal limits, and the
-  // power_up task shows the stray return without them.
+  // the frame, so the buffer reads the left-row macros before the first configuration. A frame start drops every read
+  // still in flight. The proof tasks start from legal limits, and the power_up task proves the returns without them.
   logic first_step = 1'b1;
 
   always_ff @(posedge clk) begin
