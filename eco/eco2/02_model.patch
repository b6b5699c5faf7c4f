ECO 2: restart bit of descriptor beat 0 in the model, the case generator and the model checks

diff -ru a/model/fme_model.py b/model/fme_model.py
--- a/model/fme_model.py
+++ b/model/fme_model.py
@@ -368,7 +368,8 @@
 # Descriptor
 # ----------------------------------------------------------------------------
 
-Descriptor = namedtuple("Descriptor", "qp available b0 b1 c d vectors reserved")
+# reserved holds bit 7 of beat 0 in its bit 0 and bits 15:12 in its bits 4:1
+Descriptor = namedtuple("Descriptor", "qp available b0 b1 c d vectors restart reserved")
 
 
 def pack_integer_vector(vector):
@@ -393,8 +394,9 @@
              | flags["A"] << 8 | flags["B"] << 9 | flags["C"] << 10 | flags["D"] << 11
              | pack_neighbour_vector(descriptor.b0) << 16
              | pack_neighbour_vector(descriptor.b1) << 40)
-    # reserved bits [7:6] and [15:12] of beat 0
-    beat0 |= (descriptor.reserved & 0x3) << 6 | (descriptor.reserved >> 2 & 0xF) << 12
+    # restart in bit 6, reserved bits 7 and [15:12] of beat 0
+    beat0 |= int(descriptor.restart) << 6
+    beat0 |= (descriptor.reserved & 0x1) << 7 | (descriptor.reserved >> 1 & 0xF) << 12
     vectors = [pack_integer_vector(v) for v in descriptor.vectors]
     beat1 = (pack_neighbour_vector(descriptor.c)
              | pack_neighbour_vector(descriptor.d) << 24
@@ -421,10 +423,16 @@
         c=unpack_neighbour_vector(field(beat1, 0, 24)),
         d=unpack_neighbour_vector(field(beat1, 24, 24)),
         vectors=tuple(vectors),
-        reserved=field(beat0, 6, 2) | field(beat0, 12, 4) << 2,
+        restart=field(beat0, 6, 1),
+        reserved=field(beat0, 7, 1) | field(beat0, 12, 4) << 1,
     )
 
 
+def restarts_count(descriptor_words):
+    """Bit 6 of beat 0: the result carries 0 and the next ones count on from 1."""
+    return field(descriptor_words[0], 6, 1) == 1
+
+
 def clamp_vector(vector):
     x = max(-RANGE_X, min(RANGE_X, vector[0]))
     y = max(-RANGE_Y, min(RANGE_Y, vector[1]))
@@ -594,7 +602,7 @@
 
 def run_macroblock(window_words, current_words, descriptor_words, config, left, sequence):
     """One macroblock from its input beats; left is (A0, A1) of the previous result,
-    and sequence the result's number since the last core reset."""
+    and sequence the result's number."""
     window = unpack_window(window_words)
     current = unpack_current(current_words)
     descriptor = unpack_descriptor(descriptor_words)
@@ -633,6 +641,8 @@
 RING_RESET = 1 << 9
 UPDATE_IN_RESET = 1 << 10
 SEARCH_RESET = 1 << 11
+RING_RELEASE_DESCRIPTOR = 1 << 12
+RESULT_HOLD = 1 << 13
 
 MacroblockInput = namedtuple("MacroblockInput", "window current descriptor")
 
@@ -652,10 +662,14 @@
         # when the descriptor says so, and the sequence number starts again at
         # 0. A reset in the middle of the search discards that attempt before
         # its result leaves, and the macroblock is sent again. Ring resets and
-        # the update ignored during a core reset leave the core as it was.
+        # the update ignored during a core reset leave the core as it was. A
+        # restart in the descriptor gives its own result 0 and keeps the left
+        # neighbours.
         if word & (CORE_RESET | SEARCH_RESET):
             left = ((0, 0), (0, 0))
             sequence = 0
+        if restarts_count(macroblock.descriptor):
+            sequence = 0
         config = config_in_force(word, configs)
         output = run_macroblock(macroblock.window, macroblock.current,
                                 macroblock.descriptor, config, left, sequence)
diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -241,7 +241,7 @@
     c = c if flags["C"] else ignored_vector(rng)
     d = d if flags["D"] else ignored_vector(rng)
     return model.Descriptor(spec["qp"], flags, b0, b1, c, d, tuple(vectors),
-                            spec.get("reserved", 0))
+                            spec.get("restart", 0), spec.get("reserved", 0))
 
 # ----------------------------------------------------------------------------
 # Macroblock
@@ -317,35 +317,47 @@
                 "smooth", "detail", "stripes", "steps", "mixed")
     available = (ALL, ALL, B | C | D, A | C | D, A | B | D, A | B | C, ALL, A | B, C | D, ALL)
     specs = [default_spec(rng, t, a) for t, a in zip(textures, available)]
+
+    # a new slice in the middle of the load
+    specs[6]["restart"] = 1
     return specs, []
 
 
 def run_stalls(rng):
-    textures = ("detail", "flat", "steps", "smooth", "checker", "mixed")
-    available = (0, A, B, C, A | C, B | C)
+    textures = ("detail", "flat", "steps", "smooth", "checker", "mixed", "detail")
+    available = (0, A, B, C, A | C, B | C, ALL)
     specs = [default_spec(rng, t, a) for t, a in zip(textures, available)]
     specs[1]["qp"] = 5
+
+    # Restarts in a row and alone. The result stream is held before macroblocks
+    # 2 and 4 until the result buffer is full, so restarts wait in both entries.
+    for index in (2, 3, 5):
+        specs[index]["restart"] = 1
+    for index in (2, 4):
+        specs[index]["flags"] = model.RESULT_HOLD
     return specs, []
 
 
 def run_core_reset(rng):
     entries = [(0b1111, "ramp"), (0b1111, "random"), (0b1011, "large")]
     plan = [
-        (0, 0),
-        (0, 0),
-        (NO_CONFIG, model.CORE_RESET | model.UPDATE_IN_RESET),
-        (1, 0),
-        (2, model.CORE_RESET),
-        (2, 0),
-        (NO_CONFIG, model.CORE_RESET),
-        (1, 0),
-        (NO_CONFIG, model.SEARCH_RESET),
-        (0, 0),
+        (0, 0, 1),
+        (0, 0, 0),
+        (NO_CONFIG, model.CORE_RESET | model.UPDATE_IN_RESET, 0),
+        (1, 0, 1),
+        (2, model.CORE_RESET, 1),
+        (2, 0, 0),
+        (NO_CONFIG, model.CORE_RESET, 0),
+        (1, 0, 1),
+        (NO_CONFIG, model.SEARCH_RESET, 1),
+        (NO_CONFIG, 0, 1),
+        (0, 0, 0),
     ]
     specs = []
-    for config, flags in plan:
+    for config, flags, restart in plan:
         spec = default_spec(rng, rng.choice(("smooth", "detail", "steps")), ALL, config)
         spec["flags"] = flags
+        spec["restart"] = restart
         spec["motions"] = [(rng.randint(20, 60), rng.randint(-30, 30))] * 4
         specs.append(spec)
     return specs, configs(rng, entries)
@@ -353,18 +365,21 @@
 
 def run_ring_reset(rng):
     entries = [(0b1111, "random"), (0b0111, "ramp")]
+    at_release = model.RING_RESET | model.RING_RELEASE_DESCRIPTOR
     plan = [
-        (NO_CONFIG, 0),
-        (NO_CONFIG, model.RING_RESET),
-        (0, model.RING_RESET),
-        (0, 0),
-        (0, model.RING_RESET),
-        (1, 0),
+        (NO_CONFIG, 0, 0),
+        (NO_CONFIG, model.RING_RESET, 1),
+        (0, at_release, 1),
+        (0, 0, 0),
+        (0, at_release, 0),
+        (1, 0, 1),
+        (1, 0, 0),
     ]
     specs = []
-    for config, flags in plan:
+    for config, flags, restart in plan:
         spec = default_spec(rng, rng.choice(("smooth", "detail", "steps", "mixed")), ALL, config)
         spec["flags"] = flags
