ECO 3: the core_reset run ends with every QP on the reset lambda table, the generator requires that coverage, and the model's self-test compares the RTL's and the bench's reset tables with the model's

diff --git a/model/gen_cases.py b/model/gen_cases.py
index 1b17b59..bf3a1d0 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -360,7 +360,20 @@ def run_core_reset(rng):
         spec["restart"] = restart
         spec["motions"] = [(rng.randint(20, 60), rng.randint(-30, 30))] * 4
         specs.append(spec)
-    return specs, configs(rng, entries)
+    config_list = configs(rng, entries)
+
+    # After a last core reset, which restores the reset values over
+    # configuration 0, one macroblock at each QP from 0 to 51 and at QP 52
+    # and 63, which take the entry of QP 51. The sweep draws from its own
+    # generator, so the macroblocks before it stay as they were.
+    sweep_rng = random.Random(3031)
+    textures = ("smooth", "detail", "steps", "gradient", "mixed", "stripes")
+    for index, qp in enumerate(list(range(52)) + [52, 63]):
+        spec = default_spec(sweep_rng, textures[index % len(textures)], ALL)
+        spec["qp"] = qp
+        spec["flags"] = model.CORE_RESET if index == 0 else 0
+        specs.append(spec)
+    return specs, config_list
 
 
 def run_ring_reset(rng):
@@ -569,6 +582,8 @@ def case_files(name):
     meta = [len(specs), len(rings)] + [meta_word(spec) for spec in specs]
     outputs = model.run_case(meta[2:], rings, inputs)
     masks = [model.config_in_force(word, rings).mask for word in meta[2:]]
+    reset_qps = {model.unpack_descriptor(m.descriptor).qp for word, m in zip(meta[2:], inputs)
+                 if model.config_in_force(word, rings) == model.RESET_CONFIG}
     if name in REPLAYED:
         check_replay(meta[2:], rings, inputs, outputs)
 
@@ -582,13 +597,13 @@ def case_files(name):
         "prd.hex": hex_lines((w for o in outputs for w in o.prediction), 8),
     }
     files = {file: HEADER + text for file, text in files.items()}
-    return files, meta[2:], masks, inputs, outputs
+    return files, meta[2:], masks, inputs, outputs, reset_qps
 
 
 def write_cases(folder, quiet):
     totals = Statistics()
     for name in RUNS:
-        files, words, masks, inputs, outputs = case_files(name)
+        files, words, masks, inputs, outputs, reset_qps = case_files(name)
         run_folder = folder / name
         run_folder.mkdir(parents=True, exist_ok=True)
         for file, text in files.items():
@@ -596,6 +611,7 @@ def write_cases(folder, quiet):
         statistics = Statistics()
         statistics.add(masks, inputs, outputs)
         statistics.add_sequence(words, inputs, outputs)
+        statistics.reset_qps |= reset_qps
         totals.merge(statistics)
         if not quiet:
             size = sum(len(text) for text in files.values())
@@ -681,6 +697,7 @@ class Statistics:
         self.masks = set()
         self.rules = set()
         self.highest_sequence = 0
+        self.reset_qps = set()
 
     def add(self, masks, inputs, outputs):
         counts = self.counts
@@ -771,6 +788,7 @@ class Statistics:
         self.availability |= other.availability
         self.masks |= other.masks
         self.rules |= other.rules
+        self.reset_qps |= other.reset_qps
         self.highest_sequence = max(self.highest_sequence, other.highest_sequence)
 
     def share(self):
@@ -802,6 +820,8 @@ class Statistics:
         print(f"availability   {len(self.availability)} of 16 combinations")
         print(f"masks          {len(self.masks)} of 16 configured")
         print(f"prediction     {len(self.rules)} partition and rule pairs")
+        print(f"reset lambda   {len(self.reset_qps & set(range(52)))} of 52 QPs, "
+              f"{len(self.reset_qps - set(range(52)))} above 51")
         print(f"sequence       {counts['sequence restarts']} core resets after a non-zero number, "
               f"{counts['sequence past ring resets']} ring resets passed, "
               f"highest {self.highest_sequence} before the bench replays")
@@ -824,6 +844,9 @@ class Statistics:
         assert 0 < self.counts["saturated"] < self.counts["residues"] // 4
         assert self.counts["ties won above 0"] > 0 and self.counts["mode ties"] > 0
         assert self.counts["sequence restarts"] > 0
+        # every entry of the reset lambda table, and a QP above 51 on it
+        assert set(range(52)) <= self.reset_qps, sorted(set(range(52)) - self.reset_qps)
+        assert max(self.reset_qps) > 51
         assert self.counts["sequence past ring resets"] > 0
         for name in ("restarts after a non-zero number", "restarts in a row",
                      "restarts first after a core reset", "restarts at a ring reset release",
diff --git a/tests/test_model.py b/tests/test_model.py
index 855a3f6..c582090 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -3,6 +3,7 @@
 # ----------------------------------------------------------------------------
 
 import math
+import re
 import sys
 from pathlib import Path
 
@@ -233,6 +234,23 @@ def test_reset_lambda_table():
     assert model.lambda_for(model.RESET_CONFIG, 63) == 83
 
 
+def declared_bytes(path, name):
+    """The 8'dN entries of the constant NAME in a Verilog source, in order."""
+    text = (Path(__file__).resolve().parent.parent / path).read_text()
+    start = text.index(name)
+    body = text[text.index("{", start):text.index("}", start)]
+    return [int(value) for value in re.findall(r"8'd(\d+)", body)]
+
+
+def test_rtl_and_bench_reset_lambda_tables():
+    # the RTL lists QP 51 down to 0, the testbench QP 0 to 51
+    rtl = declared_bytes("rtl/fme_config_ring.v", "LAMBDA_RESET")
+    bench = declared_bytes("tb/fme_tb.sv", "RESET_LAMBDA [0:51]")
+    assert list(reversed(rtl)) == list(model.RESET_LAMBDA), [
+        qp for qp, value in enumerate(reversed(rtl)) if value != model.RESET_LAMBDA[qp]]
+    assert bench == list(model.RESET_LAMBDA)
+
+
 def test_ring_bit_map():
     lambdas = tuple(range(52))
     ring = model.pack_ring(model.Config(0b1010, lambdas))
