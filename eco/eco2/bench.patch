diff --git a/tb/swe_radon_tb.sv b/tb/swe_radon_tb.sv
index cb18a94..8ecb823 100644
--- a/tb/swe_radon_tb.sv
+++ b/tb/swe_radon_tb.sv
@@ -124,6 +124,7 @@ module swe_radon_tb;
   int  cycles_given;
   int  cycles_checked;
   int  last_input_edge;
+  bit  hold_result = 1'b0;                  // out_ready low until a reset has acted
 
   // HELPERS
   function automatic int unsigned next_random();
@@ -261,7 +262,7 @@ module swe_radon_tb;
       process_cycles = edge_count - measure_start;
       $display("region %0d: process_cycles %0d (range %0d to %0d)",
                regions_measured, process_cycles, t0_first, t0_last);
-      if (compare_on && expected_cycles[results_received] >= 0) begin
+      if (compare_on && !hold_result && expected_cycles[results_received] >= 0) begin
         cycles_checked++;
         if (process_cycles != expected_cycles[results_received])
           report_error($sformatf("result %0d: process_cycles %0d, expected %0d",
@@ -435,7 +436,7 @@ module swe_radon_tb;
   // RESULT BACK-PRESSURE
   always @(posedge clk) begin
     #(DRIVE_PHASE * period);
-    out_ready = !chance(stall_percent);
+    out_ready = !hold_result && !chance(stall_percent);
   end
 
   // INPUT STREAM
@@ -494,9 +495,17 @@ module swe_radon_tb;
         4'h3: begin
           in_valid = 1'b0;
           start = packet_start(expected_pointer);
+          // A count of zero holds the status word back until the reset, so the result is
+          // lost whole and its process_cycles is not checked.
+          if (in_words[index][7:0] == 0) begin
+            hold_result = 1'b1;
+            while (sample_out_valid !== 1'b1)
+              wait_drive();
+          end
           while (expected_pointer - start < in_words[index][7:0])
             wait_drive();
           pulse_reset(RESET_CYCLES_MIN);
+          hold_result = 1'b0;
           index++;
           hold_next = 1'b1;
           present_next(index);
@@ -595,6 +604,7 @@ module swe_radon_tb;
     cycles_given = 0;
     cycles_checked = 0;
     last_input_edge = 0;
+    hold_result = 1'b0;
     expected_results = 0;
     sample_in_valid = 1'b0;
     sample_in_ready = 1'b0;
