--- a/rtl/ric_nlms.sv
+++ b/rtl/ric_nlms.sv
@@ -375,8 +375,10 @@
     l3_sample_q <= smp_q;
     l3_output_error_i <= error_i;
     l3_output_error_q <= error_q;
-    l3_update_error_i <= update_enable ? error_i : '0;
-    l3_update_error_q <= update_enable ? error_q : '0;
+    // A clipped sample is still cancelled, but its update copy of e is zero,
+    // so its antenna's weights stay exactly as they are.
+    l3_update_error_i <= update_enable & !smp_clip ? error_i : '0;
+    l3_update_error_q <= update_enable & !smp_clip ? error_q : '0;
     l3_update_select <= update_select;
     l3_correction_i <= correction_i;
     l3_correction_q <= correction_q;
--- a/rtl/ric_nlms_reference.sv
+++ b/rtl/ric_nlms_reference.sv
@@ -353,8 +353,10 @@
     l3_sample_q <= smp_q;
     l3_output_error_i <= error_i;
     l3_output_error_q <= error_q;
-    l3_update_error_i <= update_enable ? error_i : '0;
-    l3_update_error_q <= update_enable ? error_q : '0;
+    // A clipped sample is still cancelled, but its update copy of e is zero,
+    // so its antenna's weights stay exactly as they are.
+    l3_update_error_i <= update_enable & !smp_clip ? error_i : '0;
+    l3_update_error_q <= update_enable & !smp_clip ? error_q : '0;
     l3_update_select <= update_select;
     l3_correction_i <= correction_i;
     l3_correction_q <= correction_q;
