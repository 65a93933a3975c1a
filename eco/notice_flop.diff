--- a/rtl/scb_link_tx.sv
+++ b/rtl/scb_link_tx.sv
@@ -119,7 +119,17 @@
       read_gray <= gray_increment(read_gray);
   end
 
-  // NOTICE bit 1 tells of a link reset, which only this side has seen
+  // NOTICE bit 1 tells of a link reset or a flush, which only this side has
+  // seen. The flush is registered beside the flag first.
+  logic flushed;
+
+  always_ff @(posedge link_clk or negedge link_rst_n) begin
+    if (!link_rst_n)
+      flushed <= 1'b0;
+    else
+      flushed <= link_cleared;
+  end
+
   always_ff @(posedge link_clk or negedge link_rst_n) begin
     if (!link_rst_n) begin
       link_out_valid <= 1'b0;
@@ -131,6 +141,8 @@
         link_out_data <= {head[63:2], head[1] | notice_link, head[0]};
         notice_link <= 1'b0;
       end
+      if (flushed)
+        notice_link <= 1'b1;
     end
   end
 endmodule
