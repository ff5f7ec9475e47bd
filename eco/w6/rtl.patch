--- a/rtl/alunite_pkg.sv
+++ b/rtl/alunite_pkg.sv
@@ -8,7 +8,7 @@
   // ------------------------------------------------------------------------
   // Size parameter
   // ------------------------------------------------------------------------
-  parameter int WINDOWS        = 4;
+  parameter int WINDOWS        = 6;
 
   // ------------------------------------------------------------------------
   // Fixed figures
