diff --git a/doc/interface.rst b/doc/interface.rst
index 7d3e42a..83b6a00 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -145,9 +145,14 @@ Let ``d(x, n)`` be the sample of position ``x`` at time ``n`` for ``n`` in 0 to
 Line sum
 ~~~~~~~~
 
-``L(v, t0) = floor( sum over x = 0..31 of w(x, v, t0) / 64 )``, a 21-bit two's
-complement value. The fraction is dropped once for the whole line. In the base
-revision this is truncation toward minus infinity.
+``L(v, t0) = floor( (sum over x = 0..31 of w(x, v, t0) + 32) / 64 )``, a 21-bit
+two's complement value. The fraction is rounded once for the whole line, to
+nearest with halves rounded up (a line of -0.5 gives 0).
+
+The base revision truncates toward minus infinity, without the ``+ 32`` term.
+Rounding comes with revision ``swe_radon-eco1`` and is kept in
+``swe_radon-eco2``. It still needs the algorithm group's approval of the bias
+measurements from phantom data.
 
 Profile
 ~~~~~~~
