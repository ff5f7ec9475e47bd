--- a/model/alunite_rc_model.py
+++ b/model/alunite_rc_model.py
@@ -13,7 +13,7 @@
 # --------------------------------------------------------------------------
 # Figures
 # --------------------------------------------------------------------------
-REVISION         = 0x01
+REVISION         = 0x02
 WINDOWS          = 4
 LANES            = 8
 SAMPLES          = 4
@@ -78,8 +78,9 @@
     return max(low, min(high, value))
 
 
+# Symmetric from revision 0x02, so -256 never reaches out_data
 def sat9(value):
-    return clamp(value, -256, 255)
+    return clamp(value, -255, 255)
 
 
 def sat28(value):
--- a/tests/model/test_arithmetic.py
+++ b/tests/model/test_arithmetic.py
@@ -31,13 +31,15 @@
 # --------------------------------------------------------------------------
 def test_error_sample():
     assert model.error_sample(10, 0) == 40
-    assert model.error_sample(-64, 0) == -256
+    assert model.error_sample(-64, 0) == -255
+    assert model.error_sample(-64, -8) == -255
+    assert model.error_sample(-64, 200) == -255
     assert model.error_sample(63, -200) == 255
     assert model.error_sample(0, 8) == 0
     assert model.error_sample(0, 9) == -1
     assert model.error_sample(0, 24) == -1
     assert model.error_sample(0, 25) == -2
-    for x in range(-64, 64):
+    for x in range(-63, 64):
         assert model.error_sample(x, 0) == 4 * x
 
 
