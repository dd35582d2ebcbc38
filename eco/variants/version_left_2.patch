Leaves the map version in VERSION[31:16] at 0x0002
diff -ruN a/rtl/axi_slave.sv b/rtl/axi_slave.sv
--- a/rtl/axi_slave.sv
+++ b/rtl/axi_slave.sv
@@ -373,7 +373,7 @@
   always_comb begin
     case (ar_address[4:2])
       3'd0:    bus_read_value = 32'h5850_4452;
-      3'd1:    bus_read_value = {16'h0003, 8'd78, 8'(LANES)};
+      3'd1:    bus_read_value = {16'h0002, 8'd78, 8'(LANES)};
       3'd2:    bus_read_value = {29'd0, core_ready, stby_ack_seen, stby_req};
       3'd3:    bus_read_value = {26'd0, irq_status};
       3'd4:    bus_read_value = {26'd0, irq_enable};
