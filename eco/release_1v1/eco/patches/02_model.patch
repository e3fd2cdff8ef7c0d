--- a/model/blc_model.py
+++ b/model/blc_model.py
@@ -39,7 +39,11 @@
 SETTINGS_OVERRUN = 1 << 6
 CORE_RESET       = 1 << 7
 REALIGNED        = 1 << 8
-STICKY_BITS      = INGRESS_OVERFLOW | WINDOW_ABANDONED | SETTINGS_OVERRUN | REALIGNED
+TABLE_CLIPPED    = 1 << 9
+STICKY_BITS      = INGRESS_OVERFLOW | WINDOW_ABANDONED | SETTINGS_OVERRUN | REALIGNED \
+                   | TABLE_CLIPPED
+
+FULL_SCALE       = (32767, -32768)
 
 # ============================================================================
 # Latency bounds in core cycles, (shortest, longest)
@@ -56,6 +60,7 @@
 RESTART_WRAP      = (4, 16)
 RESTART_READY     = (8, 40)
 MUTE_DELAY        = (2, 8)
+CLIP_DELAY        = (1, 3)
 CYCLES_PER_BIN    = 2
 
 # ============================================================================
@@ -170,6 +175,11 @@
     return table
 
 
+def full_scale_entries(table: list[tuple[int, int]]) -> list[int]:
+    """Bins of a table whose I or Q entry is +32767 or -32768, saturated or exact."""
+    return [b for b, (i, q) in enumerate(table) if i in FULL_SCALE or q in FULL_SCALE]
+
+
 def window_table(turns, settings: Settings, gains: list[int],
                  live: list[tuple[int, int]] | None, live_count: int) -> list[tuple[int, int]]:
     y = forward_pass(average(turns), settings, gains)
@@ -265,6 +275,15 @@
     gives a pass the gains that were applied before it was scheduled).
     STATUS bit 8 is predicted only after software has cleared it while a
     table was valid, since the egress may realign while no table is valid.
