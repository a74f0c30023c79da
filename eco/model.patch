diff --git a/model/engine.py b/model/engine.py
index 3760622..c511f11 100644
--- a/model/engine.py
+++ b/model/engine.py
@@ -11,6 +11,13 @@ LINE_BINS = 1024
 HALF = 512
 
 
+def pack_pixel(uniformity, axis_angle, retardation, uniformity_min):
+    """tdata of one pixel. Below the line's UNIFORMITY_MIN only the uniformity is sent."""
+    if uniformity < uniformity_min:
+        return uniformity << 24
+    return (uniformity << 24) | (axis_angle << 12) | retardation
+
+
 def split_bin(tdata):
     parts = [(tdata >> (16 * k)) & 0xFFFF for k in range(4)]
     parts = [p - 0x10000 if p & 0x8000 else p for p in parts]
@@ -53,7 +60,7 @@ class Engine:
                 terms, uniformity = self.averaging.pixel(depth, word)
                 retardation, axis = difference.pixel(depth, terms)
                 axis_angle = recursion.pixel(depth, retardation, axis)
-                tdata = (uniformity << 24) | (axis_angle << 12) | retardation
+                tdata = pack_pixel(uniformity, axis_angle, retardation, line["uniformity_min"])
             tuser = ((line["angle"] << 1) | 1) if depth == 0 else 0
             tlast = 1 if depth == HALF - 1 else 0
             self.pixels.append((tdata, tuser, tlast))
@@ -70,7 +77,7 @@ class Engine:
             self._issue_line(line)
 
     def run(self, bins, line_records, calibration_versions):
-        """bins: list of (tuser, tdata); line_records: per line start, (ctrl, version);
+        """bins: list of (tuser, tdata); line_records: per line start, (CTRL at the start, version);
         calibration_versions: version -> {angle: (row0, row1)} as cumulative tables."""
         line_index = 0
         for tuser, tdata in bins:
@@ -84,6 +91,7 @@ class Engine:
                     "angle": angle,
                     "enabled": enabled,
                     "gain_shift": (ctrl >> 8) & 0xF,
+                    "uniformity_min": (ctrl >> 16) & 0xFF,
                     "calibration": calibration_versions[version].get(angle),
                     "restart": False,
                     "bins": [tdata],
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index bb315ab..7b981a0 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -7,13 +7,17 @@ matrices J^T J, spoils them with the inverse of the angle's calibration
 matrix, speckle and noise, and quantizes them to 16-bit bins. The expected
 pixels come from model/engine.py. The files written here are generated:
 run `python3 tests/gen_cases.py` after a model change and commit the result.
+--cases names another folder to write or check, and --check compares instead
+of writing.
 """
 
+import argparse
 import cmath
 import filecmp
 import math
 import os
 import random
+import re
 import sys
 import tempfile
 
@@ -98,14 +102,18 @@ def unpack_rows(row0, row1):
     return [[entry(row0, 0), entry(row0, 1)], [entry(row1, 0), entry(row1, 1)]]
 
 
-def line_bins(profile, calibration, rng, amplitude, coherent, noise, phase_seed):
-    """One A-line of 1,024 bins; the measured matrix is C^-1 times the sample's."""
+def line_bins(profile, calibration, rng, amplitude, coherent, noise, phase_seed, drift=None):
+    """One A-line of 1,024 bins; the measured matrix is C^-1 times the sample's. drift adds a
+    phase per depth to coherent speckle."""
     c_inverse = inverse(unpack_rows(*calibration))
     first, second = [], []
     for depth in range(512):
         reflect = amplitude * (0.3 + 0.7 * math.exp(-depth / 300.0))
         if coherent:
-            speckle = reflect * cmath.exp(1j * (phase_seed + 0.05 * depth))
+            phase = phase_seed + 0.05 * depth
+            if drift is not None:
+                phase += drift[depth]
+            speckle = reflect * cmath.exp(1j * phase)
         else:
             speckle = complex(rng.gauss(0, 1), rng.gauss(0, 1)) * reflect / math.sqrt(2)
         measured = matmul(c_inverse, profile[depth])
@@ -141,12 +149,12 @@ class Case:
         self.records.append((version, angle, rows))
         return rows
 
