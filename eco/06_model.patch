Model of revision 3: ID 0x7D4A03xx. Applied by make eco-tree after 05_constraints.patch.

diff --git a/model/rake_model.py b/model/rake_model.py
--- a/model/rake_model.py
+++ b/model/rake_model.py
@@ -18,7 +18,7 @@
 LONG_TAPS = (6, 8, 10, 14, 15, 16, 19, 20, 22, 23, 24, 25, 31, 34, 35, 36,
              38, 39, 40, 41)
 
-ID_VALUE = 0x7D4A0200
+ID_VALUE = 0x7D4A0300
 ALPHA_RESET = 0x40
 CH_CFG_BITS = 0x77FF
 
diff --git a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -368,10 +368,10 @@
                for address in range(0, 0x1000, 4))
 
 
-def test_six_fingers_map_57_words_and_identify_revision_2():
+def test_six_fingers_map_57_words_and_identify_revision_3():
     model = RakeModel(6)
     assert len(mapped_words(6)) == 57
-    assert model.read(0x000) == 0x7D4A0206
+    assert model.read(0x000) == 0x7D4A0306
 
 
 def test_unmapped_access_changes_nothing():
