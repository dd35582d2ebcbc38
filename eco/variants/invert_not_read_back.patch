Reads CHIP_AID bit 17 as 0
diff -ruN a/rtl/core_regs.sv b/rtl/core_regs.sv
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -335,7 +335,7 @@
       14'h00C0: read_value = {ratio_den, ratio_num};
       14'h00C1: read_value = mod_freq_word;
       14'h0100: read_value = chip_rate;
-      14'h0101: read_value = {14'd0, chip_invert, code_t2b, chip_aid};
+      14'h0101: read_value = {15'd0, code_t2b, chip_aid};
       14'h0102: read_value = {10'd0, load_phases};
       14'h0104: read_value = {16'd0, bank_rounds};
       14'h0106: read_value = {bank_count, 13'd0, overrun, sw_valid, sw_bank};
