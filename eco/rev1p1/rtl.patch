diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 33f747b..cd2c3ea 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -36,7 +36,11 @@ module reg_file (
   localparam logic [6:0] ADDR_IRQ_MASK = 7'h05;
   localparam logic [6:0] ADDR_BIST_RESULT = 7'h06;
   localparam logic [6:0] ADDR_SYMBOL = 7'h07;
+  localparam logic [6:0] ADDR_REVISION = 7'h08;
   localparam logic [15:0] CHIP_ID = 16'h4B42;
+  // Release number: major in bits 15:8, minor in bits 7:0. In the layout each
+  // bit comes from its own tie cell, so a later release changes it in metal.
+  localparam logic [15:0] REVISION = 16'h0101;
 
   // SPI-side registers
   logic [3:0]  branch_enable;
@@ -134,6 +138,7 @@ module reg_file (
       ADDR_LOADING: read_data = loading;
       ADDR_IRQ_MASK: read_data = {2'b00, spi_irq_mask};
       ADDR_STATUS, ADDR_BIST_RESULT, ADDR_SYMBOL: read_data = (ack_synced == read_toggle) ? capture : 16'h0000;
+      ADDR_REVISION: read_data = REVISION;
       default: read_data = 16'h0000;
     endcase
   end
