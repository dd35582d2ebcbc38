diff -ruN a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv	2026-12-23 16:02:23.734072563 +0000
+++ b/rtl/axi_regs.sv	2026-12-23 16:20:01.308406629 +0000
@@ -38,6 +38,7 @@
   output logic        root_enable,
   output logic        stby_drain,
   output logic        lock_restart,
+  input  logic        rx_clock_enable,
   output logic        rx_enable,
   output logic        range_enable,
   output logic        tc_enable,
@@ -267,7 +268,8 @@
     .root_enable  (root_enable),
     .stby_drain   (stby_drain),
     .stby_ack     (stby_ack),
-    .lock_restart (lock_restart)
+    .lock_restart (lock_restart),
+    .rx_running   (rx_clock_enable)
   );
 
 endmodule
diff -ruN a/rtl/carrier_loop.sv b/rtl/carrier_loop.sv
--- a/rtl/carrier_loop.sv	2026-12-23 16:02:23.730868132 +0000
+++ b/rtl/carrier_loop.sv	2026-12-23 18:01:56.056062422 +0000
@@ -26,7 +26,7 @@
     output logic [31:0] correction,
     output logic        locked,
     output logic        sweeping,
-    output logic [15:0] lock_level
+    output logic [15:0] level
 );
 
     logic [6:0]         token;
@@ -68,6 +68,11 @@
     logic [4:0]         level_round;
     logic [4:0]         level_shift;
     logic signed [37:0] level_rounded;
+    logic [15:0]        lock_level;
+    logic               level_over;
+    logic               level_negative;
+    logic [14:0]        level_beyond;
+    logic [15:0]        level_over_from;
     logic [15:0]        level_average;
     logic               level_valid;
     logic signed [16:0] level_compare;
@@ -291,26 +296,43 @@
         end
     end
 
