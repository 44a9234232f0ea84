diff --git a/model/gen_cases.py b/model/gen_cases.py
index 8007b06..890943d 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -14,7 +14,7 @@ from swe_model import (  # noqa: E402
     CHECK_PATTERN, PAYLOAD_BEATS, POSITIONS, RESULT_BEATS, SPEEDS, TIMES,
     STATUS_HEADER_ERROR, STATUS_LENGTH_ERROR, STATUS_NO_SLOPE_TABLE, STATUS_RANGE_ERROR,
     TYPE_DISPLACEMENT, TYPE_RANGE, TYPE_SLOPE,
-    SweRadon, displacement_packet, header, lane_values, line_sum_exact,
+    REVISION, SweRadon, displacement_packet, header, lane_values, line_sum_exact,
     line_sum_truncated_per_phase, process_region, range_packet, slope_packet,
 )
 
@@ -557,8 +557,61 @@ def review():
     return case
 
 
+def is_tie(maxima):
+    return maxima.count(max(maxima)) > 1
+
+
+def rounding_region(rng, wanted):
+    """Small random samples and slopes whose best speed rounding moves, found by a seeded search.
+
+    `wanted` is "made" for a tie on the largest maximum that rounding makes, or "broken" for
+    one that it breaks. Both best speeds are interior, and some entry's start time moves too.
+    """
+    for _ in range(2000):
+        samples = uniform_samples(rng, -3, 3)
+        slopes = [rng.randint(-160, 160) for _ in range(SPEEDS)]
+        first = rng.randint(0, TIMES - 5)
+        last = first + rng.randint(1, 4)
+        truncated = process_region(samples, slopes, first, last, revision="base")
+        rounded = process_region(samples, slopes, first, last, revision=REVISION)
+        if truncated[2] == rounded[2] or not 1 <= min(truncated[2], rounded[2]) <= max(truncated[2], rounded[2]) <= 62:
+            continue
+        if truncated[1] == rounded[1]:
+            continue
+        tie_made = is_tie(rounded[0]) and not is_tie(truncated[0])
+        tie_broken = is_tie(truncated[0]) and not is_tie(rounded[0])
+        if (wanted == "made" and tie_made) or (wanted == "broken" and tie_broken):
+            return samples, slopes, first, last
+    raise AssertionError(f"no region found where rounding {wanted} a tie")
+
+
+def revision():
+    case = Case("revision", "rounded line sums: a tie on the best speed that rounding makes and one that "
+                            "it breaks, each moving the best speed and a start time, and lines of -0.5 "
+                            "that round up to 0")
+    rng = random.Random(9)
+
+    for wanted in ("made", "broken"):
+        samples, slopes, first, last = rounding_region(rng, wanted)
+        case.send(slope_packet(slopes))
+        case.send(range_packet(first, last, rng.getrandbits(32)))
+        case.region(samples)
+
+    # Every line reads one lane of -0.5 at x = 1
+    samples = np.zeros((POSITIONS, TIMES), dtype=np.int64)
+    samples[1, 40] = -1
+    values = lane_values(samples, [32] * SPEEDS, [40])
+    assert (line_sum_exact(values, "base") == -1).all()
+    assert (line_sum_exact(values, REVISION) == 0).all()
+    case.send(slope_packet([32] * SPEEDS))
+    case.send(range_packet(40, 40))
+    case.region(samples)
+    return case
+
+
 def all_cases():
-    return [workload(), random_regions(), malformed(), reset_in(), reset_out(), reset_min(), edges(), review()]
+    return [workload(), random_regions(), malformed(), reset_in(), reset_out(), reset_min(), edges(), review(),
+            revision()]
 
 
 # CASES OF THE DOUBLE-RATE DERIVATIVE
diff --git a/model/swe_model.py b/model/swe_model.py
index 8157869..a22f076 100644
--- a/model/swe_model.py
+++ b/model/swe_model.py
@@ -16,6 +16,11 @@ STATUS_LENGTH_ERROR = 1 << 17
 STATUS_RANGE_ERROR = 1 << 18
 STATUS_NO_SLOPE_TABLE = 1 << 19
 
+# REVISIONS
+# The base revision truncates each line sum, and eco1 rounds it to nearest with ties up.
+REVISIONS = ("base", "eco1")
+REVISION = "eco1"
+
 # Edges from the last displacement beat to out_valid, 16 lanes
 CYCLES_PER_START_TIME = 2 * SPEEDS
 LATENCY_INTERIOR = 35
