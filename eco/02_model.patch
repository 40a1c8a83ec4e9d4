Model of revision 2: ID 0x7D4A02xx, SLVERR for unmapped reads and writes, and the expected
response of every read in the stimulus. Applied by make eco-tree after 01_rtl.patch.

diff --git a/model/gen_cases.py b/model/gen_cases.py
index d784828..3e4bcf7 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -118,7 +118,8 @@ class Builder:
     def read(self, address):
         self._axi_guard(address not in CONFIG_ADDRESSES)
         value = self.model.read(address)
-        self.words.append((OP_READ << 56) | (address << 32) | value)
+        response = self.model.response(address)
+        self.words.append((OP_READ << 56) | (response << 48) | (address << 32) | value)
         self.axi += AXI_CYCLES
         return value
 
diff --git a/model/rake_model.py b/model/rake_model.py
index f08e4e3..cf48ed2 100644
--- a/model/rake_model.py
+++ b/model/rake_model.py
@@ -18,10 +18,13 @@ LONG_RESET = 1
 LONG_TAPS = (6, 8, 10, 14, 15, 16, 19, 20, 22, 23, 24, 25, 31, 34, 35, 36,
              38, 39, 40, 41)
 
-ID_VALUE = 0x7D4A0100
+ID_VALUE = 0x7D4A0200
 ALPHA_RESET = 0x40
 CH_CFG_BITS = 0x77FF
 
+OKAY = 0
+SLVERR = 2
+
 OTD = 0
 STS = 1
 
@@ -274,10 +277,23 @@ class RakeModel:
                 return finger, register
         return None, None
 
+    def mapped(self, address):
+        address &= 0xFFC
+        if address <= 0x018 or 0x020 <= address <= 0x02C or 0x040 <= address <= 0x04C:
+            return True
+        if self._finger_register(address)[0] is not None:
+            return True
+        return 0x600 <= address < 0x600 + 8 * self.finger_count
+
+    def response(self, address):
+        return OKAY if self.mapped(address) else SLVERR
+
     def write(self, address, data):
         self._settle()
         address &= 0xFFC
         data &= 0xFFFFFFFF
+        if not self.mapped(address):
+            return SLVERR
         finger, register = self._finger_register(address)
 
         if address == 0x004:
@@ -313,7 +329,7 @@ class RakeModel:
                 # offset at the next strobe, an enabled one holds it pending
                 if self.fingers[finger].enabled:
                     self.fingers[finger].pending = True
-        return 0
+        return OKAY
 
     def read(self, address):
         self._settle()
diff --git a/tests/test_model.py b/tests/test_model.py
index 99217ba..6e89813 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -12,8 +12,8 @@ ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 sys.path.insert(0, os.path.join(ROOT, "model"))
 
 import gen_cases  # noqa: E402
-from rake_model import (OTD, STS, CodeGenerator, LONG_TAPS, RakeModel,  # noqa: E402
-                        TimingHazard, code_sequence, narrow, rnd, sat, walsh)
+from rake_model import (OKAY, OTD, SLVERR, STS, CodeGenerator, LONG_TAPS,  # noqa: E402
+                        RakeModel, TimingHazard, code_sequence, narrow, rnd, sat, walsh)
 from rake_signal import DataChannel, ForwardLink, Path  # noqa: E402
 
 # Generator polynomials of the cdma2000 physical layer, as exponents
@@ -348,6 +348,50 @@ def test_pair_discarded_by_a_restart_is_never_summed():
     assert all(t.dump_strobe >= restart for t in later)
 
 
+# ============================================================================
+# Register map
+# ============================================================================
+
+def mapped_words(fingers):
+    words = set(range(0x000, 0x01C, 4)) | set(range(0x020, 0x030, 4)) | set(range(0x040, 0x050, 4))
+    for finger in range(fingers):
+        words |= set(range(0x100 + 0x20 * finger, 0x114 + 0x20 * finger, 4))
+    return words | set(range(0x600, 0x600 + 8 * fingers, 4))
+
+
+@pytest.mark.parametrize("fingers", [6, 8, 10])
+def test_mapped_words_follow_the_finger_count(fingers):
+    model = RakeModel(fingers)
+    mapped = {address for address in range(0, 0x1000, 4) if model.mapped(address)}
+    assert mapped == mapped_words(fingers)
+    assert all(model.response(address) == (OKAY if address in mapped else SLVERR)
+               for address in range(0, 0x1000, 4))
+
+
+def test_six_fingers_map_57_words_and_identify_revision_2():
+    model = RakeModel(6)
+    assert len(mapped_words(6)) == 57
+    assert model.read(0x000) == 0x7D4A0206
+
+
+def test_unmapped_access_changes_nothing():
+    model = RakeModel(6)
+    for address in sorted(mapped_words(6)):
+        model.write(address, 0x5A5A5A5A)
+    model.strobe((0, 0, 0, 0), 0, None)
+    before = {address: model.read(address) for address in mapped_words(6)}
+    for address in range(0, 0x1000, 4):
+        if address not in before:
+            assert model.write(address, 0xFFFFFFFF) == SLVERR
+            assert model.write(address, 0x00000000) == SLVERR
+            assert model.read(address) == 0
+    model.strobe((0, 0, 0, 0), 1, 114)
+    model.strobe((0, 0, 0, 0), 2, 114)
+    after = {address: model.read(address) for address in mapped_words(6)}
+    assert {address: value for address, value in after.items() if address != 0x014} \
+        == {address: value for address, value in before.items() if address != 0x014}
+
+
 # ============================================================================
 # Generated vectors
 # ============================================================================
