Metal revision 1 of release 1.7: the benches expect the ID 0x5FDEC111

--- a/tb/sfdec_tb.sv
+++ b/tb/sfdec_tb.sv
@@ -9,7 +9,7 @@
   // Run settings
   // ===========================================================================
 
-  localparam logic [31:0] ID_VALUE          = 32'h5FDE_C110;
+  localparam logic [31:0] ID_VALUE          = 32'h5FDE_C111;
   localparam int          CORRECTION_LIMIT  = 2000;
   localparam int          CODEWORD_LIMIT    = 128;
 
--- a/tests/power/tb_power.sv
+++ b/tests/power/tb_power.sv
@@ -154,7 +154,7 @@
     int          polls;
 
     ring_access(0, REG_ID, 32'h0, value);
-    if (value != 32'h5FDE_C110)
+    if (value != 32'h5FDE_C111)
       fail($sformatf("ID reads 0x%08h", value));
     base = 0;
     for (int c = 0; c < 8; c++) begin
