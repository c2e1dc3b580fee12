--- a/rtl/conflict_unit.sv
+++ b/rtl/conflict_unit.sv
@@ -21,6 +21,7 @@
   input  logic [BANK_ADDR_BITS-1:0]                     fill_act_addr,
   input  logic [FILTER_BANKS*LINE_BITS-1:0]             fill_act_data,
   input  logic                                          bist_clear,
+  input  logic                                          window_disable,
 
   output logic [BANKS-1:0]                              bank_enable,
   output logic [BANKS-1:0]                              bank_write,
@@ -239,8 +240,10 @@
       assign tag_write = bank_read[b] && pointer[b] == WAY_BITS'(w);
       assign tag_clear = bist_clear || (fill_bank[b] && tag_line == fill_act_addr);
 
+      // The disable bit acts as a reset of the tag alone, so that it
+      // outranks a tag write in the same cycle.
       always_ff @(posedge clk) begin
-        if (!rst_n) begin
+        if (!rst_n || window_disable) begin
           tag_valid[b][w] <= 1'b0;
         end else if (tag_write) begin
           tag_valid[b][w] <= 1'b1;
--- a/rtl/platte_agu.sv
+++ b/rtl/platte_agu.sv
@@ -257,6 +257,7 @@
   logic                                 conflict_cycle;
   logic [3:0]                           hit_lanes;
   logic [3:0]                           merged_lanes;
+  logic                                 window_disable;
 
   conflict_unit #(
     .WINDOW_DEPTH (WINDOW_DEPTH)
@@ -272,6 +273,7 @@
     .fill_act_addr  (fill_act_addr),
     .fill_act_data  (fill_act_data),
     .bist_clear     (bist_clear),
+    .window_disable (window_disable),
     .bank_enable    (bank_enable),
     .bank_write     (bank_write),
     .bank_addr      (bank_addr),
@@ -436,7 +438,8 @@
     .merged_lanes     (merged_lanes),
     .fill_beat        (fill_beat),
     .filter_clear     (filter_clear),
-    .bist_start       (bist_start)
+    .bist_start       (bist_start),
+    .window_disable   (window_disable)
   );
 
   // --------------------------------------------------------------------------
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -34,7 +34,8 @@
   input  logic        fill_beat,
 
   output logic        filter_clear,
-  output logic        bist_start
+  output logic        bist_start,
+  output logic        window_disable
 );
 
   // --------------------------------------------------------------------------
@@ -48,8 +49,9 @@
   localparam logic [7:0]  ADDR_BIST_STATUS     = 8'h04;
   localparam logic [7:0]  ADDR_FILTER_ROWS     = 8'h05;
   localparam logic [7:0]  ADDR_COUNTER_FIRST   = 8'h08;
+  localparam logic [7:0]  ADDR_WINDOW_CONTROL  = 8'h11;
 
-  localparam logic [31:0] ID_VALUE             = 32'h5041_0100;
+  localparam logic [31:0] ID_VALUE             = 32'h5041_0101;
 
   localparam int          COUNTERS             = 8;
   localparam int          DESC_COUNT           = 0;
@@ -67,11 +69,13 @@
 
   logic write_control;
   logic write_bist;
+  logic write_window;
   logic count_enable_q;
   logic count_clear_q;
 
   assign write_control = access_valid & access_write & (access_addr == ADDR_CONTROL);
   assign write_bist    = access_valid & access_write & (access_addr == ADDR_BIST_CONTROL);
+  assign write_window  = access_valid & access_write & (access_addr == ADDR_WINDOW_CONTROL);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -79,11 +83,13 @@
       count_clear_q  <= 1'b0;
       filter_clear   <= 1'b0;
       bist_start     <= 1'b0;
+      window_disable <= 1'b0;
     end else begin
       count_enable_q <= write_control ? access_wdata[0] : count_enable_q;
       count_clear_q  <= write_control & access_wdata[2];
       filter_clear   <= write_control & access_wdata[1];
       bist_start     <= write_bist & access_wdata[0];
+      window_disable <= write_window ? access_wdata[0] : window_disable;
     end
   end
 
@@ -176,11 +182,12 @@
   always_comb begin
     read_value = 32'd0;
     case (access_addr)
-      ADDR_ID:          read_value = ID_VALUE;
-      ADDR_CONTROL:     read_value = {31'd0, count_enable_q};
-      ADDR_STATUS:      read_value = status;
-      ADDR_BIST_STATUS: read_value = bist_status;
-      ADDR_FILTER_ROWS: read_value = {23'd0, full_rows};
+      ADDR_ID:             read_value = ID_VALUE;
+      ADDR_CONTROL:        read_value = {31'd0, count_enable_q};
+      ADDR_STATUS:         read_value = status;
+      ADDR_BIST_STATUS:    read_value = bist_status;
+      ADDR_FILTER_ROWS:    read_value = {23'd0, full_rows};
+      ADDR_WINDOW_CONTROL: read_value = {31'd0, window_disable};
       default: begin
         if (access_addr[7:3] == ADDR_COUNTER_FIRST[7:3]) begin
           read_value = counter_q[access_addr[2:0]];
