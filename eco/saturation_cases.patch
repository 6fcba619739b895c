--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1158,6 +1158,35 @@
     return case
 
 
+# Saturating counters
+
+def case_range_saturate():
+    """Back-to-back events whose every cluster lands out of range, until RANGE saturates.
+
+    Each plane keeps eight clusters, at strips 112 to 336 of every lane, and
+    offsets of 420 to 512 bins, down on one view's planes and up on the other's,
+    move all of them out of range. So every event adds 80 to RANGE, 10 in each
+    of the eight cycles in which the lanes pop a cluster together. After 819
+    events RANGE reads 65,520, the 820th takes it to 65,530, and its last seven
+    increments of 10 would carry it past 65,535, so they are refused and RANGE
+    stays at 65,530. A wrapping counter would read 65,600 - 65,536 = 64.
+    TRIGGERS counts the 820 events, and no other counter moves.
+    """
+    case = Case("range_saturate", seed=73)
+    case.configure(offsets=(-420, -450, -480, -500, -512, 420, 450, 480, 500, 511))
+    case.wait()
+
+    out_of_range = Planes()
+    for lane in range(LANES):
+        for index in range(CLUSTERS_KEPT):
+            out_of_range.add(lane, 112 + 32 * index)
+    for index in range(820):
+        case.event(out_of_range)
+    case.idle()
+    case.read_counters()
+    return case
+
+
 CASES = {
     "workload": case_workload,
     "review": case_review,
@@ -1171,6 +1200,7 @@
     "queues": case_queues,
     "clusters": case_clusters,
     "numbers": case_numbers,
+    "range_saturate": case_range_saturate,
 }
 
 
