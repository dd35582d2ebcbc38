diff -ruN a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -91,10 +91,12 @@
   output logic [2:0]  bit_rate_sel,
   output logic [15:0] costas_gains,
   output logic [15:0] timing_gains,
+  output logic [8:0]  level_thresh,
   input  logic        costas_lock,
   input  logic        bit_lock,
   input  logic [8:0]  tc_level,
   input  logic        tc_overflow_event,
+  input  logic        tc_level_event,
 
   // snapshot
   output logic        snap_start,
@@ -122,7 +124,7 @@
   logic        window_busy;
   logic        stby_req;
   logic        stby_ack;
-  logic [4:0]  event_out;
+  logic [5:0]  event_out;
 
   axi_slave #(.LANES(LANES)) u_slave (
     .clk           (axi_clk),
@@ -214,6 +216,7 @@
     .bit_rate_sel   (bit_rate_sel),
     .costas_gains   (costas_gains),
     .timing_gains   (timing_gains),
+    .level_thresh   (level_thresh),
     .costas_lock    (costas_lock),
     .bit_lock       (bit_lock),
     .tc_level       (tc_level),
@@ -249,6 +252,7 @@
     .overrun           (overrun),
     .snap_done_event   (snap_done_event),
     .tc_overflow_event (tc_overflow_event),
+    .tc_level_event    (tc_level_event),
     .locked            (locked),
     .event_out         (event_out)
   );
diff -ruN a/rtl/axi_slave.sv b/rtl/axi_slave.sv
--- a/rtl/axi_slave.sv
+++ b/rtl/axi_slave.sv
@@ -48,7 +48,7 @@
   input  logic        result_error,
   input  logic [31:0] result_data,
   input  logic        stby_ack,
-  input  logic [4:0]  event_out,
+  input  logic [5:0]  event_out,
   output logic        stby_req
 );
 
@@ -67,7 +67,7 @@
   logic              bus_alive;
   logic              core_ready;
   logic              stby_ack_seen;
-  logic [4:0]        events_seen;
+  logic [5:0]        events_seen;
   logic              standby_active;
 
   logic              aw_valid;
@@ -121,8 +121,8 @@
   logic              result_clk;
   logic              read_response_clk;
 
-  logic [4:0]        irq_status;
-  logic [4:0]        irq_enable;
+  logic [5:0]        irq_status;
+  logic [5:0]        irq_enable;
   logic              bus_register_clock_enable;
   logic              bus_register_clk;
 
@@ -162,7 +162,7 @@
   always_ff @(posedge clk or negedge bus_reset_n) begin
     if (!bus_reset_n) begin
       stby_ack_seen <= 1'b0;
-      events_seen   <= 5'd0;
+      events_seen   <= 6'd0;
     end else begin
       stby_ack_seen <= stby_ack;
       events_seen   <= event_out;
@@ -347,15 +347,15 @@
   always_ff @(posedge bus_register_clk or negedge bus_reset_n) begin
     if (!bus_reset_n) begin
       stby_req   <= 1'b0;
-      irq_enable <= 5'd0;
-      irq_status <= 5'd0;
+      irq_enable <= 6'd0;
+      irq_status <= 6'd0;
     end else begin
       irq_status <= irq_status | events_seen;
       if (write_retire && write_bus && w_entry[32]) begin
         case (aw_address[4:2])
           3'd2: stby_req <= w_entry[0];
-          3'd3: irq_status <= (irq_status & ~w_entry[4:0]) | events_seen;
-          3'd4: irq_enable <= w_entry[4:0];
+          3'd3: irq_status <= (irq_status & ~w_entry[5:0]) | events_seen;
+          3'd4: irq_enable <= w_entry[5:0];
           default: ;
         endcase
       end
@@ -373,10 +373,10 @@
   always_comb begin
     case (ar_address[4:2])
       3'd0:    bus_read_value = 32'h5850_4452;
-      3'd1:    bus_read_value = {16'h0001, 8'd78, 8'(LANES)};
+      3'd1:    bus_read_value = {16'h0002, 8'd78, 8'(LANES)};
       3'd2:    bus_read_value = {29'd0, core_ready, stby_ack_seen, stby_req};