-    def add_line(self, angle, profile, ctrl, version=0, cut=None, coherent=True, amplitude=4000.0):
+    def add_line(self, angle, profile, ctrl, version=0, cut=None, coherent=True, amplitude=4000.0, drift=None):
         table = self.versions[version]
         if angle not in table:
             self.calibrate(angle, 0)
             table = self.versions[version]
-        bins = line_bins(profile, table[angle], self.rng, amplitude, coherent, 40.0, self.phase)
+        bins = line_bins(profile, table[angle], self.rng, amplitude, coherent, 40.0, self.phase, drift)
         if cut is not None:
             bins = bins[:cut]
         self.add_bins(angle, bins, ctrl, version)
@@ -160,25 +168,27 @@ class Case:
         for _ in range(count):
             self.bins.append((0, self.rng.getrandbits(64)))
 
-    def write(self):
+    def write(self, folder):
         model = engine.Engine()
         pixels = model.run(self.bins, self.lines, self.versions)
         outputs = sum(1 for p in pixels if p[2])
         meta = [len(self.bins), len(pixels), len(self.lines), len(self.records), 0, outputs]
 
         def dump(suffix, words, digits):
-            with open(os.path.join(CASES, f"{self.name}.{suffix}.hex"), "w") as handle:
+            with open(os.path.join(folder, f"{self.name}.{suffix}.hex"), "w") as handle:
                 handle.write(HEADER)
                 for w in words:
                     handle.write(f"{w:0{digits}x}\n")
 
         dump("meta", meta, 8)
         dump("bins", [(tuser << 64) | tdata for tuser, tdata in self.bins], 19)
-        dump("lines", [(version << 16) | ctrl for ctrl, version in self.lines], 8)
+        # CTRL.UNIFORMITY_MIN (23:16) goes above the version, in bits 31:24
+        dump("lines", [(((ctrl >> 16) & 0xFF) << 24) | (version << 16) | (ctrl & 0xFFF)
+                       for ctrl, version in self.lines], 8)
         dump("cal", [(version << 144) | (angle << 128) | (rows[1] << 64) | rows[0]
                      for version, angle, rows in self.records], 40)
         dump("pixels", [(tlast << 42) | (tuser << 32) | tdata for tdata, tuser, tlast in pixels], 11)
-        return model.counters, len(pixels)
+        return model.counters, pixels
 
 
 TISSUE = [(60, 0.0, 0.0), (150, 30.0, 0.5), (150, 120.0, 0.35), (152, 75.0, 0.2)]
@@ -290,24 +300,122 @@ def corners():
     return case
 
 
