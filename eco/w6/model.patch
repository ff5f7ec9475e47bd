--- a/model/alunite_rc_model.py
+++ b/model/alunite_rc_model.py
@@ -14,7 +14,7 @@
 # Figures
 # --------------------------------------------------------------------------
 REVISION         = 0x03
-WINDOWS          = 4
+WINDOWS          = 6
 LANES            = 8
 SAMPLES          = 4
 TRIBUTARIES      = 4
