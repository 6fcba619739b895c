--- a/model/olenek_model.py
+++ b/model/olenek_model.py
@@ -56,6 +56,26 @@
 IGNORED = 7
 COUNTER_NAMES = ("TRIGGERS", "FRAME_ERRORS", "TRUNCATED", "DROPPED",
                  "OVERFLOW", "PARITY", "RANGE", "IGNORED")
+COUNTER_MAX = 0xFFFF
+RANGE_MAX_INCREMENT = 10
+
+
+def counter_step(index, value, increment):
+    """Counter value after one cycle's increment. TRIGGERS wraps, and counters 1 to 7
+    do not add an increment that would carry them past 65,535."""
+    total = value + increment
+    if index == TRIGGERS:
+        return total & COUNTER_MAX
+    return value if total > COUNTER_MAX else total
+
+
+def counter_saturated(index, value):
+    """A saturated reading means at least this many, since a later increment may have
+    been refused. RANGE stops anywhere from 65,526 up."""
+    if index == TRIGGERS:
+        return False
+    largest = RANGE_MAX_INCREMENT if index == RANGE else 1
+    return value > COUNTER_MAX - largest
 
 # APB register map
 ADDR_ID = 0x000
@@ -379,8 +399,8 @@
     def initialize_banks(self):
         self.memory = [[[0] * BANK_WORDS for bank in range(BANKS)] for view in range(VIEWS)]
 
-    def count(self, index):
-        self.counters[index] = (self.counters[index] + 1) & 0xFFFF
+    def count(self, index, increment=1):
+        self.counters[index] = counter_step(index, self.counters[index], increment)
 
     def quiescent(self):
         if self.events or self.frame is not None or any(map(any, self.credits)):
@@ -554,6 +574,7 @@
     # Cluster queues, projection and crossbar
 
     def _pop_clusters(self, t):
+        out_of_range = 0
         for lane in range(LANES):
             queue = self.cluster_queues[lane]
             if not queue:
@@ -561,10 +582,13 @@
             frame, position = queue.popleft()
             b = position + frame.config.offsets[lane]
             if not 0 <= b < STRIPS:
-                self.count(RANGE)
+                out_of_range += 1
                 continue
             item = (lane // PLANES, (b >> 2) & 7, lane % PLANES, b >> 5, b & 3, frame)
             self.crossbar.setdefault(t + 2, []).append(item)
+        # One cycle's clusters out of range are one increment, refused whole at the limit.
+        if out_of_range:
+            self.count(RANGE, out_of_range)
 
     def _write_bank_queues(self, t):
         for view, bank, plane, word, position, frame in self.crossbar.pop(t, ()):