@@ -61,24 +66,32 @@ def lane_values(samples, slopes, start_times):
 
 # LINE SUMS
 
-def line_sum_exact(values):
-    return np.asarray(values, dtype=np.int64).sum(axis=-1) >> 6
+def first_carry(revision=REVISION):
+    """Carried-fraction input of the first phase, in 1/64 of a sample."""
+    if revision not in REVISIONS:
+        raise ValueError(f"unknown revision {revision!r}")
+    return 0 if revision == "base" else 32
+
+
+def line_sum_exact(values, revision=REVISION):
+    return (np.asarray(values, dtype=np.int64).sum(axis=-1) + first_carry(revision)) >> 6
 
 
-def line_sum_phased(values, lanes):
+def line_sum_phased(values, lanes, revision=REVISION):
     """Line sum as the adder tree forms it, one phase of `lanes` positions at a time.
 
     Phase c covers positions lane + lanes * c. The six fraction bits left by
     each phase are added into the next phase, and only the integer part is
-    passed on to the running maximum.
+    passed on to the running maximum. The first phase takes the revision's
+    carried fraction.
     """
     if lanes == 32:
-        return line_sum_rows(values)
+        return line_sum_rows(values, revision)
     if lanes not in (8, 16):
         raise ValueError(f"lanes must be 8, 16 or 32, not {lanes}")
     values = np.asarray(values, dtype=np.int64)
     total = np.zeros(values.shape[:-1], dtype=np.int64)
-    carry = np.zeros(values.shape[:-1], dtype=np.int64)
+    carry = np.full(values.shape[:-1], first_carry(revision), dtype=np.int64)
     for phase in range(POSITIONS // lanes):
         partial = values[..., phase * lanes:(phase + 1) * lanes].sum(axis=-1) + carry
         total = total + (partial >> 6)
@@ -101,14 +114,15 @@ SOUTH_POSITIONS = list(range(0, 8)) + list(range(16, 24))
 NORTH_POSITIONS = list(range(8, 16)) + list(range(24, 32))
 
 
-def line_sum_rows(values):
+def line_sum_rows(values, revision=REVISION):
     """Line sum of one phase at 32 lanes, as the two row trees form it.
 
-    The south root passes its integer part and puts its six fraction bits into the
-    north root in the same cycle. The running maximum adds the two integer parts.
+    The south root takes the revision's carried fraction, passes its integer part and
+    puts its six fraction bits into the north root in the same cycle. The running
+    maximum adds the two integer parts.
     """
     values = np.asarray(values, dtype=np.int64)
-    south = values[..., SOUTH_POSITIONS].sum(axis=-1)
+    south = values[..., SOUTH_POSITIONS].sum(axis=-1) + first_carry(revision)
     north = values[..., NORTH_POSITIONS].sum(axis=-1) + (south & 63)
     return (south >> 6) + (north >> 6)
 
@@ -168,12 +182,12 @@ def entry_word(maximum, start):
 
 # REGION
 
-def process_region(samples, slopes, first_start, last_start, lanes=16):
+def process_region(samples, slopes, first_start, last_start, lanes=16, revision=REVISION):
     """Profile maxima, start times, best speed and refined index of one region."""
     start_times = np.arange(first_start, last_start + 1)
     values = lane_values(samples, slopes, start_times)
-    sums = line_sum_phased(values, lanes)
-    assert np.array_equal(sums, line_sum_exact(values))
+    sums = line_sum_phased(values, lanes, revision)
+    assert np.array_equal(sums, line_sum_exact(values, revision))
     assert sums.min() >= -(1 << 20) and sums.max() < (1 << 20)
     maxima, starts = profile(sums, first_start)
     speed = best_speed(maxima)
@@ -183,8 +197,11 @@ def process_region(samples, slopes, first_start, last_start, lanes=16):
 class SweRadon:
     """Packet-level model of swe_radon, one result packet per processed region."""
 
-    def __init__(self, lanes=16):
+    def __init__(self, lanes=16, revision=REVISION):
+        if revision not in REVISIONS:
+            raise ValueError(f"unknown revision {revision!r}")
         self.lanes = lanes
+        self.revision = revision
         self.slopes = [0] * SPEEDS
         self.samples = np.zeros((POSITIONS, TIMES), dtype=np.int64)
         self.reset()
@@ -277,7 +294,7 @@ class SweRadon:
 
     def result(self):
         maxima, starts, speed, refined = process_region(
-            self.samples, self.slopes, self.first_start, self.last_start, self.lanes)
+            self.samples, self.slopes, self.first_start, self.last_start, self.lanes, self.revision)
 
         self.region_count = (self.region_count + 1) & 0xFFFF
         status = self.region_count | self.errors
