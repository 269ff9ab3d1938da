diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -309,7 +309,7 @@
         entry = case.node(predicate, passing=True)
         query = case.query(predicate, entry, 255, case.vector(entry, 4))
         result = case.tile.run(query)
-        if len(result.trace.lists) < 40 and len(result.trace.vectors) < 260:
+        if len(result.trace.lists) < 80 and len(result.trace.vectors) < 260:
             break
     else:
         raise RuntimeError("walk_entry: no short exhaustive walk")
@@ -395,6 +395,73 @@
     return case
 
 
+def walk_visited():
+    case = Case("walk_visited", 43, empty_rate=16, far_rate=8,
+                repeat2_rate=96, repeat1_rate=64)
+    case.context(brute_threshold=0, min_pass=4, bitmap_set=0)
+    image = case.image
+    bits = case.bits()
+
+    def under_both_rules(query):
+        case.tile.count_visited = True
+        base = case.tile.run(query)
+        case.tile.count_visited = False
+        return base, case.tile.run(query)
+
+    def passing_repeat(predicate, node):
+        entries = [n for n in image.adjacency(node) if not n & vm.EMPTY_BIT]
+        return node not in entries and any(
+            entries.count(n) > 1 and predicate.passes(int(bits[n])) for n in set(entries))
+
+    def repeat_free(predicate, node):
+        entries = [n for n in image.adjacency(node)
+                   if not n & vm.EMPTY_BIT and predicate.passes(int(bits[n]))]
+        return len(entries) == len(set(entries))
+
+    # The entry's own list holds a passing entry twice. The base count takes
+    # both copies and reaches MIN_PASS, the new count does not.
+    for _ in range(500):
+        predicate = case.predicate(9000, 16000)
+        entry = case.node(predicate, passing=True, high=vm.SPARSE_FIRST,
+                          where=lambda n: passing_repeat(predicate, n))
+        query = case.query(predicate, entry, 0, case.vector(entry, 6))
+        base, new = under_both_rules(query)
+        _, passing, fresh = new.trace.expansions[0]
+        if passing > fresh and passing <= 63:
+            case.context(min_pass=passing)
+            base, new = under_both_rules(query)
+            if len(new.trace.lists) > 1 and base.frame() != new.frame():
+                break
+    else:
+        raise RuntimeError("walk_visited: no list with a passing repeat")
+    assert len(base.trace.lists) == 1
+    case.add(query, note="passing entry twice in the entry's list")
+
+    # A later list holds passing nodes that earlier lists visited, and no
+    # repeat. The first list is above MIN_PASS under both rules.
+    case.context(min_pass=4)
+    for _ in range(2000):
+        predicate = case.predicate(9000, 16000)
+        entry = case.node(predicate, passing=True, high=vm.SPARSE_FIRST)
+        query = case.query(predicate, entry, 3, case.vector(entry, 6))
+        base, new = under_both_rules(query)
+        if new.trace.expansions[0][2] < case.tile.min_pass:
+            continue
+        differ = [node for node, passing, fresh in new.trace.expansions[1:]
+                  if fresh < case.tile.min_pass <= passing]
+        if (differ and repeat_free(predicate, differ[0])
+                and base.frame() != new.frame()):
+            break
+    else:
+        raise RuntimeError("walk_visited: no list with visited passing nodes")
+    case.add(query, note="passing nodes visited by earlier lists")
+
+    # the same walk with MIN_PASS 0, where neither rule expands two hops
+    case.context(min_pass=0)
+    case.add(case.query(predicate, entry, 3, query.vector), note="same without two-hop")
+    return case
+
+
 def queue_full():
     case = Case("queue_full", 41, empty_rate=10, far_rate=128,
                 repeat2_rate=160, repeat1_rate=96)
@@ -534,6 +601,7 @@
         workload(),
         walk_entry(),
         walk_expand(),
+        walk_visited(),
         queue_full(),
         brute(),
         mixed("link", 71, 12),
diff -ruN a/model/test_vse_model.py b/model/test_vse_model.py
--- a/model/test_vse_model.py
+++ b/model/test_vse_model.py
@@ -11,6 +11,7 @@
 
 sys.path.insert(0, __file__.rsplit("/", 1)[0])
 
+import make_cases  # noqa: E402
 import vse_model as vm  # noqa: E402
 
 # ----------------------------------------------------------------------------
@@ -71,6 +72,68 @@
 
 
 # ----------------------------------------------------------------------------
