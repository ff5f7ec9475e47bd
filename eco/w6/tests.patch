--- a/tests/model/test_arithmetic.py
+++ b/tests/model/test_arithmetic.py
@@ -133,6 +133,11 @@
 # --------------------------------------------------------------------------
 # LMS loop
 # --------------------------------------------------------------------------
+# Every window stands at delay 0 on the same symbols, so the first update
+# moves the error by 1.5 for each window: 34 at four windows, 31 at six.
+FIRST_MOVE = 40 - 3 * model.WINDOWS // 2
+
+
 def constant_run(writes, words, sample=10):
     canceler = model.Canceler(history_with_gaps([]))
     for edge, address, data in writes:
@@ -150,7 +155,7 @@
     assert errors[45] == 40
     # Clamped shift from revision 0x03, so the coefficient moves after two updates
     assert errors[46] == 40
-    assert errors[47] == 34
+    assert errors[47] == FIRST_MOVE
 
 
 def test_tap_clear():
@@ -160,14 +165,14 @@
     assert all(errors[t] == 40 for t in range(60, 70))
     # Clamped shift from revision 0x03, so the coefficient moves after two updates
     assert errors[70] == 40
-    assert errors[71] == 34
+    assert errors[71] == FIRST_MOVE
 
 
 def test_lms_enable_timing():
     _, errors = constant_run([(0, model.REG_MU, 15), (40, model.REG_CTRL, 1)], 70)
     # Clamped shift from revision 0x03, so the coefficient moves after two updates
     assert all(errors[t] == 40 for t in range(36, 67))
-    assert errors[67] == 34
+    assert errors[67] == FIRST_MOVE
 
 
 def test_mu_clamp():
