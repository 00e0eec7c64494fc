Metal revision 1 of release 1.10: bits 3:0 of the ID register read 0x1 (ID 0x5FDEC141)

--- a/rtl/sfdec_regs_ring.sv
+++ b/rtl/sfdec_regs_ring.sv
@@ -45,7 +45,7 @@
   localparam logic [4:0]  ADDR_SUBCH         = 5'b00010;
   localparam logic [23:0] ID_DESIGN          = 24'h5F_DEC1;
   localparam logic [3:0]  ALL_LAYER_REVISION = 4'h4;
-  localparam logic [3:0]  METAL_REVISION     = 4'h0;
+  localparam logic [3:0]  METAL_REVISION     = 4'h1;
 
   // ---------------------------------------------------------------------------
   // Configuration copies
