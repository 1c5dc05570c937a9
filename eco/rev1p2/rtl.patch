--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -40,7 +40,7 @@
   localparam logic [15:0] CHIP_ID = 16'h4B42;
   // Release number: major in bits 15:8, minor in bits 7:0. In the layout each
   // bit comes from its own tie cell, so a later release changes it in metal.
-  localparam logic [15:0] REVISION = 16'h0101;
+  localparam logic [15:0] REVISION = 16'h0102;
 
   // SPI-side registers
   logic [3:0]  branch_enable;
