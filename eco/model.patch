diff --git a/model/make_cases.py b/model/make_cases.py
index a58755b..bd9efe3 100755
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -17,6 +17,9 @@ import replay_model as model
 CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
 NONE  = model.NO_CYCLE
 
+MISSTATED    = 0x00010000
+MASK_WINDOWS = 64
+
 
 # -----------------------------------------------------------------------------
 # Scenario
@@ -38,6 +41,7 @@ class Scenario:
     checkpoints: list = field(default_factory=lambda: [0])
     indexed:     list = None
     windows:     set = field(default_factory=set)
+    misstated:   set = field(default_factory=set)
     pads:        set = field(default_factory=set)
     frontier:    int = None
     duplicate:   int = None
@@ -245,6 +249,22 @@ def case_diverge(rng):
     return scenario
 
 
+# Five whole windows and a sixth cut off by END. Window 3 has no CHECKSUM
+# record, window 1 is logged with a wrong value and a return of window 4 is
+# corrupted, so two of the four checked windows diverge with a clean one
+# between them.
+def case_counts(rng):
+    scenario = Scenario("counts", end=5 * model.WINDOW_CYCLES + 300, irq_mode=0x0F,
+                        vector=rng.getrandbits(512), windows={0, 1, 2, 4, 5}, misstated={1},
+                        corrupt=4 * model.WINDOW_CYCLES + 517)
+    for cycle in range(scenario.end):
+        if rng.random() < 0.2:
+            scenario.deltas[cycle] = random_words(rng, rng.randint(1, 4))
+    random_line_events(scenario, rng, list(range(8)), 0.01)
+    random_transactions(scenario, rng, 0.02)
+    return scenario
+
+
 def case_log_error(rng):
     scenario = Scenario("log_error", end=600, irq_mode=0x0F, vector=rng.getrandbits(512),
                         duplicate=300)
@@ -298,6 +318,7 @@ CASE_BUILDERS = [
     (case_log_error,  7),
     (case_seek_error, 8),
     (case_small,      9),
+    (case_counts,     10),
 ]
 
 
@@ -313,6 +334,8 @@ def logged_crc(scenario, reference, window):
     # A window cut off by END is never checked, so its value is inverted to expose a wrong check.
     if stop - start < model.WINDOW_CYCLES:
         crc ^= model.WORD_MASK
+    if window in scenario.misstated:
+        crc ^= MISSTATED
     return crc
 
 
@@ -377,6 +400,8 @@ def build(scenario):
         raise RuntimeError("%s: replay from %d differs from the draft" % (scenario.name, restore))
 
     window, logged, computed = result.divergence or (0, 0, 0)
+    if any(window >= MASK_WINDOWS for window in result.checked):
+        raise RuntimeError("%s: a checked window beyond the count masks" % scenario.name)
     config = [
         restore,
         scenario.log_base,
@@ -394,6 +419,8 @@ def build(scenario):
         stall,
         scenario.end,
         int(result.prefix),
+        sum(1 << window for window in result.checked),
+        sum(1 << window for window in result.diverged),
     ]
     return image, config, result
 
@@ -432,22 +459,24 @@ def compare(expected, actual):
 def main():
     parser = argparse.ArgumentParser(description="Write the replay test cases.")
     parser.add_argument("--check", action="store_true",
-                        help="regenerate into a temporary folder and compare with tests/cases")
+                        help="regenerate into a temporary folder and compare with the cases")
+    parser.add_argument("--out", type=Path, default=CASES,
+                        help="folder of the cases (default tests/cases)")
     arguments = parser.parse_args()
 
     if arguments.check:
         with tempfile.TemporaryDirectory() as scratch:
             generate(Path(scratch))
-            differences = compare(Path(scratch), CASES)
+            differences = compare(Path(scratch), arguments.out)
         if differences:
-            print("tests/cases differs from the generator:")
+            print("%s differs from the generator:" % arguments.out)
             for name in differences:
                 print("  " + name)
             return 1
-        print("tests/cases matches the generator")
+        print("%s matches the generator" % arguments.out)
         return 0
 
-    for name, lines, cycles, error, divergence, reason in generate(CASES):
+    for name, lines, cycles, error, divergence, reason in generate(arguments.out):
         print("%-11s %5d memory lines %5d cycles  error %d  divergence %s  %s"
               % (name, lines, cycles, error, divergence, reason or ""))
     return 0
