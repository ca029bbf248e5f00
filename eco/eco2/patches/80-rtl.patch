--- a/rtl/csi_sched.sv
+++ b/rtl/csi_sched.sv
@@ -933,14 +933,16 @@
     end
   end
 
-  // Count reports sent
+  // Count reports sent, saturating at 255
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       reports_sent <= 8'd0;
       reports_omitted <= 8'd0;
     end else if (sent_in_valid) begin
-      reports_sent <= reports_sent + 8'd1;
-      if (omitted[sent_in_report]) begin
+      if (reports_sent != 8'hff) begin
+        reports_sent <= reports_sent + 8'd1;
+      end
+      if (omitted[sent_in_report] & (reports_omitted != 8'hff)) begin
         reports_omitted <= reports_omitted + 8'd1;
       end
     end
