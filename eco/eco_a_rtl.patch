--- a/rtl/scd_strip.sv
+++ b/rtl/scd_strip.sv
@@ -427,7 +427,8 @@
   always_ff @(posedge gclk_strip) begin
     product_q <= 40'(product_low_q) + (40'(product_high_q) <<< 8);
     rounded_q <= product_q + half_step;
-    if (!info.ref_valid)
+    // A refreshed strip takes the intra budget, so it carries no offset
+    if (!info.ref_valid || refresh_q)
       offset_q <= 16'sd0;
     else if (shifted > 40'sd32767)
       offset_q <= 16'sd32767;