+# Pass count of visited entries
+# ----------------------------------------------------------------------------
+
+# Nodes 2 and 3 fail. Node 1 appears twice in the entry's list, and node 1's
+# list holds only the visited entry 0 besides the failing node 3.
+REVISIT_LISTS = {
+    0: [1, 1, 2],
+    1: [0, 3],
+    2: [4],
+    3: [5],
+    4: [0],
+    5: [1],
+}
+REVISIT_PASS   = {0, 1, 4, 5}
+REVISIT_OFFSET = {0: 6, 1: 3, 2: 1, 3: 1, 4: 2, 5: 4}
+
+
+def revisit_walk(entry, max_expand, min_pass, **rule):
+    beam, trace = vm.graph_walk(lambda n: n in REVISIT_PASS, REVISIT_LISTS.get,
+                                lambda n: [REVISIT_OFFSET[n]] + [0] * (vm.DIM - 1),
+                                HAND_QUERY, entry, max_expand, min_pass, **rule)
+    return beam.entries(), trace
+
+
+class VisitedPassCount(unittest.TestCase):
+
+    def test_repeated_entry(self):
+        entries, trace = revisit_walk(0, 0, 2)
+        self.assertEqual(trace.lists, [0, 2])
+        self.assertEqual(entries, [(4, 4), (9, 1), (36, 0)])
+        self.assertEqual(trace.expansions, [(0, 2, 1)])
+
+    def test_visited_by_earlier_list(self):
+        entries, trace = revisit_walk(0, 1, 1)
+        self.assertEqual(trace.lists, [0, 1, 3])
+        self.assertEqual(entries, [(9, 1), (16, 5), (36, 0)])
+        self.assertEqual(trace.expansions, [(0, 2, 1), (1, 1, 0)])
+
+    def test_base_rule(self):
+        entries, trace = revisit_walk(0, 0, 2, count_visited=True)
+        self.assertEqual(trace.lists, [0])
+        self.assertEqual(entries, [(9, 1), (36, 0)])
+        entries, trace = revisit_walk(0, 1, 1, count_visited=True)
+        self.assertEqual(trace.lists, [0, 1])
+        self.assertEqual(entries, [(9, 1), (36, 0)])
+
+    def test_walk_visited_case(self):
+        case = make_cases.walk_visited()
+        differing = 0
+        for (threshold, min_pass, bitmap_set), query, result in case.records:
+            case.context(threshold, min_pass, bitmap_set)
+            case.tile.count_visited = True
+            base = case.tile.run(query)
+            case.tile.count_visited = False
+            self.assertEqual(case.tile.run(query).frame(), result.frame())
+            if base.frame() != result.frame():
+                differing += 1
+                self.assertGreater(len(result.trace.lists), len(base.trace.lists))
+        self.assertEqual(differing, 2)
+
+
+# ----------------------------------------------------------------------------
 # Beam and brute scan
 # ----------------------------------------------------------------------------
 
diff -ruN a/model/vse_model.py b/model/vse_model.py
--- a/model/vse_model.py
+++ b/model/vse_model.py
@@ -264,6 +264,7 @@
     def __init__(self):
         self.vectors = []
         self.lists = []
+        self.expansions = []
 
 
 def brute_scan(passes, vector_of, query, nodes=NODES):
@@ -276,8 +277,10 @@
     return beam, trace
 
 
+# count_visited=True counts every passing entry of the list, as the base
+# revision does, which the cases use to find lists where the two rules differ.
 def graph_walk(passes, adjacency_of, vector_of, query, entry, max_expand,
-               min_pass):
+               min_pass, count_visited=False):
     beam = Beam()
     trace = Trace()
     visited = set()
@@ -295,18 +298,20 @@
         trace.lists.append(node)
         new = []
         two_hop = []
-        pass_count = 0
+        passing = 0
         for neighbor in adjacency_of(node):
             if neighbor & EMPTY_BIT:
                 continue
             seen = test(neighbor)
             ok = passes(neighbor)
             if ok:
-                pass_count += 1
+                passing += 1
             if ok and not seen:
                 new.append(neighbor)
             if not ok and not seen:
                 two_hop.append(neighbor)
+        pass_count = passing if count_visited else len(new)
+        trace.expansions.append((node, passing, len(new)))
         if pass_count < min_pass:
             for candidate in two_hop:
                 trace.lists.append(candidate)
@@ -395,6 +400,7 @@
         self.brute_threshold = 0
         self.min_pass = 0
         self.bitmap_set = 0
+        self.count_visited = False
 
     def count(self, predicate):
         bits = self.image.term_bits(self.bitmap_set)
@@ -416,7 +422,7 @@
             beam, trace = graph_walk(passes, self.image.adjacency,
                                      self.image.vector, query.vector,
                                      query.entry, query.max_expand,
-                                     self.min_pass)
+                                     self.min_pass, self.count_visited)
         return Result(query, beam, trace, brute, count)
 
 
