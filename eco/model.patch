diff --git a/model/ccs_model.py b/model/ccs_model.py
index 733b297..39fb450 100644
--- a/model/ccs_model.py
+++ b/model/ccs_model.py
@@ -8,6 +8,9 @@ Arithmetic, with weights[k][c] and frame[c] as signed integers::
     word = ccs.encode(exponent, mantissas)
     sample = ccs.reconstruct(word, weights, rshift, channel)
 
+Both rounding points follow ``ROUNDING``, which is ``HALF_EVEN`` (revision B). Pass
+``rule=ccs.HALF_UP`` to quantize, compress, reconstruct or CcsModel for release 1.1.
+
 Cycle level::
 
     model = ccs.CcsModel()
@@ -52,6 +55,10 @@ STATE_NAMES = {STOPPED: "STOPPED", LOAD: "LOAD", RUN: "RUN", DRAIN: "DRAIN"}
 SAMPLE_MIN = -8192
 SAMPLE_MAX = 8191
 
+HALF_UP = "half up"  # release 1.1
+HALF_EVEN = "half to even"  # revision B
+ROUNDING = HALF_EVEN
+
 
 def signed(value, bits):
     value &= (1 << bits) - 1
@@ -64,6 +71,21 @@ def saturate(value, low, high):
 
 # ARITHMETIC
 
+def round_shift(value, shift, rule=None):
+    """value / 2^shift rounded to an integer, for shift >= 1."""
+    assert shift >= 1
+    quotient = value >> shift
+    remainder = value - (quotient << shift)
+    half = 1 << (shift - 1)
+    if (rule or ROUNDING) == HALF_UP:
+        return quotient + (remainder >= half)
+    return quotient + (remainder > half or (remainder == half and quotient & 1))
+
+
+def is_tie(value, shift):
+    return shift >= 1 and value & ((1 << shift) - 1) == 1 << (shift - 1)
+
+
 def project(weights, frame):
     coeffs = []
     for row in weights:
@@ -80,9 +102,9 @@ def exponent(coeffs):
     return 15
 
 
-def quantize(coeffs):
+def quantize(coeffs, rule=None):
     e = exponent(coeffs)
-    mantissas = [saturate((coeff + (1 << e)) >> (e + 1), -64, 63) for coeff in coeffs]
+    mantissas = [saturate(round_shift(coeff, e + 1, rule), -64, 63) for coeff in coeffs]
     return e, mantissas
 
 
@@ -97,18 +119,29 @@ def decode(word):
     return word >> 28 & 0xF, [signed(word >> (7 * k), 7) for k in range(COMPONENTS)]
 
 
-def compress(weights, frame):
-    return encode(*quantize(project(weights, frame)))
+def compress(weights, frame, rule=None):
+    return encode(*quantize(project(weights, frame), rule))
 
 
-def reconstruct(word, weights, rshift, channel):
-    e, mantissas = decode(word)
+def dot_product(word, weights, channel):
+    _, mantissas = decode(word)
     dot = sum(mantissa * weights[k][channel] for k, mantissa in enumerate(mantissas))
     assert -(1 << 16) <= dot < (1 << 16)
+    return dot
+
+
+def rescale_shift(word, rshift):
+    """s = R - (e + 1), the right shift of the rescale (a left shift when s <= 0)."""
+    return rshift - (decode(word)[0] + 1)
+
 
-    scaled = dot << (e + 1)
-    if rshift > 0:
-        scaled = (scaled + (1 << (rshift - 1))) >> rshift
+def reconstruct(word, weights, rshift, channel, rule=None):
+    dot = dot_product(word, weights, channel)
+    shift = rescale_shift(word, rshift)
+    if shift >= 1:
+        scaled = round_shift(dot, shift, rule)
+    else:
+        scaled = dot << -shift
     return saturate(scaled, SAMPLE_MIN, SAMPLE_MAX)
 
 
@@ -228,8 +261,9 @@ class Outputs:
 
 
 class CcsModel:
-    def __init__(self, lanes=LANES, load_cycles=6):
+    def __init__(self, lanes=LANES, load_cycles=6, rule=None):
         self.lanes = lanes
+        self.rule = rule
         self.fsm = ControlFsm(load_cycles)
         self.weights = [[0] * CHANNELS for _ in range(COMPONENTS)]
         self.rshift = 0
@@ -296,12 +330,12 @@ class CcsModel:
             due = n + RESULT_DELAY - READ_DELAY
             lane_results = self.results.setdefault(due, {})
             assert lane not in lane_results, f"lane {lane} returns twice at edge {due}"