-def main():
-    global CASES
-    check = "--check" in sys.argv
-    committed = CASES
-    if check:
-        CASES = tempfile.mkdtemp()
-    os.makedirs(CASES, exist_ok=True)
-    for build in (workload, layers, config, errors, short, corners):
+# A vessel in the third layer. Blood moving along the beam turns the speckle phase from line to
+# line, most at the centre (a parabolic profile) and not at all at the walls. Where the step comes
+# near 72 degrees a window of five lines cancels and the uniformity falls to 0, so the lumen gives
+# every uniformity from 0 up to that of the still tissue around it.
+VESSEL_CENTRE = 300
+VESSEL_RADIUS = 60
+VESSEL_STEP = math.radians(100)
+
+# UNIFORMITY_MIN and cut of each line, picked from the uniformities that each line gives
+THRESHOLD_LINES = [
+    (51, None), (101, None), (8, None), (1, None), (255, None), (0, None),
+    (64, 513), (26, None), (205, 520), (0, None), (153, None), (204, None),
+]
+
+
+def vessel_drift(line):
+    drift = []
+    for depth in range(512):
+        x = (depth - VESSEL_CENTRE) / VESSEL_RADIUS
+        drift.append(line * VESSEL_STEP * (1 - x * x) if abs(x) < 1 else 0.0)
+    return drift
+
+
+def threshold():
+    """UNIFORMITY_MIN changes at every line. The line cut at bin 513 is followed at once by the next
+    line start, long before its depth 0 reaches egress, and the cut at bin 520 keeps depths 4 to 7,
+    whose retardation and axis show which threshold they met."""
+    case = Case("threshold", 7)
+    profile = round_trip_profile(TISSUE)
+    for line, (uniformity_min, cut) in enumerate(THRESHOLD_LINES):
+        case.add_line(60, profile, (uniformity_min << 16) | ENABLED, cut=cut, drift=vessel_drift(line))
+    return case
+
+
+def report_thresholds(case, pixels):
+    """Prints what each line of the threshold case masks, and fails unless UNIFORMITY_MIN takes 0, 1
+    and 255 with pixels at each and one below 1 and 255, uniformity 0 is both masked and sent, and
+    the threshold changes at every line."""
+    lengths = []
+    for tuser, _ in case.bins:
+        if tuser & 1:
+            lengths.append(0)
+        lengths[-1] += 1
+    if len(pixels) != 512 * len(lengths):
+        raise ValueError("every line of the threshold case must give an output line")
+
+    # the same stream with the field cleared, to count the pixels that the mask changes
+    unmasked = engine.Engine().run(case.bins, [(ctrl & ~0xFF0000, version) for ctrl, version in case.lines],
+                                   case.versions)
+
+    seen = set()
+    for line, ((ctrl, _), length) in enumerate(zip(case.lines, lengths)):
+        uniformity_min = (ctrl >> 16) & 0xFF
+        real = range(512 * line, 512 * line + min(length, 1024) - 512)
+        uniformities = [pixels[index][0] >> 24 for index in real]
+        masked = sum(1 for u in uniformities if u < uniformity_min)
+        changed = sum(1 for index in real if pixels[index] != unmasked[index])
+        at = uniformities.count(uniformity_min)
+        below = uniformities.count(uniformity_min - 1)
+        zeros = uniformities.count(0)
+        print(f"  line {line:2d}: UNIFORMITY_MIN {uniformity_min:3d}, {len(real):3d} pixels, {masked:3d} masked "
+              f"({changed} changed), {at:3d} at it, {below:3d} one below, {zeros:2d} at 0")
+        if at:
+            seen.add(("at", uniformity_min))
+        if below:
+            seen.add(("below", uniformity_min))
+        if zeros:
+            seen.add(("zero masked" if uniformity_min else "zero sent", None))
+
+    wanted = {("at", 0), ("at", 1), ("at", 255), ("below", 1), ("below", 255), ("zero masked", None),
+              ("zero sent", None)}
+    if not wanted <= seen:
+        raise ValueError(f"threshold case misses {sorted(wanted - seen, key=str)}")
+    thresholds = [(ctrl >> 16) & 0xFF for ctrl, _ in case.lines]
+    if any(a == b for a, b in zip(thresholds, thresholds[1:])):
+        raise ValueError("UNIFORMITY_MIN must change at every line of the threshold case")
+
+
+def write_cases(folder):
+    for build in (workload, layers, config, errors, short, corners, threshold):
         case = build()
-        counters, count = case.write()
-        print(f"{case.name}: {len(case.bins)} bins, {count} pixels, {counters}")
-    if check:
-        differ = [name for name in sorted(os.listdir(CASES))
-                  if not filecmp.cmp(os.path.join(CASES, name), os.path.join(committed, name), shallow=False)]
-        if differ:
-            print("cases differ from the model: " + " ".join(differ))
-            sys.exit(1)
-        print("cases match the model")
+        counters, pixels = case.write(folder)
+        print(f"{case.name}: {len(case.bins)} bins, {len(pixels)} pixels, {counters}")
+        if case.name == "threshold":
+            report_thresholds(case, pixels)
+
+
+CASE_FILE = re.compile(r"\w+\.(meta|bins|lines|cal|pixels|pixels_alt)\.hex$")
+
+
+def main():
+    parser = argparse.ArgumentParser(description="Writes the bench's cases from the reference model.")
+    parser.add_argument("--cases", default=CASES, help="folder of the cases (default: tests/cases)")
+    parser.add_argument("--check", action="store_true",
+                        help="write into a scratch folder and compare with the cases instead")
+    args = parser.parse_args()
+    if args.check and not os.path.isdir(args.cases):
+        parser.error(f"no folder {args.cases} to check")
+    if not args.check:
+        os.makedirs(args.cases, exist_ok=True)
+        write_cases(args.cases)
+        return
+
+    # A committed case file that no case writes any more counts as a difference too.
+    with tempfile.TemporaryDirectory() as scratch:
+        write_cases(scratch)
+        written = sorted(os.listdir(scratch))
+        committed = sorted(name for name in os.listdir(args.cases) if CASE_FILE.match(name))
+        differ = [name for name in written
+                  if not os.path.exists(os.path.join(args.cases, name))
+                  or not filecmp.cmp(os.path.join(scratch, name), os.path.join(args.cases, name), shallow=False)]
+        differ += [name for name in committed if name not in written]
+    if differ:
+        print(f"cases in {args.cases} differ from the model: " + " ".join(differ))
+        sys.exit(1)
+    print(f"cases in {args.cases} match the model")
 
 
 if __name__ == "__main__":
