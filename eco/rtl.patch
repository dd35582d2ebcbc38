diff -ruN a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -71,6 +71,7 @@
   output logic [31:0] chip_rate,
   output logic [15:0] chip_aid,
   output logic        code_t2b,
+  output logic        chip_invert,
   output logic [21:0] load_phases,
   output logic        phase_load,
   output logic [15:0] bank_rounds,
@@ -204,6 +205,7 @@
     .chip_rate      (chip_rate),
     .chip_aid       (chip_aid),
     .code_t2b       (code_t2b),
+    .chip_invert    (chip_invert),
     .load_phases    (load_phases),
     .phase_load     (phase_load),
     .bank_rounds    (bank_rounds),
diff -ruN a/rtl/axi_slave.sv b/rtl/axi_slave.sv
--- a/rtl/axi_slave.sv
+++ b/rtl/axi_slave.sv
@@ -373,7 +373,7 @@
   always_comb begin
     case (ar_address[4:2])
       3'd0:    bus_read_value = 32'h5850_4452;
-      3'd1:    bus_read_value = {16'h0002, 8'd78, 8'(LANES)};
+      3'd1:    bus_read_value = {16'h0003, 8'd78, 8'(LANES)};
       3'd2:    bus_read_value = {29'd0, core_ready, stby_ack_seen, stby_req};
       3'd3:    bus_read_value = {26'd0, irq_status};
       3'd4:    bus_read_value = {26'd0, irq_enable};
diff -ruN a/rtl/core_regs.sv b/rtl/core_regs.sv
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -56,6 +56,7 @@
   output logic [31:0] chip_rate,
   output logic [15:0] chip_aid,
   output logic        code_t2b,
+  output logic        chip_invert,
   output logic [21:0] load_phases,
   output logic        phase_load,
   output logic [15:0] bank_rounds,
@@ -226,6 +227,7 @@
       chip_rate   <= 32'd0;
       chip_aid    <= 16'd0;
       code_t2b    <= 1'b0;
+      chip_invert <= 1'b0;
       load_phases <= 22'd0;
       bank_rounds <= 16'd16;
     end else if (write_now) begin
@@ -235,6 +237,7 @@
           chip_aid <= merge16(chip_aid);
           if (write_strobe[2]) begin
             code_t2b <= write_data[16];
+            chip_invert <= write_data[17];
           end
         end
         14'h0102: begin
@@ -332,7 +335,7 @@
       14'h00C0: read_value = {ratio_den, ratio_num};
       14'h00C1: read_value = mod_freq_word;
       14'h0100: read_value = chip_rate;
-      14'h0101: read_value = {15'd0, code_t2b, chip_aid};
+      14'h0101: read_value = {14'd0, chip_invert, code_t2b, chip_aid};
       14'h0102: read_value = {10'd0, load_phases};
       14'h0104: read_value = {16'd0, bank_rounds};
       14'h0106: read_value = {bank_count, 13'd0, overrun, sw_valid, sw_bank};
diff -ruN a/rtl/ranging_code.sv b/rtl/ranging_code.sv
--- a/rtl/ranging_code.sv
+++ b/rtl/ranging_code.sv
@@ -11,6 +11,7 @@
   input  logic [31:0] chip_rate,
   input  logic [15:0] chip_aid,
   input  logic        code_t2b,
+  input  logic        chip_invert,
   input  logic        phase_load,
   input  logic [21:0] load_phases,
   output logic [77:0] replica,
@@ -207,11 +208,13 @@
     end
   end
 
+  // The port's register takes the voted chip, inverted while CHIP_INVERT is set, so the port stays a flop's
+  // output and changes only on a clock at which the unit runs
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       mod_range_chip <= 1'b0;
     end else begin
-      mod_range_chip <= vote_chip;
+      mod_range_chip <= vote_chip ^ chip_invert;
     end
   end
 
diff -ruN a/rtl/xpdr.sv b/rtl/xpdr.sv
--- a/rtl/xpdr.sv
+++ b/rtl/xpdr.sv
@@ -221,6 +221,7 @@
     logic [31:0] chip_rate;
     logic [15:0] chip_aid;
     logic        code_t2b;
+    logic        chip_invert;
     logic        phase_load;
     logic [21:0] load_phases;
     logic [77:0] replica;
@@ -258,6 +259,7 @@
         .chip_rate      (chip_rate),
         .chip_aid       (chip_aid),
         .code_t2b       (code_t2b),
+        .chip_invert    (chip_invert),
         .phase_load     (phase_load),
         .load_phases    (load_phases),
         .replica        (replica),
@@ -541,6 +543,7 @@
         .chip_rate         (chip_rate),
         .chip_aid          (chip_aid),
         .code_t2b          (code_t2b),
+        .chip_invert       (chip_invert),
         .phase_load        (phase_load),
         .load_phases       (load_phases),
         .bank_rounds       (bank_rounds),