-            lane_results[lane] = reconstruct(word, self.weights, self.rshift, channel)
+            lane_results[lane] = reconstruct(word, self.weights, self.rshift, channel, self.rule)
 
         # CAPTURE
         cap_accepted = bool(cap_valid and cap_ready)
         if cap_accepted:
-            word = compress(self.weights, unpack_frame(cap_data))
+            word = compress(self.weights, unpack_frame(cap_data), self.rule)
             self.writes.setdefault(n + WRITE_DELAY, []).append((self.write_index, word))
             self.write_index = (self.write_index + 1) % DEPTH
             self.capture_free = n + CAPTURE_BUSY
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 763b4ab..6166fb7 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -11,13 +11,15 @@ File         Lines          Value
 ============ ============== =========================================================
 weights.hex  16 per matrix  staging words WEIGHT0..WEIGHT15, matrix m from line 16m
 rshift.hex   1 per matrix   R, 2 digits
-frames.hex   64             cap_data, 48 digits
-words.hex    64 per matrix  stored word of frame n under matrix m at line 64m+n
-samples.hex  1,024 per      14-bit sample of channel c at line (64m+n)*16+c, 4 digits
-             matrix
+frames.hex   FRAME_COUNT    cap_data, 48 digits, captured under every matrix
+words.hex    FRAME_COUNT    stored word of frame n under matrix m at line
+             per matrix     FRAME_COUNT*m+n
+samples.hex  16 per word    14-bit sample of channel c at line (FRAME_COUNT*m+n)*16+c,
+                            4 digits
 ============ ============== =========================================================
 
