--- a/tb/kariba_bf_tb.sv
+++ b/tb/kariba_bf_tb.sv
@@ -1116,7 +1116,7 @@
     spi_expect(IRQ_MASK, 16'h0000, 16'hFFFF, {what, " IRQ_MASK"});
     spi_expect(BIST_RESULT, 16'h0000, 16'hFFFF, {what, " BIST_RESULT"});
     spi_expect(SYMBOL, 16'h0000, 16'hFFFF, {what, " SYMBOL"});
-    spi_expect(REVISION, 16'h0101, 16'hFFFF, {what, " REVISION"});
+    spi_expect(REVISION, 16'h0102, 16'hFFFF, {what, " REVISION"});
   endtask
 
   task automatic run_spi();
@@ -1132,7 +1132,7 @@
 
     // First frame after reset is a read
     reset_chip();
-    spi_expect(REVISION, 16'h0101, 16'hFFFF, "REVISION in the first frame after reset");
+    spi_expect(REVISION, 16'h0102, 16'hFFFF, "REVISION in the first frame after reset");
     check_reset_values("reset value");
 
     // Read and write
