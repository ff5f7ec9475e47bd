--- a/model/alunite_rc_model.py
+++ b/model/alunite_rc_model.py
@@ -13,7 +13,7 @@
 # --------------------------------------------------------------------------
 # Figures
 # --------------------------------------------------------------------------
-REVISION         = 0x02
+REVISION         = 0x03
 WINDOWS          = 4
 LANES            = 8
 SAMPLES          = 4
@@ -35,6 +35,7 @@
 MAGNITUDE_MAX    = 65535
 ACC_MIN          = -(1 << 27)
 ACC_MAX          = (1 << 27) - 1
+MU_LIMIT         = 12
 
 # A restart reaches the output words between these offsets from its run
 # start through the pipeline, so either history start is accepted there.
@@ -437,10 +438,11 @@
             if lms:
                 if ambiguous:
                     raise ValueError('LMS update on an overflow restart word')
+                # Shift clamped at 12 from revision 0x03
                 updates = []
                 for w, delay in primary:
                     for index, g in self.gradient(word, errors, w, delay):
-                        updates.append((index, g * (1 << mu)))
+                        updates.append((index, g * (1 << min(mu, MU_LIMIT))))
                 if updates:
                     self.lanes[lane].pending[word] = updates
 
--- a/tests/model/test_arithmetic.py
+++ b/tests/model/test_arithmetic.py
@@ -148,8 +148,9 @@
     _, errors = constant_run([(0, model.REG_MU, 15), (0, model.REG_CTRL, 1)], 50)
     assert errors[36] == 40
     assert errors[45] == 40
-    assert errors[46] == 4
-    assert errors[47] == -32
+    # Clamped shift from revision 0x03, so the coefficient moves after two updates
+    assert errors[46] == 40
+    assert errors[47] == 34
 
 
 def test_tap_clear():
@@ -157,13 +158,30 @@
                                      (44, model.REG_CTRL, 3)], 80)
     assert errors[59] != 40
     assert all(errors[t] == 40 for t in range(60, 70))
-    assert errors[70] == 4
+    # Clamped shift from revision 0x03, so the coefficient moves after two updates
+    assert errors[70] == 40
+    assert errors[71] == 34
 
 
 def test_lms_enable_timing():
     _, errors = constant_run([(0, model.REG_MU, 15), (40, model.REG_CTRL, 1)], 70)
-    assert all(errors[t] == 40 for t in range(36, 66))
-    assert errors[66] == 4
+    # Clamped shift from revision 0x03, so the coefficient moves after two updates
+    assert all(errors[t] == 40 for t in range(36, 67))
+    assert errors[67] == 34
+
+
+def test_mu_clamp():
+    runs = {}
+    for mu in range(11, 16):
+        canceler, errors = constant_run([(0, model.REG_MU, mu), (0, model.REG_CTRL, 1)], 60)
+        assert canceler.registers.values[model.REG_MU] == mu
+        runs[mu] = (errors, canceler.lanes[0].accumulators)
+    assert all(runs[mu] == runs[12] for mu in (13, 14, 15))
+    assert runs[11] != runs[12]
+
+    # Largest gradient at the largest shift
+    canceler, _ = constant_run([(0, model.REG_MU, 15), (0, model.REG_CTRL, 1)], 37)
+    assert canceler.lanes[0].pending[36][0] == (0, 12 << 12)
 
 
 # --------------------------------------------------------------------------
