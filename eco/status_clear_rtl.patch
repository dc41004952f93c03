diff --git a/rtl/top/aps_config.v b/rtl/top/aps_config.v
index 24835ed..67e9505 100644
--- a/rtl/top/aps_config.v
+++ b/rtl/top/aps_config.v
@@ -96,6 +96,21 @@ module aps_config (
         end
     endfunction
 
+    // A clear takes the bits that are 1 in its data, from every lane that writes it.
+    function [3:0] clear_bits;
+        input [7:0]   hit;
+        input [127:0] data;
+        integer k;
+        begin
+            clear_bits = 4'd0;
+            for (k = 0; k < 8; k = k + 1) begin
+                if (hit[k]) begin
+                    clear_bits = clear_bits | data[16*k +: 4];
+                end
+            end
+        end
+    endfunction
+
     // DECODE
     wire [7:0] hit_swath = hits(lane_enable, lane_address, ADDRESS_SWATH);
     wire [7:0] hit_walk = hits(lane_enable, lane_address, ADDRESS_WALK);
@@ -190,13 +205,13 @@ module aps_config (
     // An error raised in the cycle of a clear is kept.
     wire clamped = write & (|(hit_swath & swath_range) | |(hit_decimation & decimation_range) |
                             |(hit_taps & taps_range));
-    wire clear = write & (|hit_clear);
+    wire [3:0] clear = write ? clear_bits(hit_clear, lane_data) : 4'd0;
 
     always @(posedge clk) begin
         if (reset) begin
             status_error <= 4'd0;
         end else begin
-            status_error <= (status_error & ~{4{clear}}) | error_set | {clamped, 3'b000};
+            status_error <= (status_error & ~clear) | error_set | {clamped, 3'b000};
         end
     end
 
