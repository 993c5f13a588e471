--- a/tb/fhp_model_pkg.sv
+++ b/tb/fhp_model_pkg.sv
@@ -189,7 +189,7 @@
       comp_method = 1;
       comp_hdr_present = 1;
       timeout = 256;
-      age_prescale = 1000;
+      age_prescale = 1200;  // the 1.2 GHz grade's reset value
       foreach (counters[i])
         counters[i] = 0;
       free_pages = PAGES;
