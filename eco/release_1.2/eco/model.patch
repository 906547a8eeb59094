--- a/model/cid_model.py
+++ b/model/cid_model.py
@@ -590,20 +590,43 @@
     return out
 
 
+HUNT_RESET = 0x542
+
+
+def hunt_value(lock_frames, miss_frames, otu_miss_frames):
+    return ((otu_miss_frames & 0xF) << 8) | ((miss_frames & 0xF) << 4) | (lock_frames & 0xF)
+
+
+def miss_limit(rate, hunt):
+    """Consecutive missed checks that end lock: otu_miss_frames at OTU1, miss_frames otherwise, 0 as 1."""
+    field = (hunt >> 8) & 0xF if rate == OTU1 else (hunt >> 4) & 0xF
+    return max(field, 1)
+
+
 class FramerModel:
-    """Hunt, verify and lock of one lane at STM-4, STM-16 or OTU1, with B1 or SM confirmation."""
+    """Hunt, verify and lock of one lane at STM-4, STM-16 or OTU1, with B1 or SM confirmation.
+
+    hunt_writes maps the word of a commit to the HUNT value it brings, in use from the second word
+    after it. At each word of leaves a rate step, enable low or rclk reset ends lock without LOF.
+    """
 
-    def __init__(self, rate, lock_frames=1, miss_frames=2, confirm_frames=1, err_threshold=2, reject_frames=6):
+    def __init__(self, rate, lock_frames=1, miss_frames=2, confirm_frames=1, err_threshold=2, reject_frames=6,
+                 otu_miss_frames=5, hunt_writes=None, leaves=()):
         self.rate = rate
         self.frame_words = {STM4: 2430, STM16: 9720, OTU1: 4080}[rate]
         self.pattern_bytes = 1 if rate == OTU1 else 3 * N_OF_RATE[rate] - 2
-        self.lock_frames = max(lock_frames, 1)
-        self.miss_frames = max(miss_frames, 1)
+        self.hunt = hunt_value(lock_frames, miss_frames, otu_miss_frames)
+        self.hunt_writes = {index + 2: value for index, value in (hunt_writes or {}).items()}
+        self.leaves = set(leaves)
         self.confirm_frames = max(confirm_frames, 1)
         self.err_threshold = err_threshold
         self.reject_frames = reject_frames
         self.events = []
 
+    @property
+    def lock_frames(self):
+        return max(self.hunt & 0xF, 1)
+
     def frame_bytes(self, bits, total_bits, start_bit, length):
         if start_bit < 0 or start_bit + 8 * length > total_bits:
             return None
@@ -637,9 +660,7 @@
 
     def run(self, words):
         total_bits = 32 * len(words)
-        bits = 0
-        for word in words:
-            bits = (bits << 32) | word
+        bits = int.from_bytes(b"".join(word.to_bytes(4, "big") for word in words), "big")
         state = "hunt"
         expected = None
         offset = 0
@@ -651,6 +672,13 @@
         start_search = 0
         index = 1
         while index < len(words):
+            self.hunt = self.hunt_writes.get(index, self.hunt)
+            if index in self.leaves:
+                self.leaves.discard(index)
+                if state != "hunt":
+                    self.events.append(("leave", index, offset))
+                state = "hunt"
+                start_search = 0
             window = (words[index - 1] << 32) | words[index]
             matches = [o for o in range(start_search, 32) if (window >> (32 - o)) & 0xFFFFFFFF == FRAME_PATTERN]
             start_search = 0
@@ -689,7 +717,7 @@
             locked_frames += 1
             checks += 1
             misses = 0 if hit else misses + 1