diff --git a/model/replay_model.py b/model/replay_model.py
index e4266e4..0fa4e27 100644
--- a/model/replay_model.py
+++ b/model/replay_model.py
@@ -38,6 +38,8 @@ ERROR_LOG        = 1 << 0
 ERROR_AXI        = 1 << 1
 ERROR_SEEK       = 1 << 2
 
+COUNT_LIMIT      = 0xFFFF
+
 CRC_POLYNOMIAL   = 0x82F63B78
 RETURN_PATTERN   = int("9E3779B9" * 8, 16)
 
@@ -414,11 +416,17 @@ class Replay:
     end:        int = None
     checkpoint: tuple = None
     divergence: tuple = None
+    checked:    list = field(default_factory=list)
+    diverged:   list = field(default_factory=list)
 
     @property
     def last_cycle(self):
         return self.restore + len(self.stream) - 1
 
+    @property
+    def counts(self):
+        return (min(len(self.checked), COUNT_LIMIT), min(len(self.diverged), COUNT_LIMIT))
+
 
 def replay(image, restore, log_base, index_base, index_count, irq_mode, corrupt_cycle=None):
     memory = image if isinstance(image, LogMemory) else LogMemory(image)
@@ -468,7 +476,9 @@ def replay(image, restore, log_base, index_base, index_count, irq_mode, corrupt_
             result.stream.append(Cycle(vector, valid, payload, irq_n))
             result.states.append(lines.state())
 
-    # divergence check
+    # divergence check and window counts
+    # After a log error the windows are those delivered whole before it, which
+    # the block may or may not reach before the abort.
     stream_end = restore + len(result.stream)
     first_window = -(-restore // WINDOW_CYCLES)
     for window in range(first_window, stream_end // WINDOW_CYCLES):
@@ -480,8 +490,10 @@ def replay(image, restore, log_base, index_base, index_count, irq_mode, corrupt_
         if corrupt_cycle is not None and corrupt_cycle != NO_CYCLE:
             corrupt_index = corrupt_cycle - window * WINDOW_CYCLES
         computed = window_crc(vectors, corrupt_index)
+        result.checked.append(window)
         if computed != log.checksums[window]:
-            result.divergence = (window, log.checksums[window], computed)
-            break
+            result.diverged.append(window)
+            if result.divergence is None:
+                result.divergence = (window, log.checksums[window], computed)
 
     return result
diff --git a/model/test_replay_model.py b/model/test_replay_model.py
index d4f52a6..0a0f72a 100644
--- a/model/test_replay_model.py
+++ b/model/test_replay_model.py
@@ -181,6 +181,45 @@ def test_divergence_of_the_corrupted_window():
     assert clean.divergence is None
 
 
+# -----------------------------------------------------------------------------
+# Window counts
+# -----------------------------------------------------------------------------
+
+@pytest.fixture(scope="module")
+def counts_case():
+    scenario = make_cases.case_counts(random.Random(10))
+    image, config, result = make_cases.build(scenario)
+    return scenario, image, config, result
+
+
+def test_counts_leave_out_missing_and_cut_windows(counts_case):
+    scenario, image, config, result = counts_case
+    assert result.checked == [0, 1, 2, 4]
+    assert result.diverged == [1, 4]
+    assert result.counts == (4, 2)
+    assert result.divergence[0] == 1
+    assert config[16:18] == [0x17, 0x12]
+
+
+def test_counts_start_at_first_whole_window(counts_case):
+    scenario, image, config, result = counts_case
+    later = model.replay(image, 1, scenario.log_base, scenario.index_base, 1,
+                         scenario.irq_mode, config[12])
+    assert later.checked == [1, 2, 4] and later.diverged == [1, 4]
+
+
+def test_counts_of_clean_returns(counts_case):
+    scenario, image, config, result = counts_case
+    clean = model.replay(image, 0, scenario.log_base, scenario.index_base, 1,
+                         scenario.irq_mode)
+    assert clean.checked == [0, 1, 2, 4] and clean.diverged == [1]
+
+
+def test_counts_saturate():
+    result = model.Replay(0, checked=list(range(70000)), diverged=list(range(3)))
+    assert result.counts == (model.COUNT_LIMIT, 3)
+
+
 def test_cases_match_generator(tmp_path):
     make_cases.generate(tmp_path)
     assert make_cases.compare(tmp_path, make_cases.CASES) == []
