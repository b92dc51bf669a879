--- a/rtl/jwg_waypoint.sv
+++ b/rtl/jwg_waypoint.sv
@@ -88,19 +88,21 @@
   // reserved bits [31:27] are stored but have no effect
   assign captured = {mem_read_data[63:32], mem_read_data[26:0]};
 
-  // restart waits until the previous run has left the consumer
+  // restart waits until the previous run has left the consumer.
+  // it acts in the cycle in which the arm arrives, because an epoch in that cycle starts the source, and the
+  // start entry then reaches the queue in the cycle in which the consumer takes it.
   assign busy = consumer_active | sample_valid;
-  assign restart_go = restart_pending & ~busy;
+  assign restart_go = (restart | restart_pending) & ~busy;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       restart_pending <= 1'b0;
       producing <= 1'b0;
     end else begin
-      if (restart) begin
-        restart_pending <= 1'b1;
-      end else if (restart_go) begin
+      if (restart_go) begin
         restart_pending <= 1'b0;
+      end else if (restart) begin
+        restart_pending <= 1'b1;
       end
       if (restart_go) begin
         producing <= 1'b1;
