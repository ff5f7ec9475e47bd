--- a/model/alunite_rc_model.py
+++ b/model/alunite_rc_model.py
@@ -12,7 +12,7 @@
 # --------------------------------------------------------------------------
 # Figures
 # --------------------------------------------------------------------------
-WINDOWS          = 4
+WINDOWS          = 6
 LANES            = 8
 SAMPLES          = 4
 TRIBUTARIES      = 4
