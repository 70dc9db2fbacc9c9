--- a/model/README.rst
+++ b/model/README.rst
@@ -6,8 +6,9 @@
 with their alignment markers, skews and interleaves them onto the four line
 lanes, and computes for each codeword the syndromes, the partial syndromes of
 the four partitions and the spine's weighted sum. It poisons the codewords in
-error and forms the host lane words. It also derives the deskew margin, the
-superframe grid and the cycles of a main reset's release and of ring writes.
+error, or every codeword under the forced poison of release 1.1, and forms the
+host lane words. It also derives the deskew margin, the superframe grid and
+the cycles of a main reset's release, of ring writes and of ``CONTROL`` loads.
 The model uses the Python 3 standard library only.
 
 1 Functions
@@ -30,8 +31,12 @@
      - Lanes of an encoded pair, with markers in symbols k = 0 to 3 if asked
    * - ``partial_syndromes``, ``spine_weight``, ``combine``
      - U_j(p) of A and B for partition p, the weight alpha^(2j(3-p)), and the weighted sum
-   * - ``pair_errors``, ``poison``, ``check_pair``
-     - Error flags of A and B, and the lanes with the parity of each codeword in error inverted
+   * - ``pair_errors``, ``poison_flags``, ``poison``, ``check_pair``
+     - Error flags of A and B, the poison decision, and the lanes with the parity of each poisoned codeword inverted. With ``poison_all`` (release 1.1, default off) both codewords are poisoned.
+   * - ``counter_steps``
+     - Steps of ``POISON_COUNT`` and ``CODEWORD_COUNT`` for one decided pair
+   * - ``control_write``, ``control_read``
+     - ``poison_enable`` and ``poison_all`` from a ``CONTROL`` write, and the value read back
    * - ``rx_words``, ``recover_lanes``
      - 400-bit receive words for a slot map and per-lane skew, and the marker search and deskew of such words, from a first word taken
    * - ``tx_words``
@@ -40,6 +45,8 @@
      - First receive word taken after a main reset, and the pair from which the block sends after it
    * - ``write_cycle``
      - ``ring_clk`` cycle in which a node performs a write, from the cycle in which its data word was taken
+   * - ``control_applies``, ``first_forced_parity_edge``
+     - Whether a pair's decision uses a ``CONTROL`` value loaded at a given ``clk`` edge, and the transmit edge of the first parity bits on a lane of the first pair that does
    * - ``deskew_margin``, ``buffer_timing``
      - Read offset, read source and overwrite margin for each of the 25 bit phases of a skew
    * - ``superframe_table``, ``superframe_parity_masks``
@@ -62,9 +69,10 @@
    * - ``rx_words.hex``
      - 1632 receive words of 400 bits, one period of the received lanes with the slot map and skews given in its header. Streamed in a loop, it is a continuous line signal.
 
-The expected lanes assume ``CONTROL.poison_enable`` set and the number of
-syndromes in the header. ``gen_vectors.py --syndromes N`` writes the files
-for another N, and ``--check`` compares them with the generator.
+The expected lanes assume ``CONTROL.poison_enable`` set, ``poison_all``
+clear and the number of syndromes in the header.
+``gen_vectors.py --syndromes N`` writes the files for another N, and
+``--check`` compares them with the generator.
 
 3 Tests
 -------
@@ -73,7 +81,8 @@
 They check the field and the encoder against an independent long division,
 the symbol distribution against a round robin of the interleaved stream, the
 partition sum against the direct syndromes, detection of every single-symbol
-error and of weight-30 errors, poisoning, the line and host bit order, the
+error and of weight-30 errors, poisoning, forced poison with its counters,
+``CONTROL`` fields and load edge, the line and host bit order, the
 deskew margin, the superframe grid, the reset release and ring write
 timing, and both vector files.
 
--- a/model/belluno_model.py
+++ b/model/belluno_model.py
@@ -48,6 +48,14 @@
 RELEASE_RESET_MIN  = 32
 RING_NODE_CYCLES   = 2
 
