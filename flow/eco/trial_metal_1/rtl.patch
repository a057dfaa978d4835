--- a/rtl/sre_pkg.sv
+++ b/rtl/sre_pkg.sv
@@ -67,6 +67,6 @@
   // revision fields, the metal revision in bits of sre_metal_bit
   localparam logic [15:0] BLOCK_CODE = 16'h4A53;
   localparam logic [7:0] BASE_LAYER_REVISION = 8'd6;
-  localparam logic [3:0] METAL_REVISION = 4'd0;
+  localparam logic [3:0] METAL_REVISION = 4'd1;
 
 endpackage
