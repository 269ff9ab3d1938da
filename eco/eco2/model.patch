diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -202,7 +202,9 @@
             words.append(context)
             words.append(query.header())
             words.extend(query.vector_beats())
-            beats = result.frame()
+            # Bit 53 holds the flag as the query itself leaves it. The
+            # testbench adds the flag that earlier queries left in the slot.
+            beats = result.frame(fallback=int(result.brute))
             for k in range(8):
                 words.append(beats[2 * k] | (beats[2 * k + 1] << 64))
         return words
@@ -535,6 +537,30 @@
     return case
 
 
+def fallback():
+    case = Case("fallback", 61)
+    case.context(brute_threshold=200, min_pass=3, bitmap_set=0)
+
+    def walk(note):
+        predicate = case.predicate(6000, 16000)
+        entry = case.node(predicate, passing=True)
+        return case.add(case.query(predicate, entry, 1), expect_brute=False, note=note)
+
+    def brute(note, low=20, high=60):
+        predicate = case.predicate(low, high)
+        return case.add(case.query(predicate), expect_brute=True, note=note)
+
+    walk("slot 0, flags clear")
+    brute("slot 0")
+    walk("slot 0 after its brute scan")
+    walk("slot 0, holds the slot")
+    brute("slot 1")
+    walk("slot 1 after its brute scan")
+    brute("clear racing the decision", 2, 8)
+    walk("after a reset")
+    return case
+
+
 def mixed(name, seed, count, expand_range=(1, 3), threshold=256, min_pass=3):
     case = Case(name, seed)
     case.context(brute_threshold=threshold, min_pass=min_pass, bitmap_set=0)
@@ -610,6 +636,7 @@
         mixed("por", 89, 6),
         mixed("registers", 97, 4),
         races(),
+        fallback(),
     ]
 
 
diff -ruN a/model/test_vse_model.py b/model/test_vse_model.py
--- a/model/test_vse_model.py
+++ b/model/test_vse_model.py
@@ -164,6 +164,72 @@
 
 
 # ----------------------------------------------------------------------------
+# Fallback flags
+# ----------------------------------------------------------------------------
+
+
+class Fallback(unittest.TestCase):
+
+    def test_sticky_per_slot(self):
+        flags = vm.FallbackFlags()
+        flags.decide(0, True)
+        flags.decide(0, False)
+        self.assertEqual((flags.beat(0), flags.beat(1)), (1, 0))
+        self.assertEqual(flags.status(), 0x08)
+        flags.decide(1, True)
+        self.assertEqual(flags.status(), 0x18)
+
+    def test_write_one_to_clear(self):
+        flags = vm.FallbackFlags()
+        flags.decide(0, True)
+        flags.decide(1, True)
+        flags.write_status(0xFFFF_FFE7)
+        self.assertEqual(flags.status(), 0x18)
+        flags.write_status(0x08)
+        self.assertEqual(flags.status(), 0x10)
+        flags.write_status(0x10)
+        self.assertEqual(flags.status(), 0x00)
+
+    def test_set_wins_race(self):
+        flags = vm.FallbackFlags()
+        flags.decide(1, True)
+        flags.cycle(brute=(True, False), status_write=0x18)
+        self.assertEqual(flags.status(), 0x08)
+
+    def test_resets(self):
+        for port, kept in (("rst_n", 0x00), ("hresetn", 0x18), ("por_n", 0x00)):
+            flags = vm.FallbackFlags()
+            flags.decide(0, True)
+            flags.decide(1, True)
+            flags.reset(port)
+            self.assertEqual(flags.status(), kept, port)
+
+    def test_frame_bit(self):
+        beam = vm.Beam()
+        beam.insert(7, 3)
+        for slot in range(2):
+            for flag in range(2):
+                beats = vm.frame(beam, 0x42, slot, flag)
+                self.assertEqual(len(beats), vm.BEAM_SIZE)
+                for beat in beats:
+                    self.assertEqual((beat >> 53) & 1, flag)
+                    self.assertEqual(beat & (1 << 23 | 0x1FF << 55), 0)
+
+    def test_case_frames(self):
+        case = make_cases.fallback()
+        words = case.record_words()
+        kinds = set()
+        for index, (_, _, result) in enumerate(case.records):
+            record = words[index * make_cases.RECORD_WORDS:(index + 1) * make_cases.RECORD_WORDS]
+            self.assertEqual((record[0] >> 25) & 1, int(result.brute))
+            for word in record[10:]:
+                for beat in (word & ((1 << 64) - 1), word >> 64):
+                    self.assertEqual((beat >> 53) & 1, int(result.brute))
+            kinds.add(result.brute)
+        self.assertEqual(kinds, {False, True})
+
+
+# ----------------------------------------------------------------------------
 # Image properties
 # ----------------------------------------------------------------------------
 
diff -ruN a/model/vse_model.py b/model/vse_model.py
--- a/model/vse_model.py
+++ b/model/vse_model.py
@@ -373,11 +373,12 @@
         return beats
 
 
-def frame(beam, tag, slot=0):
+def frame(beam, tag, slot=0, fallback=0):
     beats = []
     entries = beam.entries()
     for rank in range(BEAM_SIZE):
         value = ((tag & 0xFF) << 40) | (rank << 48) | ((slot & 1) << 52)
+        value |= (fallback & 1) << 53
         if rank < len(entries):
             dist, node = entries[rank]
             value |= dist | (node << 24)
@@ -388,6 +389,49 @@
 
 
 # ----------------------------------------------------------------------------
+# Fallback flags
+# ----------------------------------------------------------------------------
+
+STATUS_FALLBACK_SHIFT = 3
+
+
+class FallbackFlags:
+    """Sticky fallback flag of each slot, read in STATUS and result bit 53."""
+
+    def __init__(self):
+        self.flags = [0, 0]
+
+    # A brute decision and a clearing STATUS write in one clk cycle leave
+    # the flag set.
+    def cycle(self, brute=(False, False), status_write=None):
+        for slot in range(2):
+            clear = (status_write is not None
+                     and (status_write >> (STATUS_FALLBACK_SHIFT + slot)) & 1)
+            if brute[slot]:
+                self.flags[slot] = 1
+            elif clear:
+                self.flags[slot] = 0
+
+    def decide(self, slot, brute):
+        self.cycle(brute=(brute and slot == 0, brute and slot == 1))
+
+    def write_status(self, data):
+        self.cycle(status_write=data)
+
+    def reset(self, port):
+        if port in ("rst_n", "por_n"):
+            self.flags = [0, 0]
+        elif port != "hresetn":
+            raise ValueError(f"no reset port {port}")
+
+    def status(self):
+        return (self.flags[0] | (self.flags[1] << 1)) << STATUS_FALLBACK_SHIFT
+
+    def beat(self, slot):
+        return self.flags[slot]
+
+
+# ----------------------------------------------------------------------------
 # Tile
 # ----------------------------------------------------------------------------
 
@@ -434,8 +478,8 @@
         self.brute = brute
         self.count = count
 
-    def frame(self, slot=0):
-        return frame(self.beam, self.query.tag, slot)
+    def frame(self, slot=0, fallback=0):
+        return frame(self.beam, self.query.tag, slot, fallback)
 
     def ids(self):
         return [node for _, node in self.beam.entries()]
