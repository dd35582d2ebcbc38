Writes CHIP_INVERT on every CHIP_AID write, whatever wstrb[2]
diff -ruN a/rtl/core_regs.sv b/rtl/core_regs.sv
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -235,9 +235,9 @@
         14'h0100: chip_rate <= merge32(chip_rate);
         14'h0101: begin
           chip_aid <= merge16(chip_aid);
+          chip_invert <= write_data[17];
           if (write_strobe[2]) begin
             code_t2b <= write_data[16];
-            chip_invert <= write_data[17];
           end
         end
         14'h0102: begin