-    // The average of 16-bit samples always fits 16 bits, so it needs no saturation.
     assign level_round = lock_window + 5'd5;
     assign level_shift = lock_window + 5'd6;
     assign level_rounded = {lock_sum[36], lock_sum} + (38'sd1 <<< level_round);
     assign level_average = 16'(level_rounded >>> level_shift);
 
+    // A window shortened while it runs holds more than 2^(lock_window + 6) samples, so its shifted sum can
+    // pass 16 bits. It overflows when a bit of the rounded sum at or above bit lock_window + 21 differs from
+    // the sign. The flag and the sign are kept beside the level, which then reads as its saturated value.
+    assign level_beyond = level_rounded[35:21] ^ {15{level_rounded[37]}};
+
+    always_comb begin
+        level_over_from[15] = 1'b0;
+        for (int k = 14; k >= 0; k--) begin
+            level_over_from[k] = level_over_from[k + 1] | level_beyond[k];
+        end
+    end
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             lock_level <= '0;
+            level_over <= 1'b0;
+            level_negative <= 1'b0;
             level_valid <= 1'b0;
         end else begin
             level_valid <= lock_done && !lock_restart;
             if (lock_done && !lock_restart) begin
                 lock_level <= level_average;
+                level_over <= level_over_from[lock_window];
+                level_negative <= level_rounded[37];
             end
         end
     end
 
+    assign level = level_over ? {level_negative, {15{~level_negative}}} : lock_level;
+
     // lock decision with hysteresis
-    assign level_compare = {lock_level[15], lock_level};
+    assign level_compare = {level[15], level};
     assign threshold_set = {1'b0, lock_threshold};
     assign threshold_keep = {2'b0, lock_threshold[15:1]};
 
@@ -339,7 +361,7 @@
 
     // Each correction belongs to the sample seen seven clocks earlier, so F takes it on the eighth edge
     // after the CIC output register took that sample. The check starts seven clocks after a reset.
-    assert property (@(posedge clk) disable iff (!rst_n)
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
         (check_clocks == 3'd7) |-> (correction_valid == ($past(bb_valid, 7) && $past(loop_enable))));
 
 endmodule
diff -ruN a/rtl/correlator_dump.sv b/rtl/correlator_dump.sv
--- a/rtl/correlator_dump.sv	2026-12-23 16:02:23.731637152 +0000
+++ b/rtl/correlator_dump.sv	2026-12-23 18:01:56.055444896 +0000
@@ -303,8 +303,10 @@
             end
         end
 
-        // the window only reads the bank that software owns, which the dump engine never touches
-        assert property (@(posedge clk) disable iff (!rst_n) !((port_read[b] | port_write[b]) & port_window[b]));
+        // The window only reads the bank that software owns, which the dump engine never touches. The core
+        // reset is unknown for the two edges after power-up that it takes to assert, so the check waits for it.
+        assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+            !((port_read[b] | port_write[b]) & port_window[b]));
     end
 
     assign corr0_men = port_men[0];
diff -ruN a/rtl/ranging_code.sv b/rtl/ranging_code.sv
--- a/rtl/ranging_code.sv	2026-12-23 16:02:23.731318946 +0000
+++ b/rtl/ranging_code.sv	2026-12-23 16:02:49.436945900 +0000
@@ -209,8 +209,9 @@
   end
 
   // The port's register takes the voted chip, inverted while CHIP_INVERT is set, so the port stays a flop's
-  // output and changes only on a clock at which the unit runs
-  always_ff @(posedge clk or negedge rst_n) begin
+  // output and changes only on a clock at which the unit runs. It clears at the clock edge after rst_n
+  // asserts, like the other ports.
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       mod_range_chip <= 1'b0;
     end else begin
diff -ruN a/rtl/reset_sync.sv b/rtl/reset_sync.sv
--- a/rtl/reset_sync.sv	2026-12-23 16:02:23.732374413 +0000
+++ b/rtl/reset_sync.sv	2026-12-23 16:02:49.437384140 +0000
@@ -1,5 +1,8 @@
-// Reset synchronizer: asynchronous assertion, release after two clock edges
-module reset_sync (
+// Reset synchronizer: release after two clock edges. Assertion is asynchronous, or with ASSERT_AT_EDGE after
+// two clock edges as well, so that the output changes only at clock edges.
+module reset_sync #(
+  parameter bit ASSERT_AT_EDGE = 1'b0
+) (
   input  logic clk,
   input  logic rst_in_n,
   input  logic test_mode,
@@ -9,14 +12,21 @@
   logic meta;
   logic synced;
 
-  always_ff @(posedge clk or negedge rst_in_n) begin
-    if (!rst_in_n) begin
-      meta   <= 1'b0;
-      synced <= 1'b0;
-    end else begin
-      meta   <= 1'b1;
+  if (ASSERT_AT_EDGE) begin : g_edge
+    always_ff @(posedge clk) begin
+      meta   <= rst_in_n;
       synced <= meta;
     end
+  end else begin : g_async
+    always_ff @(posedge clk or negedge rst_in_n) begin
+      if (!rst_in_n) begin
+        meta   <= 1'b0;
+        synced <= 1'b0;
+      end else begin
+        meta   <= 1'b1;
+        synced <= meta;
+      end
+    end
   end
 
   // scan controls every flop reset directly from the pin
diff -ruN a/rtl/standby_ctrl.sv b/rtl/standby_ctrl.sv
--- a/rtl/standby_ctrl.sv	2026-12-23 16:02:23.732978043 +0000
+++ b/rtl/standby_ctrl.sv	2026-12-23 16:20:01.308753559 +0000
@@ -1,13 +1,14 @@
 // Standby sequencer on the free-running core clock. On a request it waits
 // until no window read is in flight, raises stby_drain for a fixed four
 // clocks so that the units drop their output valids, then acknowledges and
-// closes the root clock gate. On release it opens the gate, gives one
-// lock_restart pulse on the first gated edge and then lowers stby_drain.
+// closes the root clock gate. On release it opens the gate, raises
+// lock_restart for the first gated edge and then lowers stby_drain.
 module standby_ctrl (
   input  logic clk,
   input  logic rst_n,
   input  logic stby_req,
   input  logic window_busy,
+  input  logic rx_running,
   output logic root_enable,
   output logic stby_drain,
   output logic stby_ack,
@@ -32,7 +33,6 @@
       root_enable  <= 1'b1;
       stby_drain   <= 1'b0;
       stby_ack     <= 1'b0;
-      lock_restart <= 1'b0;
     end else begin
       case (state)
         RUN: begin
@@ -64,14 +64,12 @@
             state        <= WAKE;
             root_enable  <= 1'b1;
             stby_ack     <= 1'b0;
-            lock_restart <= 1'b1;
           end
         end
 
         // the gate passes its first edge at the end of this cycle
         WAKE: begin
           state        <= RUN;
-          lock_restart <= 1'b0;
           stby_drain   <= 1'b0;
         end
 
@@ -80,4 +78,16 @@
     end
   end
 
+  // The carrier loop sits on rx_clk, which is stopped while CTRL.RX_EN is clear, so the restart stays high
+  // until an edge reaches the loop with the root gate open
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lock_restart <= 1'b0;
+    end else if (state == STANDBY && !stby_req) begin
+      lock_restart <= 1'b1;
+    end else if (root_enable && rx_running) begin
+      lock_restart <= 1'b0;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/tc_fifo.sv b/rtl/tc_fifo.sv
--- a/rtl/tc_fifo.sv	2026-12-23 16:02:23.733790955 +0000
+++ b/rtl/tc_fifo.sv	2026-12-23 16:36:42.283404871 +0000
@@ -68,16 +68,15 @@
 
   assign level_rise = push_accept && !(tc_valid && tc_ready);
 
-  always_ff @(posedge clk_free or negedge rst_n) begin
+  // The port's flops clear at the clock edge after rst_n asserts, so the port changes only at clock edges
+  always_ff @(posedge clk_free) begin
     if (!rst_n) begin
       tc_valid <= 1'b0;
       tc_data  <= '0;
     end else begin
       tc_valid <= load_prefetch || load_read || (tc_valid && !tc_ready);
-      if (load_prefetch) begin
-        tc_data <= prefetch_data;
-      end else if (load_read) begin
-        tc_data <= read_data;
+      if (load_prefetch || load_read) begin
+        tc_data <= prefetch_valid ? prefetch_data : read_data;
       end
     end
   end
diff -ruN a/rtl/turnaround.sv b/rtl/turnaround.sv
--- a/rtl/turnaround.sv	2026-12-23 16:02:23.733925567 +0000
+++ b/rtl/turnaround.sv	2026-12-23 16:20:01.309108835 +0000
@@ -124,16 +124,16 @@
     end
   end
 
-  // output flops
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      mod_freq_word <= '0;
-    end else if (cycle == SATURATE) begin
+  // Output flops. rst_n asserts and releases at core_clk edges, and these flops clear at the clock edge after
+  // it asserts, so the ports change only at clock edges and within their budgets.
+  // In reset the word loads the cleared result, which is 0
+  always_ff @(posedge clk) begin
+    if (!rst_n || cycle == SATURATE) begin
       mod_freq_word <= saturated;
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       mod_valid <= 1'b0;
     end else begin
diff -ruN a/rtl/xpdr.sv b/rtl/xpdr.sv
--- a/rtl/xpdr.sv	2026-12-23 16:02:23.732248246 +0000
+++ b/rtl/xpdr.sv	2026-12-23 16:39:28.893259223 +0000
@@ -52,7 +52,11 @@
     logic core_reset_n;
     logic axi_reset_n;
 
-    reset_sync u_core_reset_sync (
+    // The core reset asserts and releases at core_clk edges, so that no core flop, SRAM input or port
+    // changes between clock edges when core_rst_n is asserted.
+    reset_sync #(
+        .ASSERT_AT_EDGE (1'b1)
+    ) u_core_reset_sync (
         .clk       (core_clk),
         .rst_in_n  (core_rst_n),
         .test_mode (test_mode),
@@ -178,6 +182,11 @@
     logic        sweeping;
     logic [15:0] lock_level;
 
+    // The lock restart stays high until rx_clk has taken it, and the lock flag reads 0 while it is high
+    logic lock_flag;
+
+    assign lock_flag = locked & ~lock_restart;
+
     carrier_nco u_carrier_nco (
         .clk              (rx_clk),
         .rst_n            (core_reset_n),
@@ -214,7 +223,7 @@
         .correction       (correction),
         .locked           (locked),
         .sweeping         (sweeping),
-        .lock_level       (lock_level)
+        .level            (lock_level)
     );
 
     // Ranging
@@ -327,7 +336,7 @@
     logic        stby_drain;
     logic        mod_locked;
 
-    assign mod_locked = locked & rx_enable & mod_enable;
+    assign mod_locked = lock_flag & rx_enable & mod_enable;
 
     turnaround u_turnaround (
         .clk           (mod_clk),
@@ -520,6 +529,7 @@
         .mod_enable        (mod_enable),
         .stby_drain        (stby_drain),
         .lock_restart      (lock_restart),
+        .rx_clock_enable   (rx_clock_enable),
         .f_load            (f_load),
         .f_load_value      (f_load_value),
         .f_hold            (f_hold),
@@ -534,7 +544,7 @@
         .lock_threshold    (lock_threshold),
         .lock_window       (lock_window),
         .f_word            (f_word),
-        .locked            (locked),
+        .locked            (lock_flag),
         .sweeping          (sweeping),
         .lock_level        (lock_level),
         .ratio_num         (ratio_num),