+        spec["restart"] = restart
         specs.append(spec)
     return specs, configs(rng, entries)
 
@@ -426,22 +441,25 @@
         spec["motions"] = [near(rng, motion, 6) for _ in range(4)]
         specs.append(spec)
 
-    # every vector out of range, extreme neighbours, reserved bits and QP above 51
+    # every vector out of range, extreme neighbours, restart, reserved bits and
+    # QP above 51
     spec = default_spec(rng, "smooth", ALL, 0)
     spec["vectors"] = [(-128, 0), (127, 0), (0, -128), (0, 127), (-38, -18), (38, 18),
                        (-128, -128), (127, 127), (-40, 19)]
     spec["motions"] = [(-148, 0), (148, 0), (0, 68), (148, 68)]
     spec["neighbours"] = "extreme"
-    spec["reserved"] = 0x3F
+    spec["restart"] = 1
+    spec["reserved"] = 0x1F
     spec["qp"] = 63
     specs.append(spec)
 
-    # every vector at a limit but none beyond, so the clamped flag stays low
+    # every vector at a limit but none beyond, so the clamped flag stays low, and
+    # every reserved bit set without the restart, so the count goes on
     spec = default_spec(rng, "steps", ALL, 0)
     spec["vectors"] = [(37, 0), (-37, 0), (0, 17), (0, -17), (37, 17), (-37, -17),
                        (37, -17), (-37, 17), (0, 0)]
     spec["motions"] = [(148, 0), (-148, 0), (0, 68), (0, -68)]
-    spec["reserved"] = 0x15
+    spec["reserved"] = 0x1F
     specs.append(spec)
     return specs, configs(rng, entries)
 
@@ -491,12 +509,20 @@
     """Configuration indices the bench can honour."""
     since_reset = NO_CONFIG
     core_resets = model.CORE_RESET | model.SEARCH_RESET
-    for spec in specs:
+    for position, spec in enumerate(specs):
         index = spec["config"]
         flags = spec.get("flags", 0)
         assert index == NO_CONFIG or index < len(config_list)
         assert flags & core_resets != core_resets, spec
         assert not flags & model.UPDATE_IN_RESET or flags & core_resets
+        # the descriptor at a ring reset's release needs that reset alone
+        if flags & model.RING_RELEASE_DESCRIPTOR:
+            assert flags & model.RING_RESET and not flags & core_resets, spec
+        # a held result stream needs two results and a third macroblock that waits
+        if flags & model.RESULT_HOLD:
+            assert position + 2 < len(specs), spec
+            assert not any(later.get("flags", 0) & core_resets
+                           for later in specs[position:position + 3])
         if flags & core_resets:
             since_reset = NO_CONFIG
         # the reset values come back only with a core reset
@@ -507,14 +533,24 @@
 
 
 def check_replay(words, rings, inputs, outputs):
-    """A second pass of a replayed run repeats the first, numbers aside."""
+    """A second pass of a replayed run repeats the first, numbers aside, also when
+    the testbench sets the restart bit in a descriptor of the second pass."""
     assert not any(word & (model.CORE_RESET | model.SEARCH_RESET) for word in words)
+    assert not any(model.restarts_count(m.descriptor) for m in inputs)
     twice = model.run_case(words * 2, rings, inputs * 2)
     for first, second in zip(outputs, twice[len(words):]):
         sequence = (first.result.sequence + len(words)) % model.SEQUENCE_MODULUS
         assert second.result == first.result._replace(sequence=sequence)
         assert second.prediction == first.prediction
 
+    beats = list(inputs[0].descriptor)
+    beats[0] |= 1 << 6
+    restarted = [inputs[0]._replace(descriptor=tuple(beats))] + list(inputs[1:])
+    twice = model.run_case(words * 2, rings, list(inputs) + restarted)
+    for index, (first, second) in enumerate(zip(outputs, twice[len(words):])):
+        assert second.result == first.result._replace(sequence=index)
+        assert second.prediction == first.prediction
+
 
 def hex_lines(words, digits):
     return "".join(f"{word:0{digits}x}\n" for word in words)
