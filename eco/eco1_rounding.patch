diff --git a/doc/spec.rst b/doc/spec.rst
index 1a3d35f..c15937b 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -177,10 +177,12 @@ rounded to 17 bits by ``round17(z) = (z + 2^10) >>> 11``. Because W[0] is 2047,
 2047/2048 and the other operand a gain of 1, so input n is weighted by about (2047/2048)^popcount(n), at most 0.3%.
 This weighting is part of the transform.
 
-Each stage s shifts its 18-bit results right by ``SCALE.SHIFT[s-1]``, 0 or 1. A shift of 1 rounds half up,
-``(z + 1) >>> 1``. The shifted value then saturates to 16 bits, and a butterfly whose result is clamped raises its
-saturation signal for that cycle. No bit is dropped before the clamp. With a full-scale operand the product needs 17 bits (46,303 for A =
-(32767, 0), B = (32767, 32767) and W = (1447, -1447)) and the sum 18 bits (79,070).
+Each stage s shifts its 18-bit results right by ``SCALE.SHIFT[s-1]``, 0 or 1. A shift of 1 rounds half to even, ``(z
+>>> 1) + (z[0] & z[1])``: an odd z lies exactly halfway, and goes to whichever neighbour is even. Round half up would
+add +1/4 LSB on average at every shifted stage, a DC bias that builds up in bin 0 of the angle spectrum. The shifted
+value then saturates to 16 bits, and a butterfly whose result is clamped raises its saturation signal for that cycle.
+No bit is dropped before the clamp. With a full-scale operand the product needs 17 bits (46,303 for A = (32767, 0), B
+= (32767, 32767) and W = (1447, -1447)) and the sum 18 bits (79,070).
 
 The block exponent of a cell is ``E = SHIFT[0] + ... + SHIFT[5] - L``, from -15 to 6. A cell's output bins times
 2^E give its transform. No scaling decision waits for a stage's results, and every transform carries its own shifts
@@ -358,7 +360,9 @@ engine, the former and the corner-turn read run behind clock gates that the form
 12. Late Changes
 ================
 
-Two functional changes are planned for the routed database and are designed in now.
+Two functional changes are made on routed databases, the first (ECO 1, rounding) on the base revision's and the
+second (ECO 2, overflow flag) on the first's. This datasheet describes the revision with ECO 1. The base revision
+rounds half up in the stage shift (Section 6.2).
 
 * The stage-6 rounding logic keeps at least 1 ns of setup slack at the slow corner for the change from round-half-up
   to round-half-to-even.
diff --git a/model/afft_model.py b/model/afft_model.py
index ca45295..42e6eba 100644
--- a/model/afft_model.py
+++ b/model/afft_model.py
@@ -269,7 +269,7 @@ def butterfly(a, b, k, shift):
     saturated = False
     for z in sums:
         if shift:
-            z = (z + 1) >> 1
+            z = (z >> 1) + (z & (z >> 1) & 1)
         y = sat16(z)
         saturated |= y != z
         results.append(y)
diff --git a/rtl/afft_butterfly.sv b/rtl/afft_butterfly.sv
index fcc4a34..e3ab148 100644
--- a/rtl/afft_butterfly.sv
+++ b/rtl/afft_butterfly.sv
@@ -27,8 +27,9 @@ module afft_butterfly (
         logic        [17:0] rounded;
         logic               high;
         logic               low;
+        // A dropped half rounds to the even neighbour, so no bias builds up over the stages
         halved  = shift ? (sum >>> 1) : sum;
-        rounded = halved + {17'd0, shift & sum[0]};
+        rounded = halved + {17'd0, shift & sum[0] & sum[1]};
         high    = ~rounded[17] & (rounded[16] | rounded[15]);
         low     = rounded[17] & ~(rounded[16] & rounded[15]);
         if (high) begin