-            if misses >= self.miss_frames:
+            if misses >= miss_limit(self.rate, self.hunt):
                 self.events.append(("lof", index, offset))
                 state = "hunt"
                 start_search = offset + 1
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -5,6 +5,7 @@
 """
 
 import os
+import random
 import sys
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
@@ -56,6 +57,73 @@
 }
 EVENT_OF = {B1: m.EVT_B1, B3: m.EVT_PI_BASE, SM: m.EVT_SM_BIP, PM: m.EVT_PM_BIP}
 
+# Miss-limit runs: client number, HUNT at lock, missed checks before the action, the action and the
+# HUNT value that a write or the relock after a leave uses. The lane then misses every check until it
+# loses lock, and the model gives the missed check of that burst which ends lock, and the LOF count.
+NO_ACTION = 0
+HUNT_WRITE = 1
+RATE_STEP = 2
+RCLK_RESET = 3
+CCLK_RESET = 4
+ENABLE_LOW = 5
+LEAVES = (RATE_STEP, RCLK_RESET, ENABLE_LOW)
+MISS_PLANS = [
+    (0, 0x541, 0, NO_ACTION, 0x541),
+    (4, 0x541, 0, NO_ACTION, 0x541),
+    (0, 0x041, 0, NO_ACTION, 0x041),
+    (0, 0xF41, 0, NO_ACTION, 0xF41),
+    (0, 0x541, 2, HUNT_WRITE, 0x341),
+    (0, 0x541, 2, HUNT_WRITE, 0x511),
+    (0, 0x561, 3, HUNT_WRITE, 0x261),
+    (4, 0x541, 2, HUNT_WRITE, 0x141),
+    (0, 0xF41, 3, RATE_STEP, 0x541),
+    (0, 0x541, 3, RCLK_RESET, 0x541),
+    (0, 0xF41, 3, CCLK_RESET, m.HUNT_RESET),
+    (0, 0x541, 3, ENABLE_LOW, 0x541),
+]
+MISS_OFFSET = 13
+MISS_SEED = 5
+
+
+def lost_words(rate):
+    """Words at a frame start that take the whole framing pattern with them."""
+    pattern_bytes = 1 if rate == m.OTU1 else 3 * m.N_OF_RATE[rate] - 2
+    return (pattern_bytes + 4 + 3) // 4 + 1
+
+
+def miss_outcome(number, hunt, before, action, hunt_after):
+    rate, structure, pointer, seed, repeat, false_at = CLIENTS[number]
+    client = m.make_client(rate, structure, pointer, seed, bool(repeat), false_at)
+    frame_words = m.SOF_WORDS[rate]
+    burst = 2 + before
+    if action in LEAVES:
+        burst += 2
+    missed = set(range(2, 2 + before)) | set(range(burst, burst + 17))
+    noise = random.Random(MISS_SEED)
+    line = bytearray()
+    for frame in range(burst + 18):
+        data = bytearray(client.frame())
+        if frame in missed:
+            for index in range(4 * lost_words(rate)):
+                data[index] = noise.randrange(256)
+        line += data
+    action_word = (1 + before) * frame_words + frame_words // 2
+    writes = {action_word: hunt_after} if action in (HUNT_WRITE, CCLK_RESET) else {}
+    if action in LEAVES:
+        writes = {action_word + 1: hunt_after}
+    leaves = [action_word] if action in LEAVES else []
+    model = m.FramerModel(rate, lock_frames=hunt & 0xF, miss_frames=(hunt >> 4) & 0xF, otu_miss_frames=hunt >> 8,
+                          reject_frames=0, hunt_writes=writes, leaves=leaves)
+    events = model.run(m.sd_words(bytes(line), MISS_OFFSET))
+    kinds = [kind for kind, _, _ in events]
+    if kinds.count("lock") != (2 if action in LEAVES else 1) or kinds.count("lof") != 1:
+        raise SystemExit("miss plan %s: unexpected events %s" % ((number, hunt, before, action, hunt_after), events))
+    lof_word = [index for kind, index, _ in events if kind == "lof"][0]
+    lost_at = (lof_word - 1) // frame_words - burst + 1
+    if lost_at < 1:
+        raise SystemExit("miss plan %s: lock lost before the burst, %s" % ((number, hunt, before, action, hunt_after), events))
+    return lost_at, kinds.count("lof")
+
 
 def injected_errors(number, what, mask):
     """Bit errors that the receivers find when one frame carries the injection."""
@@ -137,6 +205,14 @@
         write("expect_%s.hex" % name, expected_counts(plan) + [0xFFFFFFFF],
               "lane[31:28] event[27:20] count[19:0], ends with ffffffff; plan %s" % plan)
 
+    rows = []
+    for number, hunt, before, action, hunt_after in MISS_PLANS:
+        lost_at, lof = miss_outcome(number, hunt, before, action, hunt_after)
+        rows += [number, hunt, (action << 28) | (before << 16) | hunt_after, (lof << 16) | lost_at]
+    write("expect_miss.hex", rows + [0xFFFFFFFF],
+          "per run: client, HUNT at lock, action[31:28] misses before it[23:16] HUNT after[11:0], "
+          "then LOF count[31:16] and the missed check of the last burst that ends lock[15:0]")
+
     # rate meter: gate, tolerance and the counts of each type
     top = m.TopModel(gate=550, tolerance=16)
     rows = [top.gate, top.tolerance]
