deliberate test bug: the loss counter has no saturation compare, so it wraps from 65,535 to 0

--- a/rtl/ed_lane_registers.sv
+++ b/rtl/ed_lane_registers.sv
@@ -342,7 +342,7 @@
       losses <= '0;
     end else if (clear_counters | clear_delayed) begin
       losses <= '0;
-    end else if (losses != 16'hFFFF) begin
+    end else begin
       losses <= losses + 16'd1;
     end
   end