diff --git a/tests/model/test_mask.py b/tests/model/test_mask.py
new file mode 100644
index 0000000..3f9af87
--- /dev/null
+++ b/tests/model/test_mask.py
@@ -0,0 +1,83 @@
+"""Tests of the CTRL.UNIFORMITY_MIN mask in the line-level model."""
+
+import random
+import sys
+from pathlib import Path
+
+sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
+
+from engine import Engine, pack_pixel  # noqa: E402
+
+ENABLED = 0x301
+ANGLE = 9
+
+# identity calibration at 2^14 scale
+IDENTITY_ROWS = (16384, 16384 << 32)
+VERSIONS = [{ANGLE: IDENTITY_ROWS}]
+
+
+def test_pack_pixel_threshold_edges():
+    assert pack_pixel(7, 0xABC, 0x123, 8) == 7 << 24
+    assert pack_pixel(8, 0xABC, 0x123, 8) == 0x08ABC123
+    assert pack_pixel(0, 0xABC, 0x123, 0) == 0x00ABC123
+    assert pack_pixel(0, 0xABC, 0x123, 1) == 0
+    assert pack_pixel(254, 0xABC, 0x123, 255) == 254 << 24
+    assert pack_pixel(255, 0xABC, 0x123, 255) == 0xFFABC123
+
+
+def stream(lines, seed=1):
+    """Line starts and bins of a random sample, each line cut to its given length."""
+    rng = random.Random(seed)
+    bins = []
+    for length in lines:
+        for index in range(length):
+            word = 0
+            for part in range(4):
+                word |= (rng.randint(-3000, 3000) & 0xFFFF) << (16 * part)
+            bins.append(((ANGLE << 1) | 1 if index == 0 else 0, word))
+    return bins
+
+
+def run(bins, ctrls):
+    return Engine().run(bins, [(ctrl, 0) for ctrl in ctrls], VERSIONS)
+
+
+def test_mask_keeps_uniformity_and_clears_the_rest():
+    bins = stream([1024] * 6)
+    plain = run(bins, [ENABLED] * 6)
+    uniformities = sorted(tdata >> 24 for tdata, _, _ in plain[-512:])
+    uniformity_min = uniformities[256]
+    masked = run(bins, [ENABLED] * 5 + [(uniformity_min << 16) | ENABLED])
+    assert masked[:-512] == plain[:-512]
+    cleared = 0
+    for (tdata, tuser, tlast), (kept, kept_user, kept_last) in zip(masked[-512:], plain[-512:]):
+        assert (tuser, tlast) == (kept_user, kept_last)
+        assert tdata >> 24 == kept >> 24
+        if kept >> 24 < uniformity_min:
+            assert tdata == kept & 0xFF000000
+            cleared += tdata != kept
+        else:
+            assert tdata == kept
+    assert cleared > 100
+
+
+def test_other_ctrl_bits_leave_pixels_alone():
+    bins = stream([1024] * 2)
+    assert run(bins, [ENABLED | 0xFF00F000] * 2) == run(bins, [ENABLED] * 2)
+
+
+def test_each_line_uses_its_own_threshold():
+    bins = stream([1024, 1024, 1024])
+    plain = run(bins, [ENABLED] * 3)
+    masked = run(bins, [ENABLED, (255 << 16) | ENABLED, ENABLED])
+    assert masked[:512] == plain[:512]
+    assert masked[1024:] == plain[1024:]
+    assert all(tdata >> 24 == 255 or tdata & 0xFFFFFF == 0 for tdata, _, _ in masked[512:1024])
+
+
+def test_pads_of_a_cut_line_stay_zero():
+    bins = stream([1024, 600, 1024])
+    pixels = run(bins, [ENABLED, (1 << 16) | ENABLED, (255 << 16) | ENABLED])
+    assert len(pixels) == 3 * 512
+    assert all(tdata == 0 for tdata, _, _ in pixels[512 + 88:1024])
+    assert pixels[1023][2] == 1
