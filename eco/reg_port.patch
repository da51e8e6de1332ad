--- a/rtl/tiu_reg_port.sv
+++ b/rtl/tiu_reg_port.sv
@@ -53,7 +53,10 @@
   assign finish = (state_q == WAIT) & ack_seen & !reset_seen;
 
   // A core reset while the request is up clears the core's acknowledge, so the
-  // request is dropped and raised again once the core has seen it low.
+  // request is dropped and raised again once the core has seen it low. It is
+  // raised again only while the host still holds reg_req, because the held
+  // fields have no reset and a retry state left by power-up or scan would
+  // otherwise send them to the core.
   always_ff @(posedge reg_clk) begin
     if (rst) begin
       state_q <= IDLE;
@@ -78,7 +81,10 @@
           end
         end
         RETRY: begin
-          if (!reset_seen && !ack_seen) begin
+          if (!reg_req) begin
+            state_q <= IDLE;
+            req_q <= 1'b0;
+          end else if (!reset_seen && !ack_seen) begin
             state_q <= WAIT;
             req_q <= 1'b1;
           end
