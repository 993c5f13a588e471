--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -190,7 +190,9 @@
       cfg_comp_method <= 4'd1;
       cfg_comp_hdr_present <= 1'b1;
       cfg_timeout <= 10'd256;
-      cfg_age_prescale <= 16'd1000;
+      // 1,200 core cycles of the 1.2 GHz grade make one age tick of 1 us, as 1,000 do at 1.0 GHz,
+      // so that the reset timeout is 256 us on both grades
+      cfg_age_prescale <= 16'd1200;
     end else if (write_access) begin
       case (reg_address)
         ADDRESS_CONTROL: begin
