ECO 1: result sequence number in the model, the case generator and the model's checks

--- a/model/fme_model.py
+++ b/model/fme_model.py
@@ -52,6 +52,7 @@
 
 DISABLED_COST = 0x1FFFF
 RESIDUE_LIMIT = 31
+SEQUENCE_MODULUS = 256
 
 # ----------------------------------------------------------------------------
 # Configuration
@@ -528,7 +529,7 @@
 # Result and prediction streams
 # ----------------------------------------------------------------------------
 
-Result = namedtuple("Result", "mode clamped mask costs quadrants")
+Result = namedtuple("Result", "mode clamped mask costs quadrants sequence")
 
 
 def pack_result_vector(vector):
@@ -543,11 +544,12 @@
     costs = result.costs
     for cost in costs:
         assert 0 <= cost <= DISABLED_COST
+    assert 0 <= result.sequence < SEQUENCE_MODULUS
     quads = [pack_result_vector(v) for v in result.quadrants]
     beat0 = (result.mode | int(result.clamped) << 2 | result.mask << 4
              | costs[0] << 8 | costs[1] << 25 | costs[2] << 42)
     beat1 = costs[3] | quads[0] << 20 | quads[1] << 40
-    beat2 = quads[2] | quads[3] << 20
+    beat2 = quads[2] | quads[3] << 20 | result.sequence << 40
     return [beat0, beat1, beat2]
 
 
@@ -563,6 +565,7 @@
                    unpack_result_vector(field(beat1, 40, 20)),
                    unpack_result_vector(field(beat2, 0, 20)),
                    unpack_result_vector(field(beat2, 20, 20))),
+        sequence=field(beat2, 40, 8),
     )
 
 
@@ -589,8 +592,9 @@
     return [part for part in SEARCH_ORDER if mask >> MODE_OF[part] & 1]
 
 
-def run_macroblock(window_words, current_words, descriptor_words, config, left):
-    """One macroblock from its input beats; left is (A0, A1) of the previous result."""
+def run_macroblock(window_words, current_words, descriptor_words, config, left, sequence):
+    """One macroblock from its input beats; left is (A0, A1) of the previous result,
+    and sequence the result's number since the last core reset."""
     window = unpack_window(window_words)
     current = unpack_current(current_words)
     descriptor = unpack_descriptor(descriptor_words)
@@ -613,7 +617,7 @@
     costs = mode_costs(searches, mask)
     mode = decide_mode(costs, mask)
     quadrants = quadrant_vectors(mode, searches)
-    result = Result(mode, clamped, mask, costs, quadrants)
+    result = Result(mode, clamped, mask, costs, quadrants, sequence)
     prediction = prediction_beats(window, mode, vectors, searches)
 
     # A0 and A1 of the next macroblock are quadrants 1 and 3 of this one
@@ -641,17 +645,21 @@
 def run_case(meta_words, configs, inputs):
     """Expected results of one run: a meta word and its inputs per macroblock."""
     left = ((0, 0), (0, 0))
+    sequence = 0
     outputs = []
     for word, macroblock in zip(meta_words, inputs):
         # After a core reset A0 and A1 are (0, 0) but still count as available
-        # when the descriptor says so. A reset in the middle of the search
-        # discards that attempt, and the macroblock is sent again. Ring resets
-        # and the update ignored during a core reset leave the core as it was.
+        # when the descriptor says so, and the sequence number starts again at
+        # 0. A reset in the middle of the search discards that attempt before
+        # its result leaves, and the macroblock is sent again. Ring resets and
+        # the update ignored during a core reset leave the core as it was.
         if word & (CORE_RESET | SEARCH_RESET):
             left = ((0, 0), (0, 0))
+            sequence = 0
         config = config_in_force(word, configs)
         output = run_macroblock(macroblock.window, macroblock.current,
-                                macroblock.descriptor, config, left)
+                                macroblock.descriptor, config, left, sequence)
         left = output.left
+        sequence = (sequence + 1) % SEQUENCE_MODULUS
         outputs.append(output)
     return outputs
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -455,6 +455,13 @@
     return [default_spec(rng, t, ALL) for t in textures], []
 
 
+def run_sequence_wrap(rng):
+    # Without its left neighbour the macroblock gives the same result every
+    # time the bench sends it, and 16x16 alone keeps each one short.
+    spec = default_spec(rng, "smooth", B | C | D, 0)
+    return [spec], configs(rng, [(0b0001, "random")])
+
+
 RUNS = {
     "workload": (run_workload, 101),
     "stalls": (run_stalls, 202),
@@ -465,8 +472,13 @@
     "edges": (run_edges, 707),
     "idle": (run_idle, 808),
     "rate_1080p15": (run_rate_1080p15, 909),
+    "sequence_wrap": (run_sequence_wrap, 1010),
 }
 
