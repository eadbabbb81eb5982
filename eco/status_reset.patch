--- a/rtl/ceq_status_sync.sv
+++ b/rtl/ceq_status_sync.sv
@@ -25,21 +25,22 @@
   logic request_seen;
   logic transfer_load;
 
+  // The request synchronizer and the acknowledge keep their state through a
+  // core reset, so the handshake with the APB side runs on unbroken. A reset
+  // to either value lets the APB side take a forced acknowledge as the answer
+  // to a request that the core then serves after its release. Only the load
+  // waits for the end of the reset.
   ceq_sync u_request_sync (
     .clk      (clk),
-    .rst_n    (rst_n),
+    .rst_n    (1'b1),
     .data_in  (status_request),
     .data_out (request_seen)
   );
 
-  assign transfer_load = request_seen && !status_acknowledge;
+  assign transfer_load = request_seen && !status_acknowledge && rst_n;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      status_acknowledge <= 1'b0;
-    end else begin
-      status_acknowledge <= request_seen;
-    end
+  always_ff @(posedge clk) begin
+    status_acknowledge <= request_seen;
   end
 
   // The copy has no reset, so a core reset never changes it while the APB
