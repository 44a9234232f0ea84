diff --git a/rtl/swe_line_sum.sv b/rtl/swe_line_sum.sv
index 5bad5cb..29722e4 100644
--- a/rtl/swe_line_sum.sv
+++ b/rtl/swe_line_sum.sv
@@ -125,9 +125,9 @@ module swe_line_sum
   assign root_first_phase = tag_flags[TREE_STAGES - 1][3];
 
   // ROOT
-  // The fraction of each phase is carried into the next, so the line is truncated once.
-  // The first phase of a line takes the constant below; rounding to nearest would make it 32.
-  localparam logic [FRACTION_WIDTH-1:0] FIRST_CARRY = 6'd0;
+  // The fraction of each phase is carried into the next, so the line is rounded once.
+  // The first phase of a line starts from half an LSB, which rounds to nearest with ties up.
+  localparam logic [FRACTION_WIDTH-1:0] FIRST_CARRY = 6'd32;
 
   logic [FRACTION_WIDTH-1:0]         carry_fraction;
   logic signed [PHASE_SUM_WIDTH-1:0] root_sum;