diff --git a/model/test_model.py b/model/test_model.py
index befe6e2..d93b9b6 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -74,13 +74,52 @@ def test_small_line_sum_by_hand():
     values = lane_values(samples, [96], [2])[0, 0]
     assert list(values[:3]) == [6400, 992, -448]
     assert not values[3:].any()
-    assert line_sum_exact(values) == 108
+    assert line_sum_exact(values, "base") == 108
+    assert line_sum_exact(values, "eco1") == 109
 
     samples[0, 2] = -100
-    assert line_sum_exact(lane_values(samples, [96], [2])[0, 0]) == -92
+    values = lane_values(samples, [96], [2])[0, 0]
+    assert line_sum_exact(values, "base") == -92
+    assert line_sum_exact(values, "eco1") == -91
 
-    maxima, starts, _, _ = process_region(samples, [96] * SPEEDS, 2, 2)
+    maxima, starts, _, _ = process_region(samples, [96] * SPEEDS, 2, 2, revision="base")
     assert maxima == [-92] * SPEEDS and starts == [2] * SPEEDS
+    maxima, starts, _, _ = process_region(samples, [96] * SPEEDS, 2, 2, revision="eco1")
+    assert maxima == [-91] * SPEEDS and starts == [2] * SPEEDS
+
+
+def test_rounding_ties_up():
+    for total, truncated, rounded in ((32, 0, 1), (31, 0, 0), (-32, -1, 0), (-33, -1, -1), (95, 1, 1), (96, 1, 2)):
+        values = np.zeros(POSITIONS, dtype=np.int64)
+        values[5] = total
+        assert line_sum_exact(values, "base") == truncated
+        assert line_sum_exact(values, "eco1") == rounded
+        for lanes in (16, 8):
+            assert line_sum_phased(values, lanes, "base") == truncated
+            assert line_sum_phased(values, lanes, "eco1") == rounded
+
+
+def test_rounding_half_split_over_phases():
+    values = np.zeros(POSITIONS, dtype=np.int64)
+    values[3] = 16
+    values[19] = 16
+    for lanes in (16, 8):
+        assert line_sum_phased(values, lanes, "base") == 0
+        assert line_sum_phased(values, lanes, "eco1") == 1
+
+    values = -values
+    for lanes in (16, 8):
+        assert line_sum_phased(values, lanes, "base") == -1
+        assert line_sum_phased(values, lanes, "eco1") == 0
+
+
+def test_unknown_revision():
+    for call in (lambda: line_sum_exact(np.zeros(POSITIONS), "eco9"), lambda: SweRadon(revision="eco9")):
+        try:
+            call()
+        except ValueError:
+            continue
+        raise AssertionError("unknown revision accepted")
 
 
 def test_last_sample_interpolates_toward_zero():
@@ -129,11 +168,15 @@ def test_phased_sum_equals_exact_on_a_region():
     samples = rng.integers(-32768, 32768, (POSITIONS, TIMES))
     slopes = rng.integers(-300, 300, SPEEDS)
     values = lane_values(samples, slopes, range(TIMES))
-    exact = line_sum_exact(values)
-    for lanes in (16, 8):
-        assert np.array_equal(line_sum_phased(values, lanes), exact)
-        assert not np.array_equal(line_sum_truncated_per_phase(values, lanes), exact)
-    assert process_region(samples, slopes, 0, 127, 8) == process_region(samples, slopes, 0, 127, 16)
+    for revision in ("base", "eco1"):
+        exact = line_sum_exact(values, revision)
+        for lanes in (16, 8):
+            assert np.array_equal(line_sum_phased(values, lanes, revision), exact)
+            assert not np.array_equal(line_sum_truncated_per_phase(values, lanes), exact)
+        assert process_region(samples, slopes, 0, 127, 8, revision) == process_region(samples, slopes, 0, 127, 16, revision)
+    difference = line_sum_exact(values, "eco1") - line_sum_exact(values, "base")
+    assert set(np.unique(difference)) == {0, 1}
+    assert np.array_equal(difference, (values.sum(axis=-1) & 63) >= 32)
 
 
 def test_rows_at_32_lanes():
