--- a/tb/tb.sv
+++ b/tb/tb.sv
@@ -960,6 +960,10 @@
         fail($sformatf("register %02h read %08h, expected %08h under mask %08h",
                        access.address, value, access.expect_value, access.mask));
       end
+      if (access.flags[6] && value <= reg_previous[access.address]) begin
+        fail($sformatf("register %02h read %08h, expected more than the %08h read before",
+                       access.address, value, reg_previous[access.address]));
+      end
       if (access.flags[1]) begin
         $display("FIGURE %s %0d", name_of(access.flags >> 8), value);
       end
@@ -1242,19 +1246,11 @@
   // Run
   // --------------------------------------------------------------------------
 
-  initial begin
-    string folder;
-    int seed;
+  // The cases of the metal-only change are those of the patched tree
+  localparam string CASES = "build/eco/tree/tests/cases/";
 
-    seed = 1;
-
-    if (!$value$plusargs("test=%s", test_name)) begin
-      test_name = "conv3x3";
-    end
-    void'($value$plusargs("seed=%d", seed));
-    void'($value$plusargs("max_cycles=%d", max_cycles));
-    void'($urandom(seed));
-    folder = {"tests/cases/", test_name, "/"};
+  function automatic void read_case();
+    string folder = {CASES, test_name, "/"};
     $readmemh({folder, "program.hex"}, program_mem);
     $readmemh({folder, "desc.hex"}, desc_mem);
     $readmemh({folder, "fill.hex"}, fill_mem);
@@ -1265,6 +1261,21 @@
     invalidate_tile();
     for (int i = 0; i < 256; i++) reg_previous[i] = '0;
     $display("NOTE run %s, clk period %0.6f ns, window depth %0d", test_name, period_ns, WINDOW_DEPTH);
+  endfunction
+
+  initial begin
+    string next_test;
+    int seed;
+
+    seed = 1;
+
+    if (!$value$plusargs("test=%s", test_name)) begin
+      test_name = "conv3x3";
+    end
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("max_cycles=%d", max_cycles));
+    void'($urandom(seed));
+    read_case();
 
     // Both resets from the start
     repeat (8) @(posedge clk);
@@ -1278,6 +1289,24 @@
 
     run_program();
 
+    // +then runs a second case on the core as the first left it. The first
+    // ended with every expected vector in, so the stream positions restart.
+    if ($value$plusargs("then=%s", next_test)) begin
+      test_name = next_test;
+      act_ptr = 0;
+      act_end = 0;
+      flt_ptr = 0;
+      flt_end = 0;
+      taken = 0;
+      done = 0;
+      reset_next_act = 0;
+      reset_next_flt = 0;
+      measure_count = 0;
+      latency_checks = 0;
+      read_case();
+      run_program();
+    end
+
     repeat (4) @(posedge clk);
     $display("NOTE %0d descriptors taken (%0d discarded transfers), %0d activation and %0d filter vectors checked",
              total_taken, total_discarded, total_act, total_flt);
