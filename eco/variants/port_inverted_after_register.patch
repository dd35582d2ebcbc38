Inverts mod_range_chip after the port's register instead of at its D input
diff -ruN a/rtl/ranging_code.sv b/rtl/ranging_code.sv
--- a/rtl/ranging_code.sv
+++ b/rtl/ranging_code.sv
@@ -18,6 +18,10 @@
   output logic        mod_range_chip
 );
 
+  logic chip_register;
+
+  assign mod_range_chip = chip_register ^ chip_invert;
+
   // component geometry, C1 first
   function automatic int component_length(input int n);
     case (n)
@@ -212,9 +216,9 @@
   // output and changes only on a clock at which the unit runs
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      mod_range_chip <= 1'b0;
+      chip_register <= 1'b0;
     end else begin
-      mod_range_chip <= vote_chip ^ chip_invert;
+      chip_register <= vote_chip;
     end
   end
 
