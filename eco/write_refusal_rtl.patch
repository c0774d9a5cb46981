diff -ruN a/rtl/ddc_reg_file.sv b/rtl/ddc_reg_file.sv
--- a/rtl/ddc_reg_file.sv
+++ b/rtl/ddc_reg_file.sv
@@ -188,7 +188,9 @@
   // the address and write data reach each channel from its own copy (ddc_bus_copy), loaded on the same edge
   assign bus_load = channel_access;
   assign bus_answer = bus_pending & bus_ack[bus_channel];
-  assign bus_refused = bus_answer & bus_write & bus_rdata[bus_channel][0];
+  // a channel answers a register write with the register's value, so only bit 0 of a coefficient write's answer is
+  // a refusal (access_addr holds until the answer)
+  assign bus_refused = bus_answer & bus_write & ~access_addr[9] & bus_rdata[bus_channel][0];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