-      3'd3:    bus_read_value = {27'd0, irq_status};
-      3'd4:    bus_read_value = {27'd0, irq_enable};
+      3'd3:    bus_read_value = {26'd0, irq_status};
+      3'd4:    bus_read_value = {26'd0, irq_enable};
       default: bus_read_value = 32'd0;
     endcase
   end
diff -ruN a/rtl/core_bridge.sv b/rtl/core_bridge.sv
--- a/rtl/core_bridge.sv
+++ b/rtl/core_bridge.sv
@@ -43,7 +43,8 @@
   input  logic        snap_done_event,
   input  logic        tc_overflow_event,
   input  logic        locked,
-  output logic [4:0]  event_out
+  input  logic        tc_level_event,
+  output logic [5:0]  event_out
 );
 
   logic       phase_seen;
@@ -54,10 +55,10 @@
   logic       upper_half;
   logic       corr_finish;
   logic       snap_finish;
-  logic [4:0] event_level;
-  logic [4:0] event_last;
-  logic [4:0] event_new;
-  logic [4:0] event_pending;
+  logic [5:0] event_level;
+  logic [5:0] event_last;
+  logic [5:0] event_new;
+  logic [5:0] event_pending;
   logic       result_clock_enable;
   logic       event_clock_enable;
   logic       result_clk;
@@ -161,8 +162,9 @@
   // Unit pulses are taken on their rising edge, because a unit whose clock
   // stops holds its pulse high. OVERRUN is a level and LOCK_CHANGE is either
   // edge of the lock flag.
-  assign event_level = {locked, tc_overflow_event, snap_done_event, overrun, bank_event};
-  assign event_new   = {(event_level[4] ^ event_last[4]), (event_level[3:0] & ~event_last[3:0])};
+  assign event_level = {tc_level_event, locked, tc_overflow_event, snap_done_event, overrun, bank_event};
+  assign event_new   = {(event_level[5] & ~event_last[5]), (event_level[4] ^ event_last[4]),
+                        (event_level[3:0] & ~event_last[3:0])};
 
   // The event registers stand still while no unit level moves and nothing
   // is pending or presented.
@@ -179,15 +181,15 @@
   // are presented for that whole cycle.
   always_ff @(posedge event_clk or negedge rst_n) begin
     if (!rst_n) begin
-      event_last    <= 5'd0;
-      event_pending <= 5'd0;
-      event_out     <= 5'd0;
+      event_last    <= 6'd0;
+      event_pending <= 6'd0;
+      event_out     <= 6'd0;
     end else begin
       event_last <= event_level;
       if (mid_edge) begin
         event_pending <= event_pending | event_new;
       end else begin
-        event_pending <= 5'd0;
+        event_pending <= 6'd0;
         event_out     <= event_pending | event_new;
       end
     end
diff -ruN a/rtl/core_regs.sv b/rtl/core_regs.sv
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -70,6 +70,7 @@
   output logic [2:0]  bit_rate_sel,
   output logic [15:0] costas_gains,
   output logic [15:0] timing_gains,
+  output logic [8:0]  level_thresh,
   input  logic        costas_lock,
   input  logic        bit_lock,
   input  logic [8:0]  tc_level,
@@ -255,12 +256,17 @@
       bit_rate_sel   <= 3'd0;
       costas_gains   <= 16'd0;
       timing_gains   <= 16'd0;
+      level_thresh   <= 9'd0;
     end else if (write_now) begin
       case (write_word)
         14'h0140: begin
           if (write_strobe[0]) begin
             subcarrier_16k <= write_data[0];
             bit_rate_sel   <= write_data[3:1];
+            level_thresh[3:0] <= write_data[7:4];
+          end
+          if (write_strobe[1]) begin
+            level_thresh[8:4] <= write_data[12:8];
           end
         end
         14'h0141: costas_gains <= merge16(costas_gains);
@@ -330,7 +336,7 @@
       14'h0102: read_value = {10'd0, load_phases};
       14'h0104: read_value = {16'd0, bank_rounds};
       14'h0106: read_value = {bank_count, 13'd0, overrun, sw_valid, sw_bank};
