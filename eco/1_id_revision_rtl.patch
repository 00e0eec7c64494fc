Layout revision 1: bits 7:0 of the ID register read 0x01 (ID 0x5FDEC101)

--- a/rtl/sfdec_regs_ring.sv
+++ b/rtl/sfdec_regs_ring.sv
@@ -43,7 +43,8 @@
   localparam logic [7:0]  ADDR_UNCORRECTABLE = 8'h06;
   localparam logic [7:0]  ADDR_SUPERFRAMES   = 8'h07;
   localparam logic [4:0]  ADDR_SUBCH         = 5'b00010;
-  localparam logic [31:0] ID_VALUE           = 32'h5FDE_C100;
+  localparam logic [7:0]  LAYOUT_REVISION    = 8'h01;
+  localparam logic [31:0] ID_VALUE           = {24'h5F_DEC1, LAYOUT_REVISION};
 
   // ---------------------------------------------------------------------------
   // Configuration copies
