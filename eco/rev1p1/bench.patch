diff --git a/tb/kariba_bf_tb.sv b/tb/kariba_bf_tb.sv
index 3970289..1e7249d 100644
--- a/tb/kariba_bf_tb.sv
+++ b/tb/kariba_bf_tb.sv
@@ -27,6 +27,7 @@ module kariba_bf_tb;
   localparam logic [6:0] IRQ_MASK = 7'h05;
   localparam logic [6:0] BIST_RESULT = 7'h06;
   localparam logic [6:0] SYMBOL = 7'h07;
+  localparam logic [6:0] REVISION = 7'h08;
 
   // STATUS FIELDS
   localparam logic [15:0] STATUS_OVERFLOW = 16'h000F;
@@ -1115,6 +1116,7 @@ module kariba_bf_tb;
     spi_expect(IRQ_MASK, 16'h0000, 16'hFFFF, {what, " IRQ_MASK"});
     spi_expect(BIST_RESULT, 16'h0000, 16'hFFFF, {what, " BIST_RESULT"});
     spi_expect(SYMBOL, 16'h0000, 16'hFFFF, {what, " SYMBOL"});
+    spi_expect(REVISION, 16'h0101, 16'hFFFF, {what, " REVISION"});
   endtask
 
   task automatic run_spi();
@@ -1128,7 +1130,9 @@ module kariba_bf_tb;
     spi_write(TRACKING, 16'h00A5);
     spi_expect(TRACKING, 16'h00A5, 16'hFFFF, "write in the first frame after reset");
 
+    // First frame after reset is a read
     reset_chip();
+    spi_expect(REVISION, 16'h0101, 16'hFFFF, "REVISION in the first frame after reset");
     check_reset_values("reset value");
 
     // Read and write
@@ -1154,19 +1158,21 @@ module kariba_bf_tb;
     spi_write(STATUS, 16'hFFFF);
     spi_write(BIST_RESULT, 16'hFFFF);
     spi_write(SYMBOL, 16'hFFFF);
+    spi_write(REVISION, 16'hFEFE);
     check_reset_values("after writes to read-only registers");
 
     // Unmapped addresses, including aliases of mapped ones
-    spi_write(7'h08, 16'hFFFF);
+    spi_write(7'h09, 16'hFFFF);
     spi_write(7'h41, 16'h0003);
     spi_write(7'h42, 16'h00FF);
     spi_write(7'h13, 16'h5555);
     spi_write(7'h7D, 16'h3FFF);
-    spi_expect(7'h08, 16'h0000, 16'hFFFF, "unmapped 0x08");
+    spi_expect(7'h09, 16'h0000, 16'hFFFF, "unmapped 0x09");
     spi_expect(7'h0F, 16'h0000, 16'hFFFF, "unmapped 0x0F");
     spi_expect(7'h40, 16'h0000, 16'hFFFF, "unmapped 0x40");
     spi_expect(7'h41, 16'h0000, 16'hFFFF, "unmapped 0x41");
     spi_expect(7'h44, 16'h0000, 16'hFFFF, "unmapped 0x44");
+    spi_expect(7'h48, 16'h0000, 16'hFFFF, "unmapped 0x48");
     spi_expect(7'h7F, 16'h0000, 16'hFFFF, "unmapped 0x7F");
     check_reset_values("after writes to unmapped addresses");
 
