diff -ruN a/rtl/biu_lsu_in.sv b/rtl/biu_lsu_in.sv
--- a/rtl/biu_lsu_in.sv
+++ b/rtl/biu_lsu_in.sv
@@ -133,9 +133,12 @@
   end
 
   // pack the accepted store and barrier
+  // Queue a DMB LD without its barrier flag, so that I1 takes it as an empty
+  // item and closes no entry. A DMB LD sets neither the shadow nor the DSB
+  // wait, so the flag has no other reader.
   always_comb begin
     incoming.store = lsu_st_valid;
-    incoming.barrier = lsu_bar_valid;
+    incoming.barrier = lsu_bar_valid && lsu_bar_kind != BAR_DMB_LD;
     incoming.bar_kind = lsu_bar_kind;
     incoming.line = lsu_st_addr[43:6];
     incoming.chunk = lsu_st_addr[5:4];
diff -ruN a/rtl/biu_regs.sv b/rtl/biu_regs.sv
--- a/rtl/biu_regs.sv
+++ b/rtl/biu_regs.sv
@@ -72,6 +72,8 @@
   logic        status_b_error_q;
   logic        status_parity_error_q;
   logic        status_b_unexpected_q;
+  logic        status_gre_partial_q;
+  logic        gre_partial_timeout;
   logic        status_clear;
 
   logic        evt_valid_q;
@@ -197,6 +199,20 @@
     end
   end
 
+  // flag partial Device-GRE lines forced out by their timeout
+  // Build the bit from the registered event fields, so that it is one flop
+  // and a few gates on registers that A0 already has.
+  assign gre_partial_timeout = evt_valid_q && evt_partial_q && evt_cause_q == CAUSE_TIMEOUT && evt_attr_q == ATTR_GRE;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      status_gre_partial_q <= 1'b0;
+    end else begin
+      status_gre_partial_q <= gre_partial_timeout
+                              || (status_gre_partial_q && !(status_clear && access_wdata_q[2]));
+    end
+  end
+
   // register drained line
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -273,7 +289,7 @@
     case (access_addr_q)
       ADDR_CTRL: read_value[3:0] = ctrl_q;
       ADDR_TIMEOUT: read_value[9:0] = timeout_q;
-      ADDR_STATUS: read_value[3:0] = {status_b_unexpected_q, 1'b0, status_parity_error_q, status_b_error_q};
+      ADDR_STATUS: read_value[3:0] = {status_b_unexpected_q, status_gre_partial_q, status_parity_error_q, status_b_error_q};
       ADDR_LINES + 10'd0: read_value = count_value[0];
       ADDR_LINES + 10'd1: read_value = count_value[1];
       ADDR_LINES + 10'd2: read_value = count_value[2];