+# CONTROL register, bit 1 (poison_all) from release 1.1
+CONTROL_RESET      = 0x0001
+
+# Poison pipeline in clk edges. A pair's decision cycle starts at edge E+1;
+# the transmit flop takes its first parity word at E+4.
+LANE_DELAY_CYCLES    = 6
+DECISION_TO_TRANSMIT = 3
+
 # ============================================================================
 # GF(2^10)
 # ============================================================================
@@ -304,17 +312,40 @@
 # ============================================================================
 
 
-def poison(lanes, errors, enable=True):
+def poison_flags(errors, enable=True, poison_all=False):
+    # Forced poison marks both codewords, in error or not
+    return tuple(bool((enable and error) or poison_all) for error in errors)
+
+
+def poison(lanes, errors, enable=True, poison_all=False):
     # errors[0] for codeword A (even lanes), errors[1] for B (odd lanes)
-    if not enable:
-        return list(lanes)
-    return [bits ^ parity_mask(lane) if errors[lane % 2] else bits
+    flags = poison_flags(errors, enable, poison_all)
+    return [bits ^ parity_mask(lane) if flags[lane % 2] else bits
             for lane, bits in enumerate(lanes)]
 
 
-def check_pair(lanes, count=NUM_SYNDROMES, enable=True):
+def check_pair(lanes, count=NUM_SYNDROMES, enable=True, poison_all=False):
     errors = pair_errors(lanes, count)
-    return poison(lanes, errors, enable), errors
+    return poison(lanes, errors, enable, poison_all), errors
+
+
+def counter_steps(errors):
+    # POISON_COUNT and CODEWORD_COUNT steps of one decided pair. Forced
+    # poison adds nothing, since only codewords in error are counted.
+    return sum(1 for error in errors if error), 2
+
+# ============================================================================
+# CONTROL register
+# ============================================================================
+
+
+def control_write(data):
+    # One write sets poison_enable (bit 0) and poison_all (bit 1) together
+    return bool(data & 1), bool(data >> 1 & 1)
+
+
+def control_read(enable, poison_all):
+    return int(enable) | int(poison_all) << 1
 
 # ============================================================================
 # Lane streams, receive interleave and transmit interleave
@@ -555,7 +586,7 @@
     return rows
 
 # ============================================================================
-# Reset release and ring write timing
+# Reset release, ring writes and CONTROL loads
 # ============================================================================
 
 
@@ -574,6 +605,24 @@
     return found + 2 * interval + SUPERFRAME_PAIRS
 
 
+def control_applies(decision_edge, load_edge):
+    # decision_edge starts the pair's decision cycle, load_edge is the clk
+    # edge at which the configuration shadow takes a new CONTROL value
+    return decision_edge >= load_edge
+
+
+def first_forced_parity_edge(load_edge, decisions, lane):
+    # Transmit edge of the first parity bits on a lane of the first pair that
+    # uses the value loaded at load_edge. decisions holds (decision edge,
+    # pair number in the superframe) in order. The word two before a pair's
+    # last leaves DECISION_TO_TRANSMIT edges after the decision; where the
+    # parity starts in the next word, its first bits leave one edge later.
+    edge, pair = min(entry for entry in decisions if control_applies(entry[0], load_edge))
+    end_cycle = superframe_position(PAIR_BITS * pair + PAIR_BITS - 1)[0]
+    parity_cycle = superframe_position(PAIR_BITS * pair + parity_bit_range(lane)[0])[0]
+    return edge + DECISION_TO_TRANSMIT + 2 - (end_cycle - parity_cycle)
+
+
 def write_cycle(data_cycle, node_position):
     # Cycle in which a node performs a write whose data word was taken on
     # ring_in in data_cycle, with the ring not stalled. The spine is at
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -332,6 +332,43 @@
         self.assertEqual(flags, (True, False))
         self.assertEqual(model.pair_errors(model.poison(sent, (True, True))), (True, True))
 
+
+class ForcedPoisonTest(unittest.TestCase):
+
+    def test_every_codeword_is_poisoned(self):
+        rng = random.Random(18)
+        sent = random_pair(rng)
+        for flags in [(False, False), (True, False), (False, True), (True, True)]:
+            for enable in (False, True):
+                released = model.poison(sent, flags, enable)
+                self.assertEqual(model.poison(sent, flags, enable, poison_all=False), released)
+                forced = model.poison(sent, flags, enable, poison_all=True)
+                for lane in range(16):
+                    self.assertEqual(forced[lane] ^ sent[lane], model.parity_mask(lane))
+                    expected = model.parity_mask(lane) if enable and flags[lane % 2] else 0
+                    self.assertEqual(released[lane] ^ sent[lane], expected)
+
+    def test_counters_see_only_codewords_in_error(self):
+        rng = random.Random(19)
+        sent = random_pair(rng)
+        result, errors = model.check_pair(sent, enable=False, poison_all=True)
+        self.assertEqual(errors, (False, False))
+        self.assertEqual(model.counter_steps(errors), (0, 2))
+        self.assertEqual(model.pair_errors(result), (True, True))
+        received = list(sent)
+        received[9] ^= 1 << 200
+        result, errors = model.check_pair(received, poison_all=True)
+        self.assertEqual(errors, (False, True))
+        self.assertEqual(model.counter_steps(errors), (1, 2))
+        self.assertEqual(result, model.poison(received, (True, True)))
+
+    def test_control_register(self):
+        self.assertEqual(model.control_write(model.CONTROL_RESET), (True, False))
+        for data in (0x0000, 0x0001, 0x0002, 0x0003, 0xFFFC, 0xFFFE, 0x8001):
+            fields = model.control_write(data)
+            self.assertEqual(fields, (bool(data & 1), bool(data & 2)))
+            self.assertEqual(model.control_read(*fields), data & 3)
+
 # ============================================================================
 # Physical lanes
 # ============================================================================
@@ -622,6 +659,30 @@
         for release, expected in ((97, 27), (98, 38), (396, 38), (397, 49)):
             self.assertEqual(model.alignment_pair_after_reset(markers, release, 11), expected)
 
+    def test_control_load_edge(self):
+        # Parity reaches the transmit flop when the decision does
+        rows = model.superframe_table()
+        words_before_end = max(row["parity_words_before_end"] for row in rows)
+        self.assertEqual(model.DECISION_TO_TRANSMIT,
+                         model.LANE_DELAY_CYCLES - words_before_end - 1)
+
+        # Decision cycles start one edge after each pair's last word
+        decisions = [(136 * frame + row["end_cycle"] + 1, row["pair"]) for frame in range(3) for row in rows]
+        for load in range(decisions[0][0] + 1, decisions[-2][0] + 1):
+            old = [edge for edge, _ in decisions if not model.control_applies(edge, load)]
+            self.assertLessEqual(old[-1] + 1, load)
+            self.assertLessEqual(old[-1] + model.DECISION_TO_TRANSMIT, load + 2)
+            for lane in (0, model.LANES - 1):
+                first = model.first_forced_parity_edge(load, decisions, lane)
+                self.assertGreaterEqual(first, load + 3)
+                self.assertLessEqual(first, load + 31)
+        self.assertTrue(model.control_applies(100, 100))
+        self.assertFalse(model.control_applies(99, 100))
+        # Lanes 4 to 15 of pairs 0 and 1 carry parity in the word two before
+        # the last; every other pair and lane starts it one word later.
+        for pair, lane, offset in ((0, 15, 3), (1, 15, 3), (2, 15, 4), (4, 15, 4), (0, 0, 4), (3, 0, 4)):
+            self.assertEqual(model.first_forced_parity_edge(100, [(99, 0), (126, pair)], lane), 126 + offset)
+
     def test_ring_writes(self):
         # A write to partition p, p two-word messages, then a write to the
         # spine, sent back to back from cycle 0 on
