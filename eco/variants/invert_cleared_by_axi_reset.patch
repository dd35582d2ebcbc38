Clears CHIP_INVERT with the AXI reset instead of the core reset
diff -ruN a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -169,6 +169,7 @@
     .clk            (core_gclk),
     .clk_free       (core_clk),
     .rst_n          (core_reset_n),
+    .axi_rst_n      (axi_reset_n),
     .test_mode      (test_mode),
     .mid_edge       (mid_edge),
     .write_valid    (write_valid),
diff -ruN a/rtl/core_regs.sv b/rtl/core_regs.sv
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -10,6 +10,7 @@
   input  logic        clk,
   input  logic        clk_free,
   input  logic        rst_n,
+  input  logic        axi_rst_n,
   input  logic        test_mode,
   input  logic        mid_edge,
 
@@ -221,13 +222,20 @@
     end
   end
 
+  always_ff @(posedge ranging_page_clk or negedge axi_rst_n) begin
+    if (!axi_rst_n) begin
+      chip_invert <= 1'b0;
+    end else if (write_now && write_word == 14'h0101 && write_strobe[2]) begin
+      chip_invert <= write_data[17];
+    end
+  end
+
   // ranging
   always_ff @(posedge ranging_page_clk or negedge rst_n) begin
     if (!rst_n) begin
       chip_rate   <= 32'd0;
       chip_aid    <= 16'd0;
       code_t2b    <= 1'b0;
-      chip_invert <= 1'b0;
       load_phases <= 22'd0;
       bank_rounds <= 16'd16;
     end else if (write_now) begin
@@ -237,7 +245,6 @@
           chip_aid <= merge16(chip_aid);
           if (write_strobe[2]) begin
             code_t2b <= write_data[16];
-            chip_invert <= write_data[17];
           end
         end
         14'h0102: begin