+# Runs that the bench sends several times in a row (+replays), raising each
+# result's sequence number by the run's length for every earlier pass
+REPLAYED = ("sequence_wrap",)
+
 # ----------------------------------------------------------------------------
 # Case files
 # ----------------------------------------------------------------------------
@@ -494,6 +506,16 @@
         assert all(model.pack_ring(c) != model.pack_ring(model.RESET_CONFIG) for c in config_list)
 
 
+def check_replay(words, rings, inputs, outputs):
+    """A second pass of a replayed run repeats the first, numbers aside."""
+    assert not any(word & (model.CORE_RESET | model.SEARCH_RESET) for word in words)
+    twice = model.run_case(words * 2, rings, inputs * 2)
+    for first, second in zip(outputs, twice[len(words):]):
+        sequence = (first.result.sequence + len(words)) % model.SEQUENCE_MODULUS
+        assert second.result == first.result._replace(sequence=sequence)
+        assert second.prediction == first.prediction
+
+
 def hex_lines(words, digits):
     return "".join(f"{word:0{digits}x}\n" for word in words)
 
@@ -511,6 +533,8 @@
     meta = [len(specs), len(rings)] + [meta_word(spec) for spec in specs]
     outputs = model.run_case(meta[2:], rings, inputs)
     masks = [model.config_in_force(word, rings).mask for word in meta[2:]]
+    if name in REPLAYED:
+        check_replay(meta[2:], rings, inputs, outputs)
 
     files = {
         "meta.hex": hex_lines(meta, 8),
@@ -522,19 +546,20 @@
         "prd.hex": hex_lines((w for o in outputs for w in o.prediction), 8),
     }
     files = {file: HEADER + text for file, text in files.items()}
-    return files, masks, inputs, outputs
+    return files, meta[2:], masks, inputs, outputs
 
 
 def write_cases(folder, quiet):
     totals = Statistics()
     for name in RUNS:
-        files, masks, inputs, outputs = case_files(name)
+        files, words, masks, inputs, outputs = case_files(name)
         run_folder = folder / name
         run_folder.mkdir(parents=True, exist_ok=True)
         for file, text in files.items():
             (run_folder / file).write_text(text)
         statistics = Statistics()
         statistics.add(masks, inputs, outputs)
+        statistics.add_sequence(words, outputs)
         totals.merge(statistics)
         if not quiet:
             size = sum(len(text) for text in files.values())
@@ -619,6 +644,7 @@
         self.availability = set()
         self.masks = set()
         self.rules = set()
+        self.highest_sequence = 0
 
     def add(self, masks, inputs, outputs):
         counts = self.counts
@@ -644,6 +670,23 @@
             self.counts["winner small"] += sum(
                 abs(c - r) <= 8 for cr, rr in zip(target, reference) for c, r in zip(cr, rr))
 
+    def add_sequence(self, words, outputs):
+        """Restarts of the sequence number at core resets, and ring resets it passes."""
+        counts = self.counts
+        core_resets = model.CORE_RESET | model.SEARCH_RESET
+        for index in range(1, len(words)):
+            before = outputs[index - 1].result.sequence
+            after = outputs[index].result.sequence
+            if words[index] & core_resets:
+                assert after == 0
+                counts["sequence restarts"] += before > 0
+            else:
+                assert after == (before + 1) % model.SEQUENCE_MODULUS
+                if words[index] & model.RING_RESET:
+                    counts["sequence past ring resets"] += before > 0
+        self.highest_sequence = max([self.highest_sequence]
+                                    + [output.result.sequence for output in outputs])
+
     def count_search(self, search):
         counts = self.counts
         counts["partitions"] += 1
@@ -667,6 +710,7 @@
         self.availability |= other.availability
         self.masks |= other.masks
         self.rules |= other.rules
+        self.highest_sequence = max(self.highest_sequence, other.highest_sequence)
 
     def share(self):
         return 100.0 * self.counts["saturated"] / max(1, self.counts["residues"])
@@ -697,6 +741,9 @@
         print(f"availability   {len(self.availability)} of 16 combinations")
         print(f"masks          {len(self.masks)} of 16 configured")
         print(f"prediction     {len(self.rules)} partition and rule pairs")
+        print(f"sequence       {counts['sequence restarts']} restarts after a non-zero number, "
+              f"{counts['sequence past ring resets']} ring resets passed, "
+              f"highest {self.highest_sequence} before the bench replays")
 
     def require(self):
         """Coverage the cases promise; generation fails without it."""
@@ -706,6 +753,8 @@
         assert not missing, sorted(missing)
         assert 0 < self.counts["saturated"] < self.counts["residues"] // 4
         assert self.counts["ties won above 0"] > 0 and self.counts["mode ties"] > 0
