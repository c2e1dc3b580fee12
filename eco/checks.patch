--- a/checks/reset_x_tb.sv
+++ b/checks/reset_x_tb.sv
@@ -250,6 +250,7 @@
   // --------------------------------------------------------------------------
 
   logic [31:0] identity;
+  logic [31:0] window_control;
   int          waited;
   int          failures;
 
@@ -288,10 +289,15 @@
 
     wait_core(16);
     register_read(8'h00, identity);
-    if (identity !== 32'h5041_0100) begin
+    if (identity !== 32'h5041_0101) begin
       $display("reset_x: ID reads %h", identity);
       failures++;
     end
+    register_read(8'h11, window_control);
+    if (window_control !== 32'h0) begin
+      $display("reset_x: WINDOW_CONTROL reads %h", window_control);
+      failures++;
+    end
 
     for (int row = 0; row < FILTER_ROWS; row++) begin
       fill_beat({2'b10, 8'(row)}, {16{32'(row) ^ 32'h5a5a_0000}});