-The run fails if the frames no longer reach every coverage bin listed in ``coverage``.
+The run fails if a directed frame is not the rounding case it was built for, or if the frames
+no longer reach every coverage bin listed in ``coverage``.
 """
 
 import os
@@ -28,7 +30,13 @@ import ccs_model as ccs
 
 HEADER = "// generated by model/gen_cases.py"
 SEED = 7
-FRAME_COUNT = 64
+RELEASE_FRAMES = 64
+MATRIX_COUNT = 10
+FRAME_COUNT = 256
+
+# Reachable coefficient range of the directed matrix, x0 - 128 x1 with 12-bit samples
+PAIR_LOW = -2048 - 128 * 2047
+PAIR_HIGH = 2047 + 128 * 2048
 
 
 # MATRICES
@@ -40,7 +48,7 @@ def walsh_rows(count):
     return [[127 * sign for sign in row] for row in sequency[:count]]
 
 
-def matrices(rng):
+def release_matrices(rng):
     walsh = walsh_rows(ccs.COMPONENTS)
     extreme = [[-128] * ccs.CHANNELS for _ in range(ccs.COMPONENTS)]
     uniform = [[rng.randint(-128, 127) for _ in range(ccs.CHANNELS)]
@@ -56,9 +64,50 @@ def matrices(rng):
     return [(walsh, 18), (extreme, 20), (uniform, 16), (small, 0)]
 
 
+# Reconstruction columns of the directed matrix, channels 8..15
+COLUMNS = [
+    (1, 0, 0, 0),
+    (-128, 1, 0, 0),
+    (-128, -128, 1, 0),
+    (-128, -128, -128, -128),
+    (127, 127, 127, 1),
+    (3, -5, 7, -9),
+    (127, -128, 64, -1),
+    (-1, -1, -1, -1),
+]
+
+
+def directed_weights():
+    """Channels 0..7 project, a[k] = x[2k] - 128 x[2k+1], and channels 8..15 only reconstruct.
+
+    Directed frames hold channels 8..15 at 0, so a frame sets every coefficient exactly and the
+    columns of channels 8..15 can be chosen for the dot products alone.
+    """
+    weights = [[0] * ccs.CHANNELS for _ in range(ccs.COMPONENTS)]
+    for k in range(ccs.COMPONENTS):
+        weights[k][2 * k] = 1
+        weights[k][2 * k + 1] = -128
+        for c, column in enumerate(COLUMNS, 8):
+            weights[k][c] = column[k]
+    return weights
+
+
+def matrices(rng):
+    release = release_matrices(rng)
+    extreme = release[1][0]
+    directed = directed_weights()
+    # s = R - (e + 1): the directed matrix gives s 1 and below at R = 2, ties at s 1..13 at R = 14,
+    # s 14..16 at R = 17 and s 18..30 at R = 31. The all -128 matrix gives d = 32,768 at s = 16
+    # (e = 4) and s 17..20 at R = 21, and every s from -1 to -16 at R = 0.
+    result = release + [(directed, 2), (directed, 14), (directed, 17), (directed, 31),
+                        (extreme, 21), (extreme, 0)]
+    assert len(result) == MATRIX_COUNT
+    return result
+
+
 # FRAMES
 
-def frames(rng):
+def release_frames(rng):
     result = [
         [2047] * 16,
         [-2048] * 16,
@@ -97,6 +146,193 @@ def frames(rng):
 
     while len(result) < 32:
         result.append([rng.choice((2047, -2048)) for _ in range(16)])
+    while len(result) < RELEASE_FRAMES:
+        bits = rng.randint(0, 11)
+        result.append([rng.randint(-(1 << bits), (1 << bits) - 1) for _ in range(16)])
+    return result
+
+
+def pair_frame(coeffs):
+    """Frame that gives exactly these coefficients under the directed matrix."""
+    frame = [0] * ccs.CHANNELS
+    for k, coeff in enumerate(coeffs):
+        assert PAIR_LOW <= coeff <= PAIR_HIGH, coeff
+        high = ccs.saturate(-(coeff // 128), -2048, 2047)
+        frame[2 * k] = coeff + 128 * high
+        frame[2 * k + 1] = high
+    assert ccs.project(directed_weights(), frame) == list(coeffs)
+    return frame
+
+
+def sum_frame(total):
+    """Frame whose samples add up to total, which sets every coefficient under all -128 weights."""
+    base, extra = divmod(total, 16)
+    return [base + (c < extra) for c in range(ccs.CHANNELS)]
+
+
+def mantissa_range(e):
+    return (max(-64, -(-PAIR_LOW >> (e + 1))), min(63, PAIR_HIGH >> (e + 1)))
+
+
+def sets_exponent(mantissa):
+    """A mantissa held exactly at e whose coefficient does not fit at e - 1."""
+    return mantissa >= 32 or mantissa <= -33
+
+
+def dominant(e):
+    return 32 if mantissa_range(e)[0] > -33 else -64
+
+
+def split(total, count, low, high):
+    """count mantissas in low..high adding up to total, the largest first."""
+    values = []
+    for _ in range(count):
+        value = ccs.saturate(total, low, high)
+        values.append(value)
+        total -= value
+    return values if total == 0 else None
+
+
+def solve_dot(target, e):
+    """Mantissas at exponent e and a channel of the directed matrix whose dot product is target.
+
+    Each column has at most one weight of 1 (the pivot) and one common value for its other
+    weights, so the pivot takes the residue and the others share the rest.
+    """
+    low, high = mantissa_range(e)
+    # Only the first five columns have that form
+    for c, column in enumerate(COLUMNS[:5], 8):
+        pivots = [k for k, weight in enumerate(column) if weight == 1]
+        group = [k for k, weight in enumerate(column) if weight not in (0, 1)]
+        common = column[group[0]] if group else None
+        mantissas = [0] * ccs.COMPONENTS
+        if pivots and not group:
+            mantissas[pivots[0]] = target
+        else:
+            rest = target
+            if pivots:
+                residue = [m for m in range(low, high + 1) if (target - m) % abs(common) == 0]
+                if not residue:
+                    continue
+                mantissas[pivots[0]] = min(residue, key=abs)
+                rest = target - mantissas[pivots[0]]
+            shares = split(rest // common, len(group), low, high) if rest % common == 0 else None
+            if shares is None:
+                continue
+            for k, share in zip(group, shares):
+                mantissas[k] = share
+        if not all(low <= m <= high for m in mantissas):
+            continue
+        if e > 0 and not any(sets_exponent(m) for m in mantissas):
+            free = [k for k, weight in enumerate(column) if weight == 0]
+            if not free:
+                continue
+            mantissas[free[-1]] = dominant(e)
+        return mantissas, c
+    raise SystemExit(f"no directed frame gives d = {target} at e = {e}")
+
+
+class Case:
+    """A directed frame with the rounding events it was built for."""
+
+    def __init__(self, name, frame, quantizer=(), rescale=()):
+        self.name = name
+        self.frame = frame
+        self.quantizer = list(quantizer)  # (matrix, component, e, q)
+        self.rescale = list(rescale)  # (matrix, channel, s, d)
+
+
+def directed_cases(cases):
+    directed = [m for m, (weights, _) in enumerate(cases) if weights == directed_weights()]
+    by_rshift = {cases[m][1]: m for m in directed}
+    extreme = [m for m, (weights, _) in enumerate(cases) if weights[0] == [-128] * 16]
+    result = []
+
+    # QUANTIZER TIES, q even and odd, both signs
+    # Small q under the directed matrix, where a fourth coefficient sets e.
+    for e in range(13):
+        for q in (0, 1, -1, -2):
+            coeffs = [(2 * q + 1) << e, 0, 0, dominant(e) << (e + 1) if e else 0]
+            result.append(Case(f"quantizer tie e {e} q {q}", pair_frame(coeffs),
+                               quantizer=[(directed[0], 0, e, q)]))
+
+    # Under all -128 weights every coefficient is -128 times the sum of the samples, so a tie
+    # at e needs e >= 7 and sets e itself (|q| >= 32).
+    for e in range(7, 16):
+        for q in (32, 33, -33, -34):
+            total = -(2 * q + 1) << (e - 7)
+            result.append(Case(f"quantizer tie e {e} q {q}", sum_frame(total),
+                               quantizer=[(extreme[0], k, e, q) for k in range(4)]))
+
+    # Limits: 63.5, 62.5 and -63.5 at e = 0 and e = 15
+    result.append(Case("quantizer 63.5 62.5 -63.5 at e 0", pair_frame([127, 125, -127, 0]),
+                       quantizer=[(directed[0], 0, 0, 63), (directed[0], 1, 0, 62),
+                                  (directed[0], 2, 0, -64)]))
+    for q in (63, 62, -64):
+        result.append(Case(f"quantizer tie e 15 q {q}", sum_frame(-(2 * q + 1) << 8),
+                           quantizer=[(extreme[0], 0, 15, q)]))
+
+    # Four coefficients of 125 and of -125 at e = 0
+    for coeff in (125, -125):
+        result.append(Case(f"quantizer four of {coeff}", pair_frame([coeff] * 4),
+                           quantizer=[(directed[0], k, 0, coeff >> 1) for k in range(4)]))
+
+    # RESCALE TIES
+    # s 1..13 at R = 14 (e = 13 - s), s 14..16 at R = 17 (e = 16 - s)
+    targets = []
+    for s in range(1, 15):
+        for q in (0, 1, -1, -2):
+            targets.append((s, (2 * q + 1) << (s - 1)))
+    targets += [(15, 16384), (15, -16384), (16, 32768)]
+    for s, target in targets:
+        rshift = 14 if s <= 13 else 17
+        e = rshift - 1 - s
+        mantissas, channel = solve_dot(target, e)
+        coeffs = [m << (e + 1) for m in mantissas]
+        result.append(Case(f"rescale tie s {s} d {target}", pair_frame(coeffs),
+                           rescale=[(by_rshift[rshift], channel, s, target)]))
+
+    # s = 1 at e = 0 and R = 2: the worked cases and the ties next to the saturation limits
+    for target in (5, -3, 3, 16381, -16383, 16383):
+        mantissas, channel = solve_dot(target, 0)
+        result.append(Case(f"rescale tie s 1 d {target}", pair_frame([m << 1 for m in mantissas]),
+                           rescale=[(by_rshift[2], channel, 1, target)]))
+
+    # d = 32,768 at s = 16: all weights -128 and every sample 1, at e = 4
+    result.append(Case("rescale tie s 16 d 32768 at e 4", [1] * 16,
+                       rescale=[(m, c, 16, 32768) for m in extreme if cases[m][1] == 21
+                                for c in range(16)]))
+
+    # Every e from 0 to 14 under all -128 weights (a mantissa of -64), for s 17..20 at R = 21 and
+    # s -1..-15 at R = 0
+    for e in range(15):
+        result.append(Case(f"exponent {e} under all -128 weights", sum_frame(1 << e)))
+    return result
+
+
+def check_case(case, cases):
+    for m, k, e, q in case.quantizer:
+        coeffs = ccs.project(cases[m][0], case.frame)
+        coeff = coeffs[k]
+        found = ccs.exponent(coeffs)
+        if found != e or not ccs.is_tie(coeff, e + 1) or coeff >> (e + 1) != q:
+            raise SystemExit(f"{case.name}: coefficient {k} under matrix {m} is {coeff} at e = "
+                             f"{found}, not a tie with q = {q} at e = {e}")
+    for m, c, s, d in case.rescale:
+        weights, rshift = cases[m]
+        word = ccs.compress(weights, case.frame)
+        dot = ccs.dot_product(word, weights, c)
+        shift = ccs.rescale_shift(word, rshift)
+        if shift != s or dot != d or not ccs.is_tie(dot, s):
+            raise SystemExit(f"{case.name}: channel {c} under matrix {m} has d = {dot} at "
+                             f"s = {shift}, not a tie with d = {d} at s = {s}")
+
+
+def frames(rng, cases):
+    result = release_frames(rng)
+    for case in directed_cases(cases):
+        check_case(case, cases)
+        result.append(case.frame)
     while len(result) < FRAME_COUNT:
         bits = rng.randint(0, 11)
         result.append([rng.randint(-(1 << bits), (1 << bits) - 1) for _ in range(16)])
@@ -105,39 +341,68 @@ def frames(rng):
 
 # COVERAGE
 
+def parity(q):
+    return "odd" if q & 1 else "even"
+
+
+def sign(value):
+    return "positive" if value > 0 else "negative"
+
+
+def expected_bins():
+    bins = [f"exponent {e}" for e in range(16)]
+    bins += ["no exponent fits", "mantissa rounds to 64", "mantissa -64", "coefficient 4,194,304",
+             "sample saturates high", "sample saturates low", "rescale R = 0"]
+    bins += [f"quantizer tie e {e} q {p} {v}" for e in range(16)
+             for p in ("even", "odd") for v in ("positive", "negative")]
+    bins += ["quantizer 63.5", "quantizer 62.5", "quantizer -63.5"]
+    bins += [f"rescale tie s {s} q {p} {v}" for s in range(1, 15)
+             for p in ("even", "odd") for v in ("positive", "negative")]
+    bins += ["rescale tie s 15 d 16384", "rescale tie s 15 d -16384", "rescale tie s 16 d 32768",
+             "rescale tie s 1 d 16381", "rescale tie s 1 d -16383", "rescale tie s 1 d 16383"]
+    bins += [f"rescale s {s}" for s in range(-16, 31)]
+    return bins
+
+
 def coverage(cases, frame_list):
-    bins = {f"exponent {e}": 0 for e in range(16)}
-    bins.update({name: 0 for name in (
-        "no exponent fits", "mantissa rounds to 64", "mantissa -64",
-        "coefficient 4,194,304", "sample saturates high", "sample saturates low",
-        "rescale tie positive", "rescale tie negative", "rescale R = 0",
-        "mantissa tie positive", "mantissa tie negative")})
+    bins = {name: 0 for name in expected_bins()}
+
+    def hit(name):
+        if name not in bins:
+            raise SystemExit(f"rounding case outside the reachable list: {name}")
+        bins[name] += 1
 
     for weights, rshift in cases:
         for frame in frame_list:
             coeffs = ccs.project(weights, frame)
             e, mantissas = ccs.quantize(coeffs)
-            bins[f"exponent {e}"] += 1
+            hit(f"exponent {e}")
             bins["no exponent fits"] += any(coeff >> 16 > 63 for coeff in coeffs)
             bins["coefficient 4,194,304"] += 4194304 in coeffs
             bins["mantissa -64"] += -64 in mantissas
             for coeff in coeffs:
-                bins["mantissa rounds to 64"] += (coeff + (1 << e)) >> (e + 1) == 64
-                if coeff % (1 << (e + 1)) == 1 << e:
-                    bins["mantissa tie positive" if coeff > 0 else "mantissa tie negative"] += 1
-
+                bins["mantissa rounds to 64"] += ccs.round_shift(coeff, e + 1) == 64
+                if ccs.is_tie(coeff, e + 1):
+                    q = coeff >> (e + 1)
+                    hit(f"quantizer tie e {e} q {parity(q)} {sign(coeff)}")
+                    if q in (63, 62, -64):
+                        hit(f"quantizer {q + 0.5}")
+
+            word = ccs.encode(e, mantissas)
+            s = ccs.rescale_shift(word, rshift)
+            hit(f"rescale s {s}")
+            bins["rescale R = 0"] += rshift == 0
             for channel in range(ccs.CHANNELS):
-                dot = sum(m * weights[k][channel] for k, m in enumerate(mantissas))
-                scaled = dot << (e + 1)
-                if rshift == 0:
-                    bins["rescale R = 0"] += 1
-                    rounded = scaled
-                else:
-                    rounded = (scaled + (1 << (rshift - 1))) >> rshift
-                    if scaled % (1 << rshift) == 1 << (rshift - 1):
-                        bins["rescale tie positive" if scaled > 0 else "rescale tie negative"] += 1
-                bins["sample saturates high"] += rounded > ccs.SAMPLE_MAX
-                bins["sample saturates low"] += rounded < ccs.SAMPLE_MIN
+                dot = ccs.dot_product(word, weights, channel)
+                sample = dot << -s if s <= 0 else ccs.round_shift(dot, s)
+                if ccs.is_tie(dot, s):
+                    named = f"rescale tie s {s} d {dot}"
+                    if s <= 14:
+                        hit(f"rescale tie s {s} q {parity(dot >> s)} {sign(dot)}")
+                    if s > 14 or named in bins:
+                        hit(named)
+                bins["sample saturates high"] += sample > ccs.SAMPLE_MAX
+                bins["sample saturates low"] += sample < ccs.SAMPLE_MIN
     return bins
 
 
@@ -159,8 +424,8 @@ def write_hex(path, values, digits):
 def generate(folder):
     rng = random.Random(SEED)
     cases = matrices(rng)
-    frame_list = frames(rng)
-    assert len(frame_list) == FRAME_COUNT
+    frame_list = frames(rng, cases)
+    assert len(frame_list) == FRAME_COUNT, len(frame_list)
     check_coverage(coverage(cases, frame_list))
 
     weight_words = []
diff --git a/model/test_model.py b/model/test_model.py
index ac629f1..6bfc1b1 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,8 +1,10 @@
 """Run from the repository with ``python3 -m pytest -q model/test_model.py``."""
 
 import filecmp
+import math
 import os
 import random
+import statistics
 import sys
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
@@ -100,8 +102,10 @@ def test_quantizer_thresholds():
     assert ccs.quantize([128, 0, 0, 0]) == (1, [32, 0, 0, 0])
     assert ccs.quantize([-128, 0, 0, 0]) == (0, [-64, 0, 0, 0])
     assert ccs.quantize([-129, 0, 0, 0]) == (1, [-32, 0, 0, 0])
-    assert ccs.quantize([1, -1, 3, -3]) == (0, [1, 0, 2, -1])
-    assert ccs.quantize([600, 8, -8, 24]) == (3, [38, 1, 0, 2])
+    assert ccs.quantize([1, -1, 3, -3]) == (0, [0, 0, 2, -2])
+    assert ccs.quantize([1, -1, 3, -3], ccs.HALF_UP) == (0, [1, 0, 2, -1])
+    assert ccs.quantize([600, 8, -8, 24]) == (3, [38, 0, 0, 2])
+    assert ccs.quantize([600, 8, -8, 24], ccs.HALF_UP) == (3, [38, 1, 0, 2])
     assert ccs.quantize([4194303, 0, 0, 0]) == (15, [63, 0, 0, 0])
     assert ccs.quantize([0, 0, 0, 0]) == (0, [0, 0, 0, 0])
 
@@ -115,15 +119,158 @@ def test_word_layout():
 def test_reconstruction_rounding_and_saturation():
     unit = [[1] * 16, [0] * 16, [0] * 16, [0] * 16]
     assert ccs.reconstruct(ccs.encode(0, [1, 0, 0, 0]), unit, 0, 3) == 2
-    assert ccs.reconstruct(ccs.encode(0, [1, 0, 0, 0]), unit, 2, 3) == 1
+    assert ccs.reconstruct(ccs.encode(0, [1, 0, 0, 0]), unit, 2, 3) == 0
+    assert ccs.reconstruct(ccs.encode(0, [1, 0, 0, 0]), unit, 2, 3, ccs.HALF_UP) == 1
     assert ccs.reconstruct(ccs.encode(0, [-1, 0, 0, 0]), unit, 2, 3) == 0
-    assert ccs.reconstruct(ccs.encode(0, [-3, 0, 0, 0]), unit, 2, 3) == -1
+    assert ccs.reconstruct(ccs.encode(0, [-3, 0, 0, 0]), unit, 2, 3) == -2
+    assert ccs.reconstruct(ccs.encode(0, [-3, 0, 0, 0]), unit, 2, 3, ccs.HALF_UP) == -1
     assert ccs.reconstruct(ccs.encode(15, [63, 0, 0, 0]), WALSH, 0, 0) == 8191
     assert ccs.reconstruct(ccs.encode(15, [-64, 0, 0, 0]), WALSH, 0, 0) == -8192
     assert ccs.reconstruct(ccs.encode(15, [63, 63, 63, 63]), WALSH, 16, 0) == 8191
     assert ccs.reconstruct(0, WALSH, 18, 5) == 0
 
 
+# ROUNDING
+
+def test_round_shift_rules():
+    for shift in range(1, 8):
+        for value in range(-300, 300):
+            quotient = value >> shift
+            remainder = value - (quotient << shift)
+            half = 1 << (shift - 1)
+            up = ccs.round_shift(value, shift, ccs.HALF_UP)
+            even = ccs.round_shift(value, shift, ccs.HALF_EVEN)
+            assert up == (value + half) >> shift
+            if remainder == half:
+                assert even == quotient + (quotient & 1)
+                assert even % 2 == 0
+            else:
+                assert even == up
+    assert ccs.ROUNDING == ccs.HALF_EVEN
+
+
+def test_half_up_is_release():
+    rng = random.Random(3)
+    for _ in range(300):
+        weights = [[rng.randint(-128, 127) for _ in range(16)] for _ in range(4)]
+        frame = [rng.randint(-2048, 2047) for _ in range(16)]
+        rshift = rng.randint(0, 31)
+        coeffs = ccs.project(weights, frame)
+        e = ccs.exponent(coeffs)
+        mantissas = [ccs.saturate((coeff + (1 << e)) >> (e + 1), -64, 63) for coeff in coeffs]
+        assert ccs.quantize(coeffs, ccs.HALF_UP) == (e, mantissas)
+
+        word = ccs.encode(e, mantissas)
+        for channel in range(16):
+            scaled = ccs.dot_product(word, weights, channel) << (e + 1)
+            if rshift > 0:
+                scaled = (scaled + (1 << (rshift - 1))) >> rshift
+            release = ccs.saturate(scaled, ccs.SAMPLE_MIN, ccs.SAMPLE_MAX)
+            assert ccs.reconstruct(word, weights, rshift, channel, ccs.HALF_UP) == release
+
+
+# Coefficients at e = 0: mantissas in release 1.1 and revision B
+QUANTIZER_CASES = [
+    ([125, 125, 125, 125], [63, 63, 63, 63], [62, 62, 62, 62]),
+    ([-125, -125, -125, -125], [-62, -62, -62, -62], [-62, -62, -62, -62]),
+    ([127, 0, 0, 0], [63, 0, 0, 0], [63, 0, 0, 0]),
+    ([-127, 0, 0, 0], [-63, 0, 0, 0], [-64, 0, 0, 0]),
+]
+
+# Mantissas at e = 0 under MIXED with R = 2 (s = 1): d, then the sample in both revisions
+MIXED = [[1] * 16, [-128] * 16, [-128] * 16, [127] * 16]
+RESCALE_CASES = [
+    ([5, 0, 0, 0], 5, 3, 2),
+    ([-3, 0, 0, 0], -3, -1, -2),
+    ([3, 0, 0, 0], 3, 2, 2),
+    ([-3, -64, -64, 0], 16381, 8191, 8190),
+    ([-63, 32, 32, -64], -16383, -8191, -8192),
+    ([-1, -64, -64, 0], 16383, 8191, 8191),
+]
+
+
+def test_quantizer_rounding_cases():
+    for coeffs, release, revision_b in QUANTIZER_CASES:
+        assert ccs.quantize(coeffs, ccs.HALF_UP) == (0, release)
+        assert ccs.quantize(coeffs) == (0, revision_b)
+
+
+def test_rescale_rounding_cases():
+    for mantissas, dot, release, revision_b in RESCALE_CASES:
+        word = ccs.encode(0, mantissas)
+        assert ccs.dot_product(word, MIXED, 5) == dot
+        assert ccs.rescale_shift(word, 2) == 1
+        assert ccs.reconstruct(word, MIXED, 2, 5, ccs.HALF_UP) == release
+        assert ccs.reconstruct(word, MIXED, 2, 5) == revision_b
+
+
+def test_rounding_cases_in_vectors():
+    """The directed frames of the vectors give the rounding cases above."""
+    rng = random.Random(gen_cases.SEED)
+    cases = gen_cases.matrices(rng)
+    directed = gen_cases.directed_weights()
+    assert (directed, 2) in cases
+    frames = gen_cases.frames(rng, cases)
+    for coeffs, _, revision_b in QUANTIZER_CASES:
+        assert ccs.quantize(ccs.project(directed, gen_cases.pair_frame(coeffs))) == (0, revision_b)
+    samples = {}
+    for frame in frames:
+        word = ccs.compress(directed, frame)
+        if ccs.rescale_shift(word, 2) == 1:
+            for channel in range(16):
+                dot = ccs.dot_product(word, directed, channel)
+                samples[dot] = ccs.reconstruct(word, directed, 2, channel)
+    for _, dot, _, revision_b in RESCALE_CASES:
+        assert samples[dot] == revision_b
+
+
+def rounding_offsets(rule, frames=4000):
+    """Mean of rounded minus exact value at the quantizer and at the rescale, in LSB.
+
+    Each frame contributes its own mean, so the standard error is taken over independent frames.
+    Saturated values are left out.
+    """
+    rng = random.Random(11)
+    quantizer = []
+    rescale = []
+    for _ in range(frames):
+        weights = [[rng.randint(-128, 127) for _ in range(16)] for _ in range(4)]
+        bits = rng.randint(0, 11)
+        frame = [rng.randint(-(1 << bits), (1 << bits) - 1) for _ in range(16)]
+        coeffs = ccs.project(weights, frame)
+        e, mantissas = ccs.quantize(coeffs, rule)
+        offsets = [m - coeff / (1 << (e + 1)) for m, coeff in zip(mantissas, coeffs) if -64 < m < 63]
+        if offsets:
+            quantizer.append(sum(offsets) / len(offsets))
+
+        shift = rng.randint(1, 8)
+        rshift = e + 1 + shift
+        word = ccs.encode(e, mantissas)
+        offsets = []
+        for channel in range(16):
+            sample = ccs.reconstruct(word, weights, rshift, channel, rule)
+            if ccs.SAMPLE_MIN < sample < ccs.SAMPLE_MAX:
+                offsets.append(sample - ccs.dot_product(word, weights, channel) / (1 << shift))
+        if offsets:
+            rescale.append(sum(offsets) / len(offsets))
+    return [(statistics.fmean(means), statistics.stdev(means) / math.sqrt(len(means)))
+            for means in (quantizer, rescale)]
+
+
+def test_mean_rounding_offset():
+    # With this seed the frame means have a standard error of 0.0023 LSB at the quantizer and
+    # 0.0012 to 0.0017 LSB at the rescale, so a bound of 0.01 LSB is four standard errors or more
+    # from zero. Half up adds half an LSB at every tie and measures 0.017 and 0.060 LSB.
+    bound = 0.01
+    model = rounding_offsets(None)
+    release = rounding_offsets(ccs.HALF_UP)
+    for point, (mean, error), (release_mean, release_error) in zip(
+            ("quantizer", "rescale"), model, release):
+        assert error < bound / 4 and release_error < bound / 4
+        assert abs(mean) < bound, f"{point} mean offset {mean:+.4f} LSB (standard error {error:.4f})"
+        assert release_mean > bound, f"{point} half-up offset {release_mean:+.4f} LSB"
+
+
 def test_weight_packing():
     weights = [[16 * k + c - 40 for c in range(16)] for k in range(4)]
     words = ccs.pack_weights(weights)
@@ -185,10 +332,13 @@ def test_wrap_around():
     bundles = {last + 7: [(0, 0), (0, 1)], last + 8: [(0, 0), (0, 1)]}
     outputs = drive(model, last + 20, frames=frames, bundles=bundles)
 
-    # Index 0 holds +2,000 from frame 0 until frame 4,096 (-2,000) is readable
-    assert ccs.reconstruct(ccs.compress(WALSH, [-2048] * 16), WALSH, 18, 0) == -2000
-    assert pulses(outputs) == [(last + 15, 0, 2000), (last + 15, 1, -2000),
-                               (last + 16, 0, -2000), (last + 16, 1, -2000)]
+    # Index 0 holds +2,000 from frame 0 until frame 4,096 (-2,032) is readable. a[0] of an
+    # all -2,048 frame is -63.5 at e = 15, which rounds to -64 here and to -63 in release 1.1.
+    assert ccs.reconstruct(ccs.compress(WALSH, [-2048] * 16), WALSH, 18, 0) == -2032
+    assert ccs.reconstruct(ccs.compress(WALSH, [-2048] * 16, ccs.HALF_UP), WALSH, 18, 0,
+                           ccs.HALF_UP) == -2000
+    assert pulses(outputs) == [(last + 15, 0, 2000), (last + 15, 1, -2032),
+                               (last + 16, 0, -2032), (last + 16, 1, -2032)]
     assert model.write_index == 1
 
 
@@ -333,8 +483,11 @@ def test_vectors_up_to_date(tmp_path):
 
 
 def test_vector_layout():
-    lengths = {"weights.hex": (64, 8), "rshift.hex": (4, 2), "frames.hex": (64, 48),
-               "words.hex": (256, 8), "samples.hex": (4096, 4)}
+    matrices = gen_cases.MATRIX_COUNT
+    frames = gen_cases.FRAME_COUNT
+    lengths = {"weights.hex": (16 * matrices, 8), "rshift.hex": (matrices, 2),
+               "frames.hex": (frames, 48), "words.hex": (matrices * frames, 8),
+               "samples.hex": (16 * matrices * frames, 4)}
     for name, (count, digits) in lengths.items():
         with open(os.path.join(ARITH, name)) as handle:
             lines = handle.read().splitlines()