-      14'h0140: read_value = {28'd0, bit_rate_sel, subcarrier_16k};
+      14'h0140: read_value = {19'd0, level_thresh, bit_rate_sel, subcarrier_16k};
       14'h0141: read_value = {16'd0, costas_gains};
       14'h0142: read_value = {16'd0, timing_gains};
       14'h0143: read_value = {21'd0, bit_lock, costas_lock, tc_level};
diff -ruN a/rtl/tc_fifo.sv b/rtl/tc_fifo.sv
--- a/rtl/tc_fifo.sv
+++ b/rtl/tc_fifo.sv
@@ -3,6 +3,7 @@
 // prefetch register and the decoder output register, so the decoder can take one word per clock.
 // A read word that finds both registers full is dropped and read again, because the SRAM head only
 // advances when a word is accepted. The output register runs on the free clock and drains in standby.
+// The level event marks the clock in which the level rises onto the software threshold.
 module tc_fifo (
   input  logic        clk,
   input  logic        clk_free,
@@ -11,10 +12,12 @@
   input  logic [15:0] push_data,
   input  logic        stby_drain,
   input  logic        tc_ready,
+  input  logic [8:0]  level_thresh,
   output logic [15:0] tc_data,
   output logic        tc_valid,
   output logic [8:0]  level,
   output logic        overflow_event,
+  output logic        level_event,
   output logic        fifo_men,
   output logic        fifo_wen,
   output logic        fifo_ren,
@@ -60,6 +63,11 @@
   assign accept = read_second && (load_prefetch || !prefetch_valid);
   assign flush = read_second && !accept;
 
+  // The level moves by one word at most: up with an accepted push, down as the decoder takes a word.
+  logic level_rise;
+
+  assign level_rise = push_accept && !(tc_valid && tc_ready);
+
   always_ff @(posedge clk_free or negedge rst_n) begin
     if (!rst_n) begin
       tc_valid <= 1'b0;
@@ -85,6 +93,7 @@
       head           <= '0;
       count          <= '0;
       overflow_event <= 1'b0;
+      level_event    <= 1'b0;
     end else begin
       if (load_prefetch) begin
         prefetch_valid <= read_second;
@@ -113,6 +122,7 @@
       end
       count <= count + {8'd0, push_accept} - {8'd0, accept};
       overflow_event <= push && !push_accept;
+      level_event    <= level_rise && level_thresh != 9'd0 && level == level_thresh - 9'd1;
     end
   end
 
diff -ruN a/rtl/xpdr.sv b/rtl/xpdr.sv
--- a/rtl/xpdr.sv
+++ b/rtl/xpdr.sv
@@ -351,6 +351,8 @@
     logic        bit_lock;
     logic [8:0]  tc_level;
     logic        tc_overflow_event;
+    logic [8:0]  tc_level_thresh;
+    logic        tc_level_event;
     logic        fifo_men;
     logic        fifo_wen;
     logic        fifo_ren;
@@ -387,10 +389,12 @@
         .push_data      (tc_word),
         .stby_drain     (stby_drain),
         .tc_ready       (tc_ready),
+        .level_thresh   (tc_level_thresh),
         .tc_data        (tc_data),
         .tc_valid       (tc_valid),
         .level          (tc_level),
         .overflow_event (tc_overflow_event),
+        .level_event    (tc_level_event),
         .fifo_men       (fifo_men),
         .fifo_wen       (fifo_wen),
         .fifo_ren       (fifo_ren),
@@ -555,10 +559,12 @@
         .bit_rate_sel      (bit_rate_sel),
         .costas_gains      (costas_gains),
         .timing_gains      (timing_gains),
+        .level_thresh      (tc_level_thresh),
         .costas_lock       (costas_lock),
         .bit_lock          (bit_lock),
         .tc_level          (tc_level),
         .tc_overflow_event (tc_overflow_event),
+        .tc_level_event    (tc_level_event),
         .snap_start        (snap_start),
         .snap_busy         (snap_busy),
         .snap_done_event   (snap_done_event),
