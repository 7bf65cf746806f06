--- a/model/octant_model.py
+++ b/model/octant_model.py
@@ -333,12 +333,12 @@
     return (kind << 28) | ((octant & 7) << 25) | ((depth & 0x3F) << 19) | (crossing & COUNTER_MASK)
 
 
-def status_words(octant, depth, crossing, flags, counters, running, links_up, mask):
+def status_words(octant, depth, crossing, flags, counters, running, history_full, links_up, mask):
     return [
         record_header(0x5, octant, depth, crossing),
         flags["sync"] << 20 | flags["timeout"] << 10 | flags["parity"],
         flags["accept"] << 20 | flags["overflow"] << 10 | flags["pattern"],
-        int(running) << 31 | flags["order"] << 20 | links_up << 10 | mask,
+        int(running) << 31 | int(history_full) << 30 | flags["order"] << 20 | links_up << 10 | mask,
         counters["dropped_full"] << 24 | counters["dropped_stale"] << 16
         | counters["flush_losses"] << 8 | counters["command_errors"],
     ]
@@ -365,6 +365,9 @@
         self.running = False
         self.counter = 0
         self.written = 0
+        # a crossing is counted in the first write port cycle after its phase 7, so a status header in that
+        # cycle still sees the count before it
+        self.written_seen = 0
         self.history = {}
         self.queue = deque()
         self.status_pending = False
@@ -463,7 +466,7 @@
                 return None
             self.status_pending = False
             words = status_words(self.octant, self.depth, self.counter, self.flags, self.counters,
-                                 self.running, self.links_up, self.mask)
+                                 self.running, self.written_seen >= HISTORY_CROSSINGS, self.links_up, self.mask)
             return words
         while self.queue:
             accept_crossing, depth = self.queue[0]
@@ -494,6 +497,7 @@
                         self.queue.popleft()
                         self.copying = False
 
+            self.written_seen = self.written
             self.readout_phase += READOUT_RATE
             if self.readout_phase >= CORE_RATE:
                 self.readout_phase -= CORE_RATE
