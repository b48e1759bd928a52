--- a/model/sabine_corr.py
+++ b/model/sabine_corr.py
@@ -21,6 +21,7 @@
 LANE_ERR = 0x03
 ZONE_SEL = 0x04
 ZONE_DATA = 0x05
+HOLD_THRESHOLD = 0x06
 CODE_BASE = 0x10
 CODE_WORDS = 16
 THRESHOLD_RESET = 32
@@ -56,11 +57,17 @@
     return max(COUNT_MIN, min(COUNT_MAX, value))
 
 
-def track(counts, center, lock, threshold, taps):
+def compare(counts, threshold, hold_threshold, taps):
+    """Offset of the lowest tap that holds the peak, and the peak's results at both thresholds."""
     peak = max(counts)
-    best = counts.index(peak)
-    offset = best - taps // 2
-    detected = peak >= threshold
+    offset = counts.index(peak) - taps // 2
+    return offset, peak >= threshold, peak >= hold_threshold
+
+
+def move(center, lock, result, taps):
+    offset, detected, hold_detected = result
+    if lock >= 2:
+        detected = hold_detected
     if lock == 0:
         if detected:
             return (center + 4 * (offset // 4)) % PERIOD, 1
@@ -70,6 +77,12 @@
     return center, lock - 1
 
 
+def track(counts, center, lock, threshold, taps, hold_threshold=None):
+    if hold_threshold is None:
+        hold_threshold = threshold
+    return move(center, lock, compare(counts, threshold, hold_threshold, taps), taps)
+
+
 def m_sequence(state=0x1FF):
     # x^9 + x^5 + 1, 256 ones and 255 zeros over one period
     chips = []
@@ -209,6 +222,7 @@
         self.enable = False
         self.armed_once = False
         self.threshold = THRESHOLD_RESET
+        self.hold_threshold = THRESHOLD_RESET
         self.lane_errors = 0
         self.zone_select = 0
         self.code = [0] * CHIPS
@@ -235,6 +249,8 @@
             self.release()
         elif address == THRESHOLD:
             self.threshold = data & 0xFFFF
+        elif address == HOLD_THRESHOLD:
+            self.hold_threshold = data & 0xFFFF
         elif address == LANE_ERR:
             self.lane_errors &= ~data & 0xFF
         elif address == ZONE_SEL:
@@ -258,6 +274,8 @@
             return 1 | (armed << 1) | (self.drain_zone << 9) | ((self.frames_read & 0xFFFF) << 16)
         if address == THRESHOLD:
             return self.threshold
+        if address == HOLD_THRESHOLD:
+            return self.hold_threshold
         if address == LANE_ERR:
             return self.lane_errors
         if address == ZONE_SEL:
@@ -298,7 +316,9 @@
                 for beat in range(self.taps // 4):
                     last = zone == ZONES - 1 and quadrant == QUADRANTS - 1 and beat == self.taps // 4 - 1
                     self.beats.append((beat_data(counts, beat), int(last)))
-                self.pending_releases.append((64 * quadrant + zone, counts))
+                # Both results are taken here, since the lock that picks one is read at the release.
+                result = compare(counts, self.threshold, self.hold_threshold, self.taps)
+                self.pending_releases.append((64 * quadrant + zone, result))
             self.drain_zone += 1
             if self.drain_zone == ZONES:
                 self.drain_zone = 0
@@ -309,9 +329,9 @@
     def release(self):
         if not self.enable:
             return
-        for zone, counts in self.pending_releases:
+        for zone, result in self.pending_releases:
             entry = self.entries[zone]
-            entry.center, entry.lock = track(counts, entry.center, entry.lock, self.threshold, self.taps)
+            entry.center, entry.lock = move(entry.center, entry.lock, result, self.taps)
             entry.armed = True
         self.pending_releases = []
 
@@ -342,7 +362,8 @@
     """Register set-up, lane words, expected readout and final register reads."""
     rng = random.Random(seed)
     model = Model(taps)
-    setup = [("w", THRESHOLD, 24)]
+    # Both thresholds at one value keep the case's readout that of release 1.3.
+    setup = [("w", THRESHOLD, 24), ("w", HOLD_THRESHOLD, 24)]
     for w, value in enumerate(code_words(m_sequence())):
         setup.append(("w", CODE_BASE + w, value))
     for zone in range(QUADRANTS * ZONES):
--- a/model/test_sabine_corr.py
+++ b/model/test_sabine_corr.py
@@ -1,3 +1,4 @@
+import importlib.util
 import os
 import random
 import sys
@@ -11,12 +12,14 @@
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 
 
-def started_model(taps=32, centers=None, threshold=None):
+def started_model(taps=32, centers=None, threshold=None, hold_threshold=None):
     model = corr.Model(taps)
     for w, value in enumerate(corr.code_words(corr.m_sequence())):
         model.write(corr.CODE_BASE + w, value)
     if threshold is not None:
         model.write(corr.THRESHOLD, threshold)
+    if hold_threshold is not None:
+        model.write(corr.HOLD_THRESHOLD, hold_threshold)
     for zone, center in (centers or {}).items():
         model.write(corr.ZONE_SEL, zone)
         model.write(corr.ZONE_DATA, center)
@@ -246,9 +249,9 @@
     model.write(corr.CODE_BASE + 15, 0xFFFF_FFFF)
     assert model.read(corr.CODE_BASE + 15) == 0x7FFF_FFFF
     assert model.read(corr.CODE_BASE) == 1
-    model.write(0x06, 5)
+    model.write(0x07, 5)
     model.write(0x20, 5)
-    assert model.read(0x06) == 0 and model.read(0x20) == 0 and model.read(0xFF) == 0
+    assert model.read(0x07) == 0 and model.read(0x20) == 0 and model.read(0xFF) == 0
     model.write(corr.STATUS, 0xFFFF_FFFF)
     assert model.read(corr.STATUS) == 1
 
@@ -263,6 +266,138 @@
     assert model.partitions[0].positions[0] == (0, 1)
 
 
+# HOLD THRESHOLD
+
+def zone_entry(model, zone):
+    model.write(corr.ZONE_SEL, zone)
+    value = model.read(corr.ZONE_DATA)
+    return value & 0x7FF, (value >> 11) & 3
+
+
+def push_frame(model, peaks, stamp=1000):
+    """peaks maps a global zone to its photon count, all at one timestamp on the quadrant's even lane."""
+    lanes = frame_words(lambda lane, zone: [stamp] * peaks.get(64 * (lane // 2) + zone, 0) if lane % 2 == 0 else [])
+    for lane in range(corr.LANES):
+        model.push(lane, lanes[lane])
+
+
+def frame_offset(model, frame, zone):
+    counts = records(model)[256 * frame + 4 * (zone % 64) + zone // 64]
+    return corr.compare(counts, 0, 0, 32)[0]
+
+
+def test_hold_threshold_register():
+    model = corr.Model(32)
+    assert model.read(corr.HOLD_THRESHOLD) == 32
+    model.write(corr.HOLD_THRESHOLD, 0x1_2345)
+    assert model.read(corr.HOLD_THRESHOLD) == 0x2345
+    assert model.read(corr.THRESHOLD) == 32
+    model.write(corr.THRESHOLD, 7)
+    assert model.read(corr.HOLD_THRESHOLD) == 0x2345
+    model.reset()
+    assert model.read(corr.HOLD_THRESHOLD) == 32
+
+
+def test_tracked_zone_holds_while_acquiring_zone_drops():
+    # zone 3 in lock 3 and zone 67 in lock 1, both with peaks of 20
+    model = started_model(centers={3: 1000 | (3 << 11), 67: 1000 | (1 << 11)}, threshold=24, hold_threshold=16)
+    center = 1000
+    for frame in range(4):
+        push_frame(model, {3: 20, 67: 20})
+        center = (center + frame_offset(model, frame, 3)) % corr.PERIOD
+        assert zone_entry(model, 3) == (center, 3)
+        assert zone_entry(model, 67) == ((1000 + 32 * frame) % corr.PERIOD, 0)
+
+
+def test_hold_threshold_above_threshold():
+    model = started_model(centers={3: 1000 | (2 << 11)}, threshold=16, hold_threshold=24)
+    center = 1000
+    for frame in range(4):
+        push_frame(model, {3: 20})
+        if frame % 2 == 0:
+            # detected at THRESHOLD only, so the track move is not added
+            assert zone_entry(model, 3) == (center, 1)
+        else:
+            center = (center + frame_offset(model, frame, 3)) % corr.PERIOD
+            assert zone_entry(model, 3) == (center, 2)
+
+
+def test_threshold_write_between_drain_and_release():
+    model = started_model(centers={3: 1000 | (1 << 11), 67: 1000 | (2 << 11)}, threshold=24, hold_threshold=16)
+    model.write(corr.CTRL, 0)
+    push_frame(model, {3: 20, 67: 20})
+    assert len(model.beats) == 2048
+    assert zone_entry(model, 3) == (1000, 1) and zone_entry(model, 67) == (1000, 2)
+    model.write(corr.THRESHOLD, 16)
+    model.write(corr.HOLD_THRESHOLD, 24)
+    model.write(corr.CTRL, 1)
+    assert zone_entry(model, 3) == (1000, 0)
+    assert zone_entry(model, 67) == ((1000 + frame_offset(model, 0, 67)) % corr.PERIOD, 3)
+
+
+def test_lock_write_before_release_picks_result():
+    model = started_model(centers={3: 1000 | (1 << 11), 67: 1000 | (3 << 11)}, threshold=24, hold_threshold=16)
+    model.write(corr.CTRL, 0)
+    push_frame(model, {3: 20, 67: 20})
+    model.write(corr.ZONE_SEL, 3)
+    model.write(corr.ZONE_DATA, 1000 | (3 << 11))
+    model.write(corr.ZONE_SEL, 67)
+    model.write(corr.ZONE_DATA, 1000 | (1 << 11))
+    model.write(corr.CTRL, 1)
+    assert zone_entry(model, 3) == ((1000 + frame_offset(model, 0, 3)) % corr.PERIOD, 3)
+    assert zone_entry(model, 67) == (1000, 0)
+
+
+def test_thresholds_from_32768_never_detect():
+    assert corr.compare([32767] * 32, 32768, 0xFFFF, 32) == (-16, False, False)
+    assert corr.compare([32767] * 32, 32767, 32767, 32) == (-16, True, True)
+    assert corr.track([32767] * 32, 5, 3, 0, 32, hold_threshold=32768) == (5, 2)
+    model = started_model(centers={3: 1000 | (3 << 11), 67: 1000 | (1 << 11)}, threshold=0x8000, hold_threshold=0xFFFF)
+    push_frame(model, {3: 500, 67: 500})
+    assert zone_entry(model, 3) == (1000, 2) and zone_entry(model, 67) == (1000, 0)
+
+
+def release_1_3():
+    """The frozen model, from the file that FROZEN_MODEL names."""
+    path = os.environ.get("FROZEN_MODEL")
+    if not path or not os.path.isfile(path):
+        pytest.fail("FROZEN_MODEL must name release 1.3's model/sabine_corr.py")
+    spec = importlib.util.spec_from_file_location("sabine_corr_1_3", path)
+    module = importlib.util.module_from_spec(spec)
+    spec.loader.exec_module(module)
+    assert not hasattr(module, "HOLD_THRESHOLD"), path
+    return module
+
+
+@pytest.mark.parametrize("thresholds", [(), ((corr.THRESHOLD, 20), (corr.HOLD_THRESHOLD, 20))])
+def test_equal_thresholds_act_as_release_1_3(thresholds):
+    frozen = release_1_3()
+    rng = random.Random(5)
+    commands = [(corr.CODE_BASE + w, value) for w, value in enumerate(corr.code_words(corr.m_sequence()))]
+    commands += list(thresholds)
+    for zone in range(corr.QUADRANTS * corr.ZONES):
+        commands += [(corr.ZONE_SEL, zone), (corr.ZONE_DATA, rng.randrange(corr.PERIOD) | (rng.randrange(4) << 11))]
+    commands.append((corr.CTRL, 1))
+    true_phase = [rng.randrange(corr.PERIOD) for _ in range(corr.QUADRANTS * corr.ZONES)]
+    lanes = [[] for _ in range(corr.LANES)]
+    for frame in range(3):
+        for zone in range(corr.ZONES):
+            for lane in range(corr.LANES):
+                photons = rng.choice([0, 1, 2, 5, 8, 12, 16, 20, 24, 30, 40])
+                lanes[lane] += corr.zone_words(rng, zone, photons, true_phase[64 * (lane // 2) + zone])
+
+    models = [frozen.Model(32), corr.Model(32)]
+    for model in models:
+        for address, data in commands:
+            model.write(address, data)
+        for lane in range(corr.LANES):
+            model.push(lane, lanes[lane])
+    assert len(models[1].beats) == 3 * 2048
+    assert models[0].beats == models[1].beats
+    assert [(e.center, e.lock, e.armed) for e in models[0].entries] == [(e.center, e.lock, e.armed) for e in models[1].entries]
+    assert [models[0].read(a) for a in range(6)] == [models[1].read(a) for a in range(6)]
+
+
 # COMMITTED VECTOR CASE
 
 def test_vector_case_is_current():
