Takes CHIP_INVERT into the port's register one unit edge late, through a register of its own
diff -ruN a/rtl/ranging_code.sv b/rtl/ranging_code.sv
--- a/rtl/ranging_code.sv
+++ b/rtl/ranging_code.sv
@@ -18,6 +18,16 @@
   output logic        mod_range_chip
 );
 
+  logic invert_held;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      invert_held <= 1'b0;
+    end else begin
+      invert_held <= chip_invert;
+    end
+  end
+
   // component geometry, C1 first
   function automatic int component_length(input int n);
     case (n)
@@ -214,7 +224,7 @@
     if (!rst_n) begin
       mod_range_chip <= 1'b0;
     end else begin
-      mod_range_chip <= vote_chip ^ chip_invert;
+      mod_range_chip <= vote_chip ^ invert_held;
     end
   end
 
