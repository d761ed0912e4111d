--- a/rtl/ccs_lane.sv
+++ b/rtl/ccs_lane.sv
@@ -178,7 +178,7 @@
     );
 
     // The sample is the dot product shifted left by e+1-R. A right shift rounds half
-    // up, and shift_amount then holds the shift less one.
+    // to even, and shift_amount then holds the shift less one.
     assign shift = {2'b00, product_exponent} + 6'd1 - {1'b0, rshift};
 
     ccs_clock_gate #(
@@ -201,6 +201,8 @@
     logic        left_overflow;
     logic [16:0] right_shifted;
     logic [16:0] right_half;
+    logic        right_sticky;
+    logic        right_up;
     logic [16:0] right_value;
     logic        right_overflow;
     logic [13:0] saturated;
@@ -212,7 +214,9 @@
 
     assign right_shifted = $signed(dot) >>> shift_amount;
     assign right_half = $signed(right_shifted) >>> 1;
-    assign right_value = right_half + 17'(right_shifted[0]);
+    assign right_sticky = |(dot & ~(17'h1FFFF << shift_amount));
+    assign right_up = right_shifted[0] & (right_sticky | right_half[0]);
+    assign right_value = right_half + 17'(right_up);
     assign right_overflow = (right_value[16:13] != {4{right_value[16]}});
 
     assign saturated = dot[16] ? 14'h2000 : 14'h1FFF;
--- a/rtl/ccs_quantizer.sv
+++ b/rtl/ccs_quantizer.sv
@@ -85,15 +85,19 @@
 
     // MANTISSAS
     // The window is the coefficient shifted right by e. Its upper eight bits are the
-    // value shifted by e+1 and bit 0 is the rounding bit. Within the specification's
-    // coefficient range the upper bits lie in -64..64, so only upward saturation is
-    // needed.
+    // value shifted by e+1 and bit 0 is the half bit. A tie, with no bit set below the
+    // half bit, rounds to the even neighbour. Within the specification's coefficient
+    // range the rounded value lies in -64..64, so only upward saturation is needed.
     for (genvar index = 0; index < 4; index++) begin : g_mantissa
         logic [8:0] window;
+        logic       sticky;
+        logic       round_up;
         logic [7:0] rounded;
 
         assign window = 9'(held[index] >> exponent);
-        assign rounded = window[8:1] + 8'(window[0]);
+        assign sticky = |(held[index] & ~(24'hFFFFFF << exponent));
+        assign round_up = window[0] & (sticky | window[1]);
+        assign rounded = window[8:1] + 8'(round_up);
         assign mantissa[index] = (~rounded[7] & rounded[6]) ? 7'd63 : rounded[6:0];
     end
 
