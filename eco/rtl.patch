--- a/rtl/dsb_cmd_in.sv	2026-12-23 23:00:27.930721952 +0000
+++ b/rtl/dsb_cmd_in.sv	2026-12-23 23:00:27.937848036 +0000
@@ -166,7 +166,7 @@
         cmd_full[q] <= 1'b0;
       end else begin
         place_q <= place_next;
-        cmd_full[q] <= (place_next <= PLACE_BITS'(2));
+        cmd_full[q] <= (place_next <= PLACE_BITS'(3));
       end
     end
   end
