deliberate test bug: a clear of STATUS.fail_seen beats a fail record counted in the same cycle

--- a/eco/fail_seen.diff
+++ b/eco/fail_seen.diff
@@ -49,10 +49,10 @@
        else if (config_write && address == ADDR_STATUS && data[3])
          error_seen <= 1'b0;
 +      // a record counted in the cycle of a clear wins over it
-+      if (record_counted)
-+        fail_seen <= 1'b1;
-+      else if (config_write && address == ADDR_STATUS && data[4])
++      if (config_write && address == ADDR_STATUS && data[4])
 +        fail_seen <= 1'b0;
++      else if (record_counted)
++        fail_seen <= 1'b1;
      end
    end
  