@@ -559,7 +595,7 @@
             (run_folder / file).write_text(text)
         statistics = Statistics()
         statistics.add(masks, inputs, outputs)
-        statistics.add_sequence(words, outputs)
+        statistics.add_sequence(words, inputs, outputs)
         totals.merge(statistics)
         if not quiet:
             size = sum(len(text) for text in files.values())
@@ -670,20 +706,45 @@
             self.counts["winner small"] += sum(
                 abs(c - r) <= 8 for cr, rr in zip(target, reference) for c, r in zip(cr, rr))
 
-    def add_sequence(self, words, outputs):
-        """Restarts of the sequence number at core resets, and ring resets it passes."""
+    def add_sequence(self, words, inputs, outputs):
+        """Where the sequence number starts again at core resets and restart
+        descriptors, and what it passes."""
         counts = self.counts
         core_resets = model.CORE_RESET | model.SEARCH_RESET
-        for index in range(1, len(words)):
-            before = outputs[index - 1].result.sequence
+        restarts = [model.restarts_count(m.descriptor) for m in inputs] + [False]
+        assert outputs[0].result.sequence == 0
+        for index in range(len(words)):
+            word = words[index]
             after = outputs[index].result.sequence
-            if words[index] & core_resets:
+            before = outputs[index - 1].result.sequence if index > 0 else 0
+            reset = index == 0 or word & core_resets
+            fields = model.unpack_descriptor(inputs[index].descriptor)
+            if reset or restarts[index]:
                 assert after == 0
-                counts["sequence restarts"] += before > 0
             else:
                 assert after == (before + 1) % model.SEQUENCE_MODULUS
-                if words[index] & model.RING_RESET:
-                    counts["sequence past ring resets"] += before > 0
+            if index > 0 and word & core_resets:
+                counts["sequence restarts"] += before > 0
+            if index > 0 and word & model.RING_RESET and not restarts[index]:
+                counts["sequence past ring resets"] += before > 0
+            if restarts[index]:
+                counts["restarts"] += 1
+                counts["restarts after a non-zero number"] += not reset and before > 0
+                counts["restarts in a row"] += index > 0 and not reset and restarts[index - 1]
+                counts["restarts first after a core reset"] += bool(reset)
+                counts["restarts at a ring reset release"] += bool(
+                    word & model.RING_RELEASE_DESCRIPTOR)
+            if fields.reserved == 0x1F and not restarts[index]:
+                counts["reserved bits without restart"] += 1
+            if word & model.RESULT_HOLD:
+                counts["restarts in a full result buffer"] += restarts[index] + restarts[index + 1]
+            if word & model.RING_RELEASE_DESCRIPTOR and restarts[index - 1]:
+                counts["ring resets in restart traffic"] += 1
+            if word & model.CORE_RESET and restarts[index]:
+                counts["core resets with a restart descriptor in"] += 1
+            if word & model.SEARCH_RESET:
+                counts["core resets with a restart descriptor in"] += (restarts[index]
+                                                                       + restarts[index + 1])
         self.highest_sequence = max([self.highest_sequence]
                                     + [output.result.sequence for output in outputs])
 
@@ -741,9 +802,18 @@
         print(f"availability   {len(self.availability)} of 16 combinations")
         print(f"masks          {len(self.masks)} of 16 configured")
         print(f"prediction     {len(self.rules)} partition and rule pairs")
