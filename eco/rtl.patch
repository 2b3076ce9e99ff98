--- a/rtl/rxe_translate.v
+++ b/rtl/rxe_translate.v
@@ -199,7 +199,9 @@
   wire flag_in_space = ~t2_flag_end[48] | (t2_flag_end[47:0] == 48'd0);
 
   wire key_ok = key_present & write_right & start_above_base & end_below_limit & end_in_space;
-  wire flag_ok = signal_right & flag_above_base & flag_below_limit & flag_in_space;
+  // the flag's 8 bytes must be aligned, so that they lie in the page of its one lookup
+  wire flag_aligned = (t2_flag[2:0] == 3'd0);
+  wire flag_ok = signal_right & flag_above_base & flag_below_limit & flag_in_space & flag_aligned;
 
   // T3 results
   reg       t3_valid;
