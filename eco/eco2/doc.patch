diff --git a/doc/interface.rst b/doc/interface.rst
index 83b6a00..d8d7afe 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -207,15 +207,19 @@ Bits   Field
 18     A range error since the previous result
 19     No good slope table since reset; the profile is undefined
 30:20  Zero
-31     Edge-peak flag, reserved, 0 in the base revision
+31     Edge-peak flag: the best speed is 0 or 63
 ====== ==============================================================
 
-Bit 31 reads 0 in the base revision. In revision ``swe_radon-eco2`` it is the
-edge-peak flag: the peak search sets it when the best speed is 0 or 63, where
-the parabola cannot be fitted, and it is cleared when the status word that
+The peak search sets the edge-peak flag when the best speed is 0 or 63, where
+the parabola cannot be fitted. The flag is cleared when the status word that
 carries it is transferred, and by reset. Each result's bit therefore describes
 that result alone, and an edge peak followed by an interior one gives 1 and then
-0. This format change still needs the approval of host firmware.
+0. A reset that cuts a result before its status word is transferred clears the
+flag too. While bit 19 is set, the best speed is undefined, and so is the flag.
+
+The flag comes with revision ``swe_radon-eco2``. In the base revision and in
+``swe_radon-eco1`` bit 31 is reserved and reads 0. This format change still
+needs the approval of host firmware.
 
 Bits 16 to 18 record errors detected from the previous result's end of
 processing (or from reset) to this result's end of processing. They are