-        print(f"sequence       {counts['sequence restarts']} restarts after a non-zero number, "
+        print(f"sequence       {counts['sequence restarts']} core resets after a non-zero number, "
               f"{counts['sequence past ring resets']} ring resets passed, "
               f"highest {self.highest_sequence} before the bench replays")
+        print(f"restart        {counts['restarts']} descriptors, "
+              f"{counts['restarts after a non-zero number']} after a non-zero number, "
+              f"{counts['restarts in a row']} in a row, "
+              f"{counts['restarts first after a core reset']} first after a core reset, "
+              f"{counts['restarts at a ring reset release']} at a ring reset's release")
+        print(f"               {counts['restarts in a full result buffer']} in a full result buffer, "
+              f"{counts['ring resets in restart traffic']} ring resets and "
+              f"{counts['core resets with a restart descriptor in']} core resets in restart "
+              f"traffic, {counts['reserved bits without restart']} with reserved bits alone")
 
     def require(self):
         """Coverage the cases promise; generation fails without it."""
@@ -755,6 +825,12 @@
         assert self.counts["ties won above 0"] > 0 and self.counts["mode ties"] > 0
         assert self.counts["sequence restarts"] > 0
         assert self.counts["sequence past ring resets"] > 0
+        for name in ("restarts after a non-zero number", "restarts in a row",
+                     "restarts first after a core reset", "restarts at a ring reset release",
+                     "restarts in a full result buffer", "ring resets in restart traffic",
+                     "core resets with a restart descriptor in",
+                     "reserved bits without restart"):
+            assert self.counts[name] > 0, name
 
 # ----------------------------------------------------------------------------
 # Main
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -135,7 +135,7 @@
                c=(28, 3), d=(36, 4)):
     fields = model.Descriptor(
         qp=0, available={name: int(name in available) for name in "ABCD"},
-        b0=b0, b1=b1, c=c, d=d, vectors=((0, 0),) * 9, reserved=0)
+        b0=b0, b1=b1, c=c, d=d, vectors=((0, 0),) * 9, restart=0, reserved=0)
     return model.macroblock_neighbours(fields, (a0, a1))
 
 
@@ -213,7 +213,7 @@
     window = [[(7 * x + 3 * y) % 256 for x in range(96)] for y in range(56)]
     current = [row[40:56] for row in window[20:36]]
     fields = model.Descriptor(30, dict.fromkeys("ABCD", 0), (0, 0), (0, 0), (0, 0), (0, 0),
-                              ((0, 0),) * 9, 0)
+                              ((0, 0),) * 9, 0, 0)
     output = model.run_macroblock(model.window_beats(window), model.current_beats(current),
                                   model.pack_descriptor(fields),
                                   model.Config(0, model.RESET_LAMBDA), ((0, 0), (0, 0)), 7)
@@ -242,6 +242,26 @@
     assert model.unpack_ring(ring) == model.Config(0b1010, lambdas)
 
 
+def plain_input(beat0=0):
+    return model.MacroblockInput((), (), (beat0, 0, 0, 0))
+
+
+def restart_input():
+    return plain_input(1 << 6)
+
+
+def run_numbers(words, inputs, configs=()):
+    """Sequence numbers that run_case hands to each macroblock."""
+    seen = []
+    original = model.run_macroblock
+    model.run_macroblock = fake_macroblock(seen)
+    try:
+        model.run_case(words, list(configs), inputs)
+    finally:
+        model.run_macroblock = original
+    return [number for _, _, number in seen]
+
+
 def fake_macroblock(seen):
     def record(window, current, descriptor, config, left, sequence):
         seen.append((config.mask, left, sequence))
@@ -255,7 +275,7 @@
     configs = [model.pack_ring(model.Config(0b0110, (0,) * 52))]
     words = [0, 0, model.NO_CONFIG | model.SEARCH_RESET, 0,
              model.NO_CONFIG | model.CORE_RESET, model.RING_RESET]
-    inputs = [model.MacroblockInput((), (), ())] * len(words)
+    inputs = [plain_input()] * len(words)
     original = model.run_macroblock
     model.run_macroblock = fake_macroblock(seen)
     try:
@@ -271,23 +291,65 @@
 
 
 def test_sequence_number_wraps():
-    seen = []
     words = [model.NO_CONFIG] * 300
     words[3] |= model.RING_RESET
     words[290] |= model.CORE_RESET
