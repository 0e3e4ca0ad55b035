--- a/rtl/stpw_window_table.sv
+++ b/rtl/stpw_window_table.sv
@@ -98,6 +98,8 @@
   logic [63:0] desc_hi_rdata;
   logic        macro_enable;
   logic [WINDOW_W-1:0] macro_addr;
+  logic        counter_write;
+  logic [3:0]  counter_clear;
 
   assign cfg_window = cfg_addr[WINDOW_W-1:0];
   assign desc_request = cfg_valid && !cfg_addr[7];
@@ -211,7 +213,14 @@
   assign cfg_done = cfg_done_q;
   assign cfg_rdata = cfg_rdata_q;
 
-  // Counters
+  // Counters. A ring write to a counter clears it in the cycle in which the core takes the write, and an event of
+  // that cycle is not counted; the written data is ignored.
+  assign counter_write = cfg_state_q == CFG_IDLE && cfg_valid && !desc_request && cfg_write;
+  assign counter_clear[0] = counter_write && cfg_addr == ADDR_RSP_DROPPED;
+  assign counter_clear[1] = counter_write && cfg_addr == ADDR_PROTOCOL_ERR;
+  assign counter_clear[2] = counter_write && cfg_addr == ADDR_FAULT_COUNT;
+  assign counter_clear[3] = counter_write && cfg_addr == ADDR_PUT_ERR_COUNT;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       rsp_dropped_q <= '0;
@@ -220,10 +229,10 @@
       put_err_q <= '0;
     end
     else begin
-      rsp_dropped_q <= rsp_dropped_q + 32'(rsp_dropped);
-      protocol_err_q <= protocol_err_q + 32'(protocol_err);
-      fault_count_q <= fault_count_q + 32'(fault);
-      put_err_q <= put_err_q + 32'(put_err);
+      rsp_dropped_q <= counter_clear[0] ? '0 : rsp_dropped_q + 32'(rsp_dropped);
+      protocol_err_q <= counter_clear[1] ? '0 : protocol_err_q + 32'(protocol_err);
+      fault_count_q <= counter_clear[2] ? '0 : fault_count_q + 32'(fault);
+      put_err_q <= counter_clear[3] ? '0 : put_err_q + 32'(put_err);
     end
   end
 
