--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -64,6 +64,7 @@
 
   copy_state_t copy_state;
   copy_state_t copy_state_next;
+  logic [2:0]  request_holdoff;
   logic        request_armed;
   logic        copy_open;
   logic        commit_clear;
@@ -173,10 +174,19 @@
   );
 
   // COPY HANDSHAKE
-  // After its own reset the fabric end waits until it has seen the request low, because a
-  // request still high then may be one that the core is about to withdraw. The core requests
-  // only on COMMIT, so a request that meets COMMIT low was raised before a fabric reset and
-  // is still crossing. It is ignored.
+  // The fabric end opens no copy in the first six cycles after its own reset. The core drops a
+  // request that met a reset of minimum length early enough for the second edge after the reset
+  // to sample it low, but earlier samples can still be rising through the four request flops
+  // when COMMIT is set again. The last of them leaves copy_req_seen on the fifth edge, so the
+  // sixth cycle is margin.
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      request_holdoff <= 3'd5;
+    end else if (request_holdoff != 3'd0) begin
+      request_holdoff <= request_holdoff - 3'd1;
+    end
+  end
+
   always_comb begin
     copy_state_next = copy_state;
     if (core_reset_seen) begin
@@ -216,7 +226,7 @@
     end else begin
       copy_state <= copy_state_next;
       copy_ack <= copy_state_next == COPY_ACK;
-      request_armed <= request_armed | !copy_req_seen;
+      request_armed <= request_holdoff == 3'd0;
     end
   end
 