+        assert self.counts["sequence restarts"] > 0
+        assert self.counts["sequence past ring resets"] > 0
 
 # ----------------------------------------------------------------------------
 # Main
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -216,9 +216,9 @@
                               ((0, 0),) * 9, 0)
     output = model.run_macroblock(model.window_beats(window), model.current_beats(current),
                                   model.pack_descriptor(fields),
-                                  model.Config(0, model.RESET_LAMBDA), ((0, 0), (0, 0)))
+                                  model.Config(0, model.RESET_LAMBDA), ((0, 0), (0, 0)), 7)
     result = output.result
-    assert result.mask == 0b0001 and result.mode == 0
+    assert result.mask == 0b0001 and result.mode == 0 and result.sequence == 7
     # zero SATD plus lambda 7 at QP 30 times two one-bit differences
     assert result.costs == [14] + [model.DISABLED_COST] * 3
     assert list(output.searches) == [P16]
@@ -242,28 +242,52 @@
     assert model.unpack_ring(ring) == model.Config(0b1010, lambdas)
 
 
+def fake_macroblock(seen):
+    def record(window, current, descriptor, config, left, sequence):
+        seen.append((config.mask, left, sequence))
+        return model.Macroblock(None, None, None, None, ((4, -8), (12, 16)))
+    return record
+
+
 def test_core_resets_in_a_run():
     seen = []
 
-    def record(window, current, descriptor, config, left):
-        seen.append((config.mask, left))
-        return model.Macroblock(None, None, None, None, ((4, -8), (12, 16)))
-
     configs = [model.pack_ring(model.Config(0b0110, (0,) * 52))]
     words = [0, 0, model.NO_CONFIG | model.SEARCH_RESET, 0,
              model.NO_CONFIG | model.CORE_RESET, model.RING_RESET]
     inputs = [model.MacroblockInput((), (), ())] * len(words)
     original = model.run_macroblock
-    model.run_macroblock = record
+    model.run_macroblock = fake_macroblock(seen)
     try:
         model.run_case(words, configs, inputs)
     finally:
         model.run_macroblock = original
 
+    # both core resets restart the sequence number, the ring reset does not
     zero = ((0, 0), (0, 0))
     moved = ((4, -8), (12, 16))
-    assert seen == [(0b0110, zero), (0b0110, moved), (0b1111, zero),
-                    (0b0110, moved), (0b1111, zero), (0b0110, moved)]
+    assert seen == [(0b0110, zero, 0), (0b0110, moved, 1), (0b1111, zero, 0),
+                    (0b0110, moved, 1), (0b1111, zero, 0), (0b0110, moved, 1)]
+
+
+def test_sequence_number_wraps():
+    seen = []
+    words = [model.NO_CONFIG] * 300
+    words[3] |= model.RING_RESET
+    words[290] |= model.CORE_RESET
+    inputs = [model.MacroblockInput((), (), ())] * len(words)
+    original = model.run_macroblock
+    model.run_macroblock = fake_macroblock(seen)
+    try:
+        model.run_case(words, [], inputs)
+    finally:
+        model.run_macroblock = original
+
+    sequence = [number for _, _, number in seen]
+    assert sequence[:5] == [0, 1, 2, 3, 4]
+    assert sequence[254:259] == [254, 255, 0, 1, 2]
+    assert sequence[288:292] == [32, 33, 0, 1]
+    assert sequence[-1] == 9
 
 # ----------------------------------------------------------------------------
 # Streams
@@ -272,13 +296,29 @@
 def test_result_round_trip():
     result = model.Result(mode=2, clamped=True, mask=0b0110,
                           costs=[model.DISABLED_COST, 65535, 1, model.DISABLED_COST],
-                          quadrants=((-149, -69), (152, 72), (-1, 0), (511, -512)))
+                          quadrants=((-149, -69), (152, 72), (-1, 0), (511, -512)),
+                          sequence=0xA5)
     beats = model.pack_result(result)
     assert beats[0] & 0xF == 0b0110 and (beats[0] >> 4) & 0xF == 0b0110
-    assert beats[0] >> 59 == 0 and beats[1] >> 60 == 0 and beats[2] >> 40 == 0
+    assert beats[0] >> 59 == 0 and beats[1] >> 60 == 0 and beats[2] >> 48 == 0
+    assert (beats[2] >> 40) & 0xFF == 0xA5
     assert model.unpack_result(beats) == result
 
 
+def test_sequence_number_field():
+    result = model.Result(mode=0, clamped=False, mask=0b0001,
+                          costs=[0] + [model.DISABLED_COST] * 3,
+                          quadrants=((0, 0),) * 4, sequence=255)
+    assert model.pack_result(result)[2] == 0xFF << 40
+    assert model.pack_result(result._replace(sequence=0))[2] == 0
+    try:
+        model.pack_result(result._replace(sequence=256))
+    except AssertionError:
+        pass
+    else:
+        raise AssertionError("sequence number 256 was packed")
+
+
 def test_descriptor_round_trip():
     fields = model.Descriptor(
         qp=63, available={"A": 1, "B": 0, "C": 1, "D": 0},