-    inputs = [model.MacroblockInput((), (), ())] * len(words)
+    sequence = run_numbers(words, [plain_input()] * len(words))
+    assert sequence[:5] == [0, 1, 2, 3, 4]
+    assert sequence[254:259] == [254, 255, 0, 1, 2]
+    assert sequence[288:292] == [32, 33, 0, 1]
+    assert sequence[-1] == 9
+
+def test_restart_bit():
+    # bit 6 alone restarts, bit 7 and bits 15:12 are reserved and ignored
+    assert model.restarts_count((1 << 6, 0, 0, 0))
+    assert not model.restarts_count((1 << 7 | 0xF << 12 | 0x3F | 0xF << 8, 0, 0, 0))
+    assert model.restarts_count((~0 & (1 << 64) - 1, 0, 0, 0))
+    assert not model.restarts_count((0, 1 << 6, 1 << 6, 1 << 6))
+
+
+def test_restart_in_traffic():
+    words = [model.NO_CONFIG] * 12
+    words[7] |= model.RING_RESET
+    words[9] |= model.CORE_RESET
+    inputs = [plain_input()] * len(words)
+
+    # first result, a later one, two in a row, one after a ring reset, and one
+    # right after a core reset; reserved bits alone change nothing
+    for index in (0, 3, 5, 6, 7, 9):
+        inputs[index] = restart_input()
+    inputs[2] = plain_input(1 << 7 | 0xF << 12)
+    assert run_numbers(words, inputs) == [0, 1, 2, 0, 1, 0, 0, 0, 1, 0, 1, 2]
+
+
+def test_restart_at_the_wrap():
+    inputs = [plain_input()] * 520
+    inputs[255] = restart_input()
+    inputs[512] = restart_input()
+    sequence = run_numbers([model.NO_CONFIG] * len(inputs), inputs)
+    assert sequence[253:258] == [253, 254, 0, 1, 2]
+    assert sequence[509:515] == [254, 255, 0, 0, 1, 2]
+
+    # a restart where the count wraps anyway gives the same numbers
+    inputs = [plain_input()] * 258
+    plain = run_numbers([model.NO_CONFIG] * 258, inputs)
+    inputs[256] = restart_input()
+    assert run_numbers([model.NO_CONFIG] * 258, inputs) == plain
+    assert plain[254:] == [254, 255, 0, 1]
+
+
+def test_restart_keeps_left_neighbours():
+    seen = []
+    words = [model.NO_CONFIG] * 3
+    inputs = [plain_input(), restart_input(), plain_input()]
     original = model.run_macroblock
     model.run_macroblock = fake_macroblock(seen)
     try:
         model.run_case(words, [], inputs)
     finally:
         model.run_macroblock = original
-
-    sequence = [number for _, _, number in seen]
-    assert sequence[:5] == [0, 1, 2, 3, 4]
-    assert sequence[254:259] == [254, 255, 0, 1, 2]
-    assert sequence[288:292] == [32, 33, 0, 1]
-    assert sequence[-1] == 9
+    moved = ((4, -8), (12, 16))
+    assert seen == [(0b1111, ((0, 0), (0, 0)), 0), (0b1111, moved, 0), (0b1111, moved, 1)]
 
 # ----------------------------------------------------------------------------
 # Streams
@@ -323,10 +385,19 @@
     fields = model.Descriptor(
         qp=63, available={"A": 1, "B": 0, "C": 1, "D": 0},
         b0=(-2048, 2047), b1=(3, -5), c=(0, -1), d=(17, 18),
-        vectors=tuple((i - 128, 127 - i) for i in range(9)), reserved=0x3F)
+        vectors=tuple((i - 128, 127 - i) for i in range(9)), restart=1, reserved=0x1F)
     beats = model.pack_descriptor(fields)
     assert beats[0] & 0x3F == 63 and (beats[0] >> 8) & 0xF == 0b0101
+    assert (beats[0] >> 6) & 0x3 == 0b11 and (beats[0] >> 12) & 0xF == 0xF
+    assert model.unpack_descriptor(beats) == fields
+
+    # bit 6 is the restart, bit 7 and bits 15:12 the reserved field
+    fields = fields._replace(restart=0, reserved=0b10101)
+    beats = model.pack_descriptor(fields)
+    assert (beats[0] >> 6) & 0x3 == 0b10 and (beats[0] >> 12) & 0xF == 0b1010
     assert model.unpack_descriptor(beats) == fields
+    fields = fields._replace(restart=1, reserved=0)
+    assert model.pack_descriptor(fields)[0] & 0xF0C0 == 1 << 6
 
 
 def test_stream_layouts():
