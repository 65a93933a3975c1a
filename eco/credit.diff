--- a/rtl/scb_fail_logger.sv
+++ b/rtl/scb_fail_logger.sv
@@ -53,7 +53,7 @@
       credit_return <= 1'b0;
     end else begin
       fail_flag <= open && |compare_fail;
-      credit_return <= open && result_valid;
+      credit_return <= result_valid;
     end
   end
 
