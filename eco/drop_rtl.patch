Table-ID drop revision of the RTL: the package parameter REVISION set to 1.
--- a/rtl/jamesonite_pkg.sv
+++ b/rtl/jamesonite_pkg.sv
@@ -2,8 +2,8 @@
 
   // Configuration
   parameter int MUL_LANES = 3;
-  parameter int REVISION = 0;
+  parameter int REVISION = 1;
   parameter int METAL_REVISION = 0;
 
   localparam logic [30:0] P = 31'h7fffffff;
 
