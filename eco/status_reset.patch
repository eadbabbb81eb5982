--- a/rtl/ceq_status_sync.sv
+++ b/rtl/ceq_status_sync.sv
@@ -25,7 +25,12 @@
   logic request_seen;
   logic transfer_load;
 
-  ceq_sync u_request_sync (
+  // The request synchronizer and the acknowledge reset to busy, so that after
+  // a core reset the copy is loaded only for a request that has been seen low
+  // and then high again, never for one the APB side raised before the reset.
+  ceq_sync #(
+    .RESET_VALUE (1'b1)
+  ) u_request_sync (
     .clk      (clk),
     .rst_n    (rst_n),
     .data_in  (status_request),
@@ -36,7 +41,7 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      status_acknowledge <= 1'b0;
+      status_acknowledge <= 1'b1;
     end else begin
       status_acknowledge <= request_seen;
     end