+
+    STATUS bit 9 is set by every table entry at full scale that a backward
+    pass writes, at a time bounded from the pass's start, the entry's place
+    in the descending write order, the pass pipeline and CLIP_DELAY. A
+    STATUS_CLEAR write clears it at some time within the turn that carries
+    it, and a write of a full-scale entry in the cycle of a clear or after
+    it leaves the bit set. Where these bounds leave the bit open at a read,
+    it is left out of read_mask().
+
     read_mask() gives the bits that the model predicts.
     """
 
@@ -309,6 +328,8 @@
         # Status
         self.sticky = 0
         self.realigned_known = False
+        self.clip_events: list[tuple[int, int]] = []
+        self.clip_clears: list[tuple[int, int]] = []
         self.status_timeline: list[tuple[int, int, int, int]] = []
         self.turn_start = 0
         self.turn_length = 0
@@ -372,11 +393,17 @@
             return {STATUS: status, LIVE_COUNT: live_count, TABLE_COUNT: table_count}[address]
         return 0
 
-    def read_mask(self, address: int) -> int:
-        """Bits of a read that the model predicts."""
-        if (address & 0x3FF) == STATUS and not self.realigned_known:
-            return 0xFFFF & ~REALIGNED
-        return 0xFFFF
+    def read_mask(self, address: int, at_bin: int | None = None) -> int:
+        """Bits of a read that the model predicts, at bin at_bin of the last
+        turn fed as for read()."""
+        mask = 0xFFFF
+        if (address & 0x3FF) != STATUS:
+            return mask
+        if not self.realigned_known:
+            mask &= ~REALIGNED
+        if self._clipped_at(self._read_time(at_bin)) is None:
+            mask &= ~TABLE_CLIPPED
+        return mask
 
     # ------------------------------------------------------------------------
     # Bin side
@@ -437,7 +464,9 @@
     def _apply_writes(self, time: int):
         for address, data in self.pending_writes:
             if address == STATUS_CLEAR:
-                self.sticky &= ~(data & STICKY_BITS)
+                self.sticky &= ~(data & STICKY_BITS & ~TABLE_CLIPPED)
+                if data & TABLE_CLIPPED:
+                    self.clip_clears.append((self.turn_start * CYCLES_PER_BIN, time))
                 if data & REALIGNED and self.table_valid:
                     self.realigned_known = True
             elif GAIN_BASE <= address < GAIN_BASE + BINS_MAX:
@@ -563,6 +592,7 @@
                 job.backward_finish = delayed(job.backward_finish, BACKWARD_PIPELINE)
                 live = self.live_table if self.table_valid else None
                 job.table = backward_pass(job.y, job.settings, live, self.live_count)
+                self._clip_events(job)
 
     def _finished_job(self) -> _Job | None:
         for job in self.jobs:
@@ -696,12 +726,51 @@
                 keep = index
         del timeline[:keep]
 
-    def _status_at(self, at_bin: int | None):
+    def _read_time(self, at_bin: int | None) -> int:
         if at_bin is None:
             at_bin = self.turn_length // 2
-        time = (self.turn_start + at_bin) * CYCLES_PER_BIN
+        return (self.turn_start + at_bin) * CYCLES_PER_BIN
+
+    def _status_at(self, at_bin: int | None):
+        time = self._read_time(at_bin)
         result = self.status_timeline[0][1:]
         for entry in self.status_timeline:
             if entry[0] <= time:
                 result = entry[1:]
-        return result
+        status, live_count, table_count = result
+        if self._clipped_at(time):
+            status |= TABLE_CLIPPED
+        return status, live_count, table_count
+
+    # ------------------------------------------------------------------------
+    # Table clipped
+    # ------------------------------------------------------------------------
+
+    def _clip_events(self, job: _Job):
+        # The backward pass writes bin N - 1 first, one entry per slot.
+        for b in full_scale_entries(job.table):
+            order = job.count - 1 - b
+            early = job.backward_start[0] + CYCLES_PER_BIN * order + BACKWARD_PIPELINE[0] \
+                + CLIP_DELAY[0]
+            late = job.backward_start[1] + CYCLES_PER_BIN * (order + 1) + BACKWARD_PIPELINE[1] \
+                + CLIP_DELAY[1]
+            self.clip_events.append((early, late))
+
+    def _clipped_at(self, time: int) -> bool | None:
+        """TABLE_CLIPPED at a core time: True or False where the bounds decide
+        it, None where they don't. A clear removes only the entries written
+        before its own cycle."""
+        surely = False
+        maybe = False
+        for early, late in self.clip_events:
+            if early > time:
+                continue
+            if any(first > late and last <= time for first, last in self.clip_clears):
+                continue
+            maybe = True
+            if late <= time and not any(last > early and first <= time
+                                        for first, last in self.clip_clears):
+                surely = True
+        if surely:
+            return True
+        return None if maybe else False
--- a/model/test_blc_model.py
+++ b/model/test_blc_model.py
@@ -5,10 +5,11 @@
 import random
 import unittest
 
-from model.blc_model import (CONTROL, GAIN_BASE, LIVE_COUNT, LOOP_ENABLE, MODE, MODE_B, MUTED,
-                             REALIGNED, STATUS, STATUS_CLEAR, SWITCH_BUSY, TABLE_COUNT,
-                             TABLE_VALID, WINDOW, WINDOW_ABANDONED, BlcModel, Settings, average,
-                             backward_pass, forward_pass, saturate, window_table)
+from model.blc_model import (CONTROL, GAIN_BASE, LIVE_COUNT, LOOP_ENABLE, LOWPASS, MODE, MODE_B,
+                             MUTED, NORMALIZE, REALIGNED, STATUS, STATUS_CLEAR, SWITCH_BUSY,
+                             TABLE_CLIPPED, TABLE_COUNT, TABLE_VALID, WINDOW, WINDOW_ABANDONED,
+                             BlcModel, Settings, average, backward_pass, forward_pass,
+                             full_scale_entries, saturate, window_table)
 
 UNITY = 0x4000
 HALF  = 0x8000
@@ -167,3 +168,137 @@
         self.assertEqual(model.read(0x008), UNITY)
         self.assertEqual(model.read(WINDOW), 16)
         self.assertEqual(model.read(GAIN_BASE), 0)
+
+
+# ============================================================================
+# Table clipped, STATUS bit 9
+# ============================================================================
+
+
+def full_scale_turn(count, generator):
+    return [(generator.randint(-30000, 30000), generator.randint(-30000, 30000))
+            for _ in range(count)]
+
+
+def clipping_model(count):
+    model = BlcModel()
+    model.write(WINDOW, 2)
+    model.write(NORMALIZE, 0)
+    model.write(LOWPASS, 0xFFFF)
+    for b in range(count):
+        model.write(GAIN_BASE + b, 0x7FFF)
+    model.write(CONTROL, LOOP_ENABLE)
+    return model
+
+
+def clipped(model):
+    """STATUS bit 9 as the model predicts it, None where it leaves the bit open."""
+    if not model.read_mask(STATUS) & TABLE_CLIPPED:
+        return None
+    return bool(model.read(STATUS) & TABLE_CLIPPED)
+
+
+class TableClipped(unittest.TestCase):
+
+    def test_exact_sum_at_full_scale(self):
+        settings = Settings(lowpass=0xFFFF)
+        table = backward_pass([(400, -400)], settings, [(32667, -32668)], 1)
+        self.assertEqual(table, [(32767, -32768)])
+        self.assertEqual(full_scale_entries(table), [0])
+        table = backward_pass([(400, -400)], settings, [(32666, -32667)], 1)
+        self.assertEqual(table, [(32766, -32767)])
+        self.assertEqual(full_scale_entries(table), [])
+
+    def test_saturated_and_single_components(self):
+        settings = Settings(lowpass=0xFFFF)
+        table = backward_pass([(4 * 131071, -4 * 131072)], settings, [(0x7FF0, -0x7FF0)], 1)
+        self.assertEqual(full_scale_entries(table), [0])
+        table = [(0, 0), (32767, 5), (-3, -32768), (-32767, 32766), (-32768, 0), (1, 32767)]
+        self.assertEqual(full_scale_entries(table), [1, 2, 4, 5])
+
+    def test_profile_inside_full_scale_stays_clear(self):
+        generator = random.Random(12)
+        model = loaded_model(64, 2)
+        for _ in range(40):
+            model.turn(random_turn(64, generator))
+            self.assertIs(clipped(model), False)
+        self.assertGreater(model.read(TABLE_COUNT), 15)
+        self.assertEqual(full_scale_entries(model.live_table), [])
+
+    def test_clipping_profile_sets_bit(self):
+        generator = random.Random(11)
+        model = clipping_model(64)
+        for _ in range(3):
+            model.turn(full_scale_turn(64, generator))
+            self.assertIs(clipped(model), False)
+        for _ in range(2):
+            model.turn(full_scale_turn(64, generator))
+        self.assertIs(clipped(model), True)
+        self.assertNotEqual(full_scale_entries(model.live_table), [])
+        for _ in range(6):
+            model.turn(full_scale_turn(64, generator))
+            self.assertIs(clipped(model), True)
+
+    def test_clears_during_and_after_clipping_passes(self):
+        generator = random.Random(13)
+        model = clipping_model(64)
+        for _ in range(6):
+            model.turn(full_scale_turn(64, generator))
+
+        # Each clear meets a pass that goes on writing full-scale entries
+        for _ in range(3):
+            model.write(STATUS_CLEAR, TABLE_CLIPPED)
+            model.turn(full_scale_turn(64, generator))
+            self.assertIsNone(clipped(model))
+            model.turn(full_scale_turn(64, generator))
+            model.turn(full_scale_turn(64, generator))
+            self.assertIs(clipped(model), True)
+
+        # Clears of the other sticky bits leave it
+        model.write(STATUS_CLEAR, 0x0170)
+        model.turn(full_scale_turn(64, generator))
+        model.turn(full_scale_turn(64, generator))
+        self.assertIs(clipped(model), True)
+
+        # With the loop off it stays until its own clear
+        model.write(CONTROL, 0)
+        for _ in range(6):
+            model.turn(full_scale_turn(64, generator))
+        self.assertEqual(model.jobs, [])
+        self.assertIs(clipped(model), True)
+        model.write(STATUS_CLEAR, TABLE_CLIPPED)
+        model.turn(full_scale_turn(64, generator))
+        self.assertIsNone(clipped(model))
+        for _ in range(4):
+            model.turn(full_scale_turn(64, generator))
+            self.assertIs(clipped(model), False)
+
+    def test_event_in_the_cycle_of_a_clear_wins(self):
+        model = BlcModel()
+        model.clip_events = [(100, 100)]
+        model.clip_clears = [(100, 100)]
+        self.assertIs(model._clipped_at(200), True)
+        model.clip_clears = [(101, 101)]
+        self.assertIs(model._clipped_at(200), False)
+        self.assertIs(model._clipped_at(100), True)
+        model.clip_clears = [(90, 130)]
+        self.assertIsNone(model._clipped_at(200))
+        model.clip_events = [(100, 120), (140, 150)]
+        self.assertIs(model._clipped_at(200), True)
+        self.assertIsNone(model._clipped_at(145))
+
+    def test_mode_switch_keeps_bit(self):
+        generator = random.Random(14)
+        model = clipping_model(64)
+        for _ in range(6):
+            model.turn(full_scale_turn(64, generator))
+        model.write(CONTROL, MODE_B)
+        for _ in range(10):
+            model.turn(full_scale_turn(64, generator))
+            self.assertIs(clipped(model), True)
+        self.assertEqual(model.read(STATUS) & (MODE | SWITCH_BUSY), MODE)
+
+    def test_new_model_starts_clear(self):
+        model = BlcModel()
+        self.assertIs(clipped(model), False)
+        self.assertEqual(model.read(STATUS) & TABLE_CLIPPED, 0)
