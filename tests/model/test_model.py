#!/usr/bin/env python3
# ============================================================================
# test_model.py: tests of the Belluno-FEC reference model
# ============================================================================

import importlib.util
import math
import os
import random
import sys
import unittest

sys.dont_write_bytecode = True
ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import belluno_model as model  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
_spec = importlib.util.spec_from_file_location("gen_vectors", os.path.join(CASES, "gen_vectors.py"))
gen_vectors = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(gen_vectors)

# ============================================================================
# Independent arithmetic
# ============================================================================


def slow_mul(a, b):
    # Carry-less product reduced by x^10 + x^3 + 1
    product = 0
    for bit in range(10):
        if b >> bit & 1:
            product ^= a << bit
    for bit in range(18, 9, -1):
        if product >> bit & 1:
            product ^= 0x409 << (bit - 10)
    return product


def slow_power(a, exponent):
    result = 1
    for _ in range(exponent):
        result = slow_mul(result, a)
    return result


def evaluate_codeword(codeword, x):
    # Symbol 0 is the highest degree
    result = 0
    for symbol in codeword:
        result = slow_mul(result, x) ^ symbol
    return result


def long_division_parity(message, generator):
    # Remainder of m(x) x^30 by g(x), highest degree first
    dividend = list(message) + [0] * 30
    divisor = generator[::-1]
    for index in range(len(message)):
        factor = dividend[index]
        if factor:
            for offset, coefficient in enumerate(divisor):
                dividend[index + offset] ^= slow_mul(factor, coefficient)
    return dividend[len(message):]


def random_codeword(rng):
    return model.rs_encode([rng.randrange(1024) for _ in range(model.MESSAGE_LENGTH)])


def random_pair(rng):
    return model.distribute(random_codeword(rng), random_codeword(rng))


def error_lanes(errors_a, errors_b):
    zero = [0] * model.CODE_LENGTH
    codeword_a = list(zero)
    codeword_b = list(zero)
    for index, value in errors_a.items():
        codeword_a[index] = value
    for index, value in errors_b.items():
        codeword_b[index] = value
    return model.distribute(codeword_a, codeword_b)


def read_hex_file(name):
    comments = []
    words = []
    with open(os.path.join(CASES, name)) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("//"):
                comments.append(line)
            elif line:
                words.append(int(line, 16))
    return comments, words

# ============================================================================
# Field
# ============================================================================


class FieldTest(unittest.TestCase):

    def test_alpha_is_primitive_root_of_the_field_polynomial(self):
        self.assertEqual(model.EXP[10], 0b1001)
        self.assertEqual(len(set(model.EXP[:1023])), 1023)
        self.assertNotIn(0, model.EXP[:1023])
        self.assertEqual(model.alpha_power(1023), 1)

    def test_multiply_matches_carry_less_product(self):
        rng = random.Random(1)
        for _ in range(2000):
            a = rng.randrange(1024)
            b = rng.randrange(1024)
            self.assertEqual(model.gf_mul(a, b), slow_mul(a, b))
        for a in range(1, 1024):
            self.assertEqual(slow_mul(a, model.gf_inverse(a)), 1)

# ============================================================================
# Code
# ============================================================================


class CodeTest(unittest.TestCase):

    def test_generator_roots(self):
        generator = model.GENERATOR
        self.assertEqual(len(generator), 31)
        self.assertEqual(generator[30], 1)
        for j in range(30):
            self.assertEqual(model.poly_eval(generator, slow_power(2, j)), 0)
        self.assertNotEqual(model.poly_eval(generator, slow_power(2, 30)), 0)

    def test_encoder_is_systematic_and_matches_long_division(self):
        rng = random.Random(2)
        for _ in range(6):
            message = [rng.randrange(1024) for _ in range(model.MESSAGE_LENGTH)]
            codeword = model.rs_encode(message)
            self.assertEqual(len(codeword), 544)
            self.assertEqual(codeword[:514], message)
            self.assertEqual(codeword[514:], long_division_parity(message, model.GENERATOR))

    def test_syndromes_match_evaluation(self):
        rng = random.Random(3)
        codeword = random_codeword(rng)
        for j in range(31):
            self.assertEqual(evaluate_codeword(codeword, slow_power(2, j)) == 0, j < 30)
        word = [rng.randrange(1024) for _ in range(544)]
        expected = [evaluate_codeword(word, slow_power(2, j)) for j in range(30)]
        self.assertEqual(model.syndromes(word), expected)
        self.assertEqual(model.syndromes(codeword), [0] * 30)

# ============================================================================
# Distribution and markers
# ============================================================================


class DistributionTest(unittest.TestCase):

    def test_round_robin_of_the_interleaved_stream(self):
        rng = random.Random(4)
        codeword_a = random_codeword(rng)
        codeword_b = random_codeword(rng)
        stream = []
        for index in range(544):
            stream.extend([codeword_a[index], codeword_b[index]])
        dealt = [0] * 16
        for n, symbol in enumerate(stream):
            dealt[n % 16] |= symbol << (10 * (n // 16))
        lanes = model.distribute(codeword_a, codeword_b)
        self.assertEqual(lanes, dealt)
        for h in range(8):
            for k in range(68):
                self.assertEqual(model.lane_symbol(lanes[2 * h], k), codeword_a[8 * k + h])
                self.assertEqual(model.lane_symbol(lanes[2 * h + 1], k), codeword_b[8 * k + h])
        self.assertEqual(model.collect(lanes), (codeword_a, codeword_b))

    def test_parity_lane_bits(self):
        total = 0
        for lane in range(16):
            derived = 0
            for k in range(68):
                codeword, index = model.lane_symbol_source(lane, k)
                self.assertEqual(codeword, lane % 2)
                if index >= 514:
                    derived |= 0x3FF << (10 * k)
                    total += 1
            self.assertEqual(derived, model.parity_mask(lane))
            first = 650 if lane < 4 else 640
            self.assertEqual(model.parity_mask(lane), ((1 << (680 - first)) - 1) << first)
        self.assertEqual(total, 60)

    def test_marker_layout(self):
        rng = random.Random(5)
        message_a = [rng.randrange(1024) for _ in range(514)]
        message_b = [rng.randrange(1024) for _ in range(514)]
        lanes = model.encode_pair(message_a, message_b, marker=True)
        for lane, bits in enumerate(lanes):
            self.assertEqual(bits & 0xFFFFFFFF, 0xB52E6C1D)
            self.assertEqual((bits >> 32) & 0xF, lane)
            self.assertEqual((bits >> 36) & 0xF, 15 - lane)
        codeword_a, codeword_b = model.collect(lanes)
        self.assertEqual(model.syndromes(codeword_a), [0] * 30)
        self.assertEqual(model.syndromes(codeword_b), [0] * 30)
        self.assertEqual(model.pair_errors(lanes), (False, False))

# ============================================================================
# Partition decomposition
# ============================================================================


class PartitionTest(unittest.TestCase):

    def test_weighted_partials_sum_to_syndromes(self):
        rng = random.Random(6)
        for trial in range(12):
            lanes = [rng.getrandbits(680) for _ in range(16)]
            codeword_a, codeword_b = model.collect(lanes)
            direct = (model.syndromes(codeword_a), model.syndromes(codeword_b))
            partials = [model.partial_syndromes(lanes, p) for p in range(4)]
            for codeword in range(2):
                for j in range(30):
                    total = 0
                    for p in range(4):
                        weight = slow_power(2, (2 * j * (3 - p)) % 1023)
                        self.assertEqual(model.spine_weight(j, p), weight)
                        total ^= slow_mul(weight, partials[p][codeword][j])
                    self.assertEqual(total, direct[codeword][j])
            self.assertEqual(model.pair_syndromes(lanes), direct)
            if trial < 3:
                for p in range(4):
                    self.assertEqual(model.partial_syndromes_horner(lanes, p), partials[p])

    def test_partials_read_even_lanes_for_a_and_odd_lanes_for_b(self):
        for lane in range(16):
            lanes = [0] * 16
            lanes[lane] = 1 << 300
            for p in range(4):
                partial_a, partial_b = model.partial_syndromes(lanes, p)
                own = p == lane // 4
                self.assertEqual(any(partial_a), own and lane % 2 == 0)
                self.assertEqual(any(partial_b), own and lane % 2 == 1)

    def test_common_factor_keeps_the_zero_test(self):
        rng = random.Random(7)
        lanes = [rng.getrandbits(680) for _ in range(16)]
        extra = 16
        partials = [model.partial_syndromes(lanes, p, extra_degree=extra) for p in range(4)]
        combined = model.combine([partial[0] for partial in partials])
        direct = model.syndromes(model.collect(lanes)[0])
        for j in range(30):
            self.assertEqual(combined[j], model.gf_mul(model.alpha_power(j * extra), direct[j]))

    def test_wrong_distribution_or_weight_is_caught(self):
        # Symbol pairs A(i), B(i) dealt to one lane, the rejected distribution
        rng = random.Random(8)
        codeword_a = random_codeword(rng)
        codeword_b = random_codeword(rng)
        paired = [0] * 16
        for n in range(544):
            lane = n % 16
            slot = 2 * (n // 16)
            paired[lane] |= codeword_a[n] << (10 * slot)
            paired[lane] |= codeword_b[n] << (10 * (slot + 1))
        self.assertEqual(model.pair_errors(model.distribute(codeword_a, codeword_b)),
                         (False, False))
        self.assertEqual(model.pair_errors(paired), (True, True))

        lanes = model.distribute(codeword_a, random_codeword(rng))
        lanes[5] ^= 1 << 100
        partials = [model.partial_syndromes(lanes, p)[1] for p in range(4)]
        swapped = [0] * 30
        for p in range(4):
            for j in range(30):
                swapped[j] ^= model.gf_mul(model.alpha_power(2 * j * p), partials[p][j])
        self.assertNotEqual(swapped, model.syndromes(model.collect(lanes)[1]))

# ============================================================================
# Detection and poison
# ============================================================================


class DetectionTest(unittest.TestCase):

    def test_single_symbol_error_at_every_lane_and_position(self):
        rng = random.Random(9)
        for lane in range(16):
            for k in range(68):
                codeword, index = model.lane_symbol_source(lane, k)
                errors = [{}, {}]
                errors[codeword] = {index: rng.randrange(1, 1024)}
                flags = model.pair_errors(error_lanes(*errors))
                self.assertEqual(flags, (codeword == 0, codeword == 1), (lane, k))

    def test_weight_thirty(self):
        rng = gen_vectors.SplitMix(11)
        for _ in range(10):
            pattern = gen_vectors.random_pattern(rng, 30)
            self.assertEqual(model.pair_errors(error_lanes(pattern, {})), (True, False))
        for target in range(30):
            pattern = gen_vectors.single_syndrome_pattern(rng, target)
            self.assertEqual(len(pattern), 30)
            self.assertNotIn(0, pattern.values())
            lanes = error_lanes({}, pattern)
            combined = model.pair_syndromes(lanes)[1]
            self.assertEqual([j for j in range(30) if combined[j]], [target])
            self.assertEqual(model.pair_errors(lanes), (False, True))
            if target >= 20:
                self.assertEqual(model.pair_errors(lanes, count=target), (False, False))

    def test_codeword_error_passes(self):
        rng = gen_vectors.SplitMix(12)
        pattern = gen_vectors.codeword_pattern(rng)
        self.assertEqual(len(pattern), 31)
        self.assertEqual(model.pair_errors(error_lanes(pattern, {})), (False, False))

    def test_poison_inverts_parity_of_the_codeword_in_error(self):
        rng = random.Random(13)
        sent = random_pair(rng)
        for flags in [(False, False), (True, False), (False, True), (True, True)]:
            poisoned = model.poison(sent, flags)
            for lane in range(16):
                expected = model.parity_mask(lane) if flags[lane % 2] else 0
                self.assertEqual(poisoned[lane] ^ sent[lane], expected)
            self.assertEqual(model.poison(poisoned, flags), sent)
            self.assertEqual(model.poison(sent, flags, enable=False), sent)
        received = list(sent)
        received[6] ^= 1 << 10
        expected, flags = model.check_pair(received)
        self.assertEqual(flags, (True, False))
        self.assertEqual(model.pair_errors(model.poison(sent, (True, True))), (True, True))


class ForcedPoisonTest(unittest.TestCase):

    def test_every_codeword_is_poisoned(self):
        rng = random.Random(18)
        sent = random_pair(rng)
        for flags in [(False, False), (True, False), (False, True), (True, True)]:
            for enable in (False, True):
                released = model.poison(sent, flags, enable)
                self.assertEqual(model.poison(sent, flags, enable, poison_all=False), released)
                forced = model.poison(sent, flags, enable, poison_all=True)
                for lane in range(16):
                    self.assertEqual(forced[lane] ^ sent[lane], model.parity_mask(lane))
                    expected = model.parity_mask(lane) if enable and flags[lane % 2] else 0
                    self.assertEqual(released[lane] ^ sent[lane], expected)

    def test_counters_see_only_codewords_in_error(self):
        rng = random.Random(19)
        sent = random_pair(rng)
        result, errors = model.check_pair(sent, enable=False, poison_all=True)
        self.assertEqual(errors, (False, False))
        self.assertEqual(model.counter_steps(errors), (0, 2))
        self.assertEqual(model.pair_errors(result), (True, True))
        received = list(sent)
        received[9] ^= 1 << 200
        result, errors = model.check_pair(received, poison_all=True)
        self.assertEqual(errors, (False, True))
        self.assertEqual(model.counter_steps(errors), (1, 2))
        self.assertEqual(result, model.poison(received, (True, True)))

    def test_control_register(self):
        self.assertEqual(model.control_write(model.CONTROL_RESET), (True, False))
        for data in (0x0000, 0x0001, 0x0002, 0x0003, 0xFFFC, 0xFFFE, 0x8001):
            fields = model.control_write(data)
            self.assertEqual(fields, (bool(data & 1), bool(data & 2)))
            self.assertEqual(model.control_read(*fields), data & 3)

# ============================================================================
# Physical lanes
# ============================================================================


class PhysicalTest(unittest.TestCase):

    def test_receive_bit_position(self):
        slot_lanes = list(range(16))
        random.Random(14).shuffle(slot_lanes)
        skews = [3 * lane + 7 for lane in range(16)]
        stream_bits = 2 * 680
        for lane in (0, 7, 15):
            for bit in (0, 1, 24, 25, 679, 1000):
                streams = [0] * 16
                streams[lane] = 1 << bit
                words = model.rx_words(streams, stream_bits, slot_lanes, skews, stream_bits // 25)
                slot = slot_lanes.index(lane)
                physical, s = divmod(slot, 4)
                cycle, i = divmod(bit + skews[lane], 25)
                hits = [(c, w.bit_length() - 1) for c, w in enumerate(words) if w]
                self.assertEqual(hits, [(cycle, 100 * physical + 4 * i + s)])

    def test_interleave_round_trip(self):
        rng = random.Random(15)
        for _ in range(50):
            slot_words = [rng.getrandbits(25) for _ in range(4)]
            word = model.interleave(slot_words)
            self.assertEqual(model.deinterleave(word), slot_words)
            for i in range(25):
                for s in range(4):
                    self.assertEqual(word >> (4 * i + s) & 1, slot_words[s] >> i & 1)

    def test_marker_search_recovers_order_and_skew(self):
        rng = random.Random(16)
        pairs = []
        for n in range(20):
            message_a = [rng.randrange(1024) for _ in range(514)]
            message_b = [rng.randrange(1024) for _ in range(514)]
            pairs.append(model.encode_pair(message_a, message_b, marker=n % 10 == 0))
        streams = model.concatenate_pairs(pairs)
        stream_bits = 20 * 680
        for largest in (3188, 1, 0):
            slot_lanes = list(range(16))
            rng.shuffle(slot_lanes)
            skews = [rng.randrange(largest + 1) for _ in range(16)]
            skews[rng.randrange(16)] = 0
            skews[rng.randrange(16)] = largest
            if largest == 0:
                skews = [0] * 16
            words = model.rx_words(streams, stream_bits, slot_lanes, skews, stream_bits // 25)
            found = model.recover_lanes(words, 10)
            self.assertEqual(found["slot_lanes"], slot_lanes)
            self.assertEqual(found["skew_bits"], largest)
            mask = (1 << 6800) - 1
            self.assertEqual(found["streams"], [stream & mask for stream in streams])
        skews = [0] * 16
        skews[3] = 3189
        words = model.rx_words(streams, stream_bits, list(range(16)), skews, stream_bits // 25)
        with self.assertRaises(ValueError):
            model.recover_lanes(words, 10)

    def test_transmit_word_layout(self):
        rng = random.Random(17)
        stream_bits = 5 * 680
        streams = [rng.getrandbits(stream_bits) for _ in range(16)]
        words = model.tx_words(streams, stream_bits, 0, 136)
        for q in (0, 1, 27, 135):
            for logical in (0, 5, 10, 15):
                physical, s = divmod(logical, 4)
                for i in (0, 13, 24):
                    self.assertEqual(words[q] >> (100 * physical + 4 * i + s) & 1,
                                     streams[logical] >> (25 * q + i) & 1)
        shifted = model.tx_words(streams, stream_bits, 680, 136)
        self.assertEqual(shifted[0] & 1, streams[0] >> 680 & 1)
        rotated = [model.cyclic_bits(stream, stream_bits, 680, stream_bits) for stream in streams]
        self.assertEqual(shifted, model.tx_words(rotated, stream_bits, 0, 136))

# ============================================================================
# Deskew margin and superframe
# ============================================================================


class DeskewTest(unittest.TestCase):

    # The part's bounds are stated; the deep part's rule of 2 x depth - 1
    # cycles would give 3175 bits for 64 words.
    def test_stated_bounds(self):
        self.assertEqual(model.DESKEW_WORDS, 64)
        self.assertEqual((model.SKEW_LIMIT_BITS, model.WINDOW_CYCLES, model.AM_INTERVAL_MIN), (3188, 136, 10))
        self.assertNotEqual(model.SKEW_LIMIT_BITS, 25 * (2 * model.DESKEW_WORDS - 1))
        limit = model.SKEW_LIMIT_BITS
        window = model.WINDOW_BITS
        shortest = 680 * model.AM_INTERVAL_MIN
        self.assertGreaterEqual(window, limit)
        self.assertGreater(shortest, limit + window)
        self.assertGreater(shortest, 2 * limit)
        self.assertLessEqual(shortest - 680, 2 * limit)
        self.assertEqual(shortest % 25, 0)

    def test_limit_fits_on_every_bit_phase(self):
        self.assertEqual(model.skew_bits_from_ns(120), 3188)
        rows = model.deskew_margin(3188)
        self.assertEqual(len(rows), 25)
        self.assertEqual(max(row["read_offset"] for row in rows), 128)
        self.assertEqual(min(row["read_offset"] for row in rows), 127)
        self.assertEqual({row["source"] for row in rows}, {"sram"})
        self.assertTrue(all(row["fits"] for row in rows))
        self.assertEqual(min(row["overwrite_margin"] for row in rows), 1)

    # 3189 bits still fit the buffer at every phase; the stated limit
    # refuses them.
    def test_one_bit_beyond_is_refused(self):
        rows = model.deskew_margin(3189)
        self.assertEqual(max(row["read_offset"] for row in rows), 128)
        self.assertFalse(any(row["fits"] for row in rows))
        self.assertFalse(any(row["collision"] for row in rows))
        self.assertTrue(all(row["fits"] for row in model.deskew_margin(3189, skew_limit=3189)))

    def test_121_ns_exceeds_the_buffer(self):
        skew = model.skew_bits_from_ns(121)
        self.assertEqual(skew, 3215)
        self.assertEqual(model.skew_bits_at_period(121, model.NOMINAL_PERIOD_PS), skew)
        rows = model.deskew_margin(skew)
        self.assertEqual(max(row["read_offset"] for row in rows), 129)
        self.assertFalse(any(row["fits"] for row in rows))
        self.assertTrue(any(row["collision"] for row in rows))

    def test_skew_in_ns_at_the_grade(self):
        self.assertLessEqual(model.skew_bits_at_period(109, 855.6), model.SKEW_LIMIT_BITS)
        self.assertGreater(model.skew_bits_at_period(110, 855.6), model.SKEW_LIMIT_BITS)

    def test_read_offset_is_ceiling_of_skew(self):
        for skew in range(0, 3300):
            offsets = [model.read_offset(skew, phase) for phase in range(25)]
            self.assertEqual(max(offsets), math.ceil(skew / 25))
            self.assertEqual(min(offsets), skew // 25)

    def test_read_source_and_collisions(self):
        for offset in range(0, 131):
            timing = model.buffer_timing(offset)
            self.assertEqual(timing["source"], "register" if offset <= 1 else "sram")
            self.assertEqual(timing["collision"], offset == 129)
            if offset >= 2:
                self.assertEqual(timing["overwrite_margin"], 129 - offset)
            else:
                self.assertEqual(timing["overwrite_margin"], 2 - offset)


class WindowTest(unittest.TestCase):

    # Two groups of slots a full skew apart, armed after the early group's
    # marker (the late group's marker opens the first window) or before it
    def outcomes(self, pairs, late_first):
        period = 680 * pairs
        arrivals = [0] * 8 + [model.SKEW_LIMIT_BITS] * 8
        arm = 2 * period + (100 if late_first else -100)
        return model.window_outcomes(period, arrivals, arm, 8)

    def test_shortest_interval_aligns_after_one_retry(self):
        pairs = model.AM_INTERVAL_MIN
        results = self.outcomes(pairs, True)
        self.assertEqual([outcome for _, outcome, _ in results], ["retry", "aligned"])
        self.assertEqual(results[-1], (3 * 680 * pairs, "aligned", 3188))
        self.assertEqual(self.outcomes(pairs, False), [(2 * 680 * pairs, "aligned", 3188)])

    # At 9 pairs the late group's window also holds the early group's next
    # marker, inside the skew limit, so the lanes would align one interval
    # apart. The register refuses the value.
    def test_one_pair_less_aligns_on_two_instances(self):
        pairs = model.AM_INTERVAL_MIN - 1
        results = self.outcomes(pairs, True)
        self.assertEqual(results, [(2 * 680 * pairs + 3188, "aligned", 680 * pairs - 3188)])
        self.assertEqual(self.outcomes(pairs, False)[-1], (2 * 680 * pairs, "aligned", 3188))

    def test_skew_beyond_the_limit_is_refused(self):
        for skew in (3189, 3215):
            arrivals = [0] * 15 + [skew]
            for arm in (100, 1000):
                results = model.window_outcomes(680 * model.AM_INTERVAL_MIN, arrivals, arm, 6)
                self.assertNotIn("aligned", [outcome for _, outcome, _ in results])
                self.assertIn(("refused", skew), [(outcome, value) for _, outcome, value in results])


class SuperframeTest(unittest.TestCase):

    def test_pair_ends(self):
        rows = model.superframe_table()
        self.assertEqual([(row["end_cycle"], row["end_bit"]) for row in rows],
                         [(27, 4), (54, 9), (81, 14), (108, 19), (135, 24)])
        self.assertEqual(max(row["parity_words_before_end"] for row in rows), 2)

    def test_parity_masks_cover_parity_only(self):
        rows = model.superframe_table()
        for lane in (0, 3, 4, 15):
            masks = model.superframe_parity_masks(lane)
            covered = 0
            for cycle, entries in masks.items():
                for pair, mask in entries:
                    self.assertEqual(covered >> (25 * cycle) & mask, 0)
                    covered |= mask << (25 * cycle)
                    self.assertLessEqual(rows[pair]["end_cycle"] - cycle, 2)
                    self.assertGreaterEqual(rows[pair]["end_cycle"] - cycle, 0)
            expected = sum(model.parity_mask(lane) << (680 * n) for n in range(5))
            self.assertEqual(covered, expected)

# ============================================================================
# Vector files
# ============================================================================


class VectorTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.pair_comments, cls.pair_words = read_hex_file(gen_vectors.PAIR_FILE)
        cls.rx_comments, cls.rx_words = read_hex_file(gen_vectors.RX_FILE)
        settings = cls.pair_comments[1].split()[1:]
        cls.settings = dict(zip(settings[0::2], (int(v) for v in settings[1::2])))
        cls.texts = gen_vectors.file_texts(cls.settings["num_syndromes"])

    def recover(self, words, pair_count, first_word=0):
        return model.recover_lanes(words, pair_count, first_word)

    def test_files_match_the_generator(self):
        self.assertEqual(self.settings["am_interval"], gen_vectors.AM_INTERVAL)
        self.assertGreaterEqual(self.settings["am_interval"], model.AM_INTERVAL_MIN)
        for name, text in self.texts.items():
            path = os.path.join(CASES, name)
            with open(path) as handle:
                self.assertEqual(handle.read(), text, name)
            self.assertLess(len(text), 1 << 20)
            self.assertTrue(text.startswith("// Generated by tests/cases/gen_vectors.py"))

    def pairs(self):
        count = self.settings["pairs"]
        per_pair = self.settings["words_per_pair"]
        self.assertEqual(len(self.pair_words), count * per_pair)
        for n in range(count):
            base = n * per_pair
            yield (n, self.pair_words[base:base + 16], self.pair_words[base + 16:base + 32],
                   self.pair_words[base + 32])

    def test_expected_lanes_and_flags(self):
        count = self.settings["num_syndromes"]
        flag_values = set()
        for n, received, expected, flags in self.pairs():
            result, errors = model.check_pair(received, count)
            self.assertEqual(result, expected, n)
            self.assertEqual(flags, int(errors[0]) | int(errors[1]) << 1, n)
            flag_values.add(flags)
        self.assertEqual(flag_values, {0, 1, 2, 3})

    def test_markers_only_at_the_interval(self):
        interval = self.settings["am_interval"]
        pairs = list(self.pairs())
        self.assertEqual(len(pairs) % interval, 0)
        self.assertEqual(len(pairs) % 5, 0)
        for n, received, expected, _ in pairs:
            if n % interval == 0:
                for lane in range(16):
                    self.assertEqual(received[lane] & ((1 << 40) - 1), model.marker_bits(lane))
                    self.assertEqual(expected[lane] & ((1 << 40) - 1), model.marker_bits(lane))
            self.assertEqual(received[0] >> 40 & 0x3FF, n)
            self.assertEqual(expected[0] >> 40 & 0x3FF, n)
        stream_bits = len(pairs) * 680
        streams = model.concatenate_pairs([received for _, received, _, _ in pairs])
        for lane, stream in enumerate(streams):
            wrapped = stream | (stream & ((1 << 40) - 1)) << stream_bits
            found = model.marker_positions(wrapped, stream_bits + 40)
            starts = [position for position, _ in found if position < stream_bits]
            self.assertEqual(starts, list(range(0, stream_bits, interval * 680)))
            self.assertTrue(all(number == lane for _, number in found))

    def test_transmit_tag_finds_the_first_pair(self):
        pairs = [expected for _, _, expected, _ in self.pairs()]
        stream_bits = len(pairs) * 680
        streams = model.concatenate_pairs(pairs)
        for first in (0, 12, 17, 59):
            words = model.tx_words(streams, stream_bits, 680 * first, 2)
            tag = sum((words[1] >> (4 * i) & 1) << (i - 15) for i in range(15, 25))
            self.assertEqual(tag, first)

    def test_case_coverage(self):
        records = gen_vectors.build_pairs()
        single_lanes = set()
        targets = set()
        places = {key: set() for key in ("clean", "a", "b")}
        weight_thirty = [False, False]
        for record in records:
            place = record["index"] % 5
            errors = (record["errors_a"], record["errors_b"])
            if not errors[0] and not errors[1]:
                places["clean"].add(place)
            if record["errors"][0]:
                places["a"].add(place)
            if record["errors"][1]:
                places["b"].add(place)
            if len(errors[0]) + len(errors[1]) == 1:
                codeword = 0 if errors[0] else 1
                index = next(iter(errors[codeword]))
                single_lanes.add(model.symbol_lane(codeword, index)[0])
            for codeword in range(2):
                if len(errors[codeword]) == 30:
                    self.assertTrue(record["errors"][codeword])
                    weight_thirty[codeword] = True
                    lanes = error_lanes(*[errors[c] if c == codeword else {} for c in range(2)])
                    nonzero = [j for j, value in enumerate(model.pair_syndromes(lanes)[codeword]) if value]
                    if len(nonzero) == 1:
                        targets.add(nonzero[0])
        self.assertEqual(single_lanes, set(range(16)))
        self.assertEqual(targets, set(range(30)))
        self.assertEqual(weight_thirty, [True, True])
        for key, found in places.items():
            self.assertEqual(found, set(range(5)), key)

    def test_receive_words(self):
        slot_lanes = [int(v) for v in self.rx_comments[2].split()[2:]]
        skews = [int(v) for v in self.rx_comments[3].split()[2:]]
        spread = max(skews) - min(skews)
        self.assertEqual(slot_lanes, gen_vectors.SLOT_LANES)
        self.assertEqual(spread, model.SKEW_LIMIT_BITS)
        self.assertGreaterEqual(len({skew % 25 for skew in skews}), 12)
        interval = self.settings["am_interval"]
        pairs = [received for _, received, _, _ in self.pairs()]
        stream_bits = len(pairs) * 680
        streams = model.concatenate_pairs(pairs)
        self.assertEqual(len(self.rx_words), stream_bits // 25)
        self.assertEqual(self.rx_words,
                         model.rx_words(streams, stream_bits, slot_lanes, skews, stream_bits // 25))
        found = self.recover(self.rx_words, 40)
        self.assertEqual(found["slot_lanes"], slot_lanes)
        self.assertEqual(found["skew_bits"], spread)
        mask = (1 << (40 * 680)) - 1
        self.assertEqual(found["streams"], [stream & mask for stream in streams])

        # Words starting inside the first marker instance align on the next
        count = min(40, len(pairs) - interval - spread // 680 - 2)
        late = self.rx_words[60:] + self.rx_words[:60]
        found = self.recover(late, count)
        self.assertEqual(found["skew_bits"], spread)
        start = interval * 680
        self.assertEqual(found["streams"],
                         [model.cyclic_bits(stream, stream_bits, start, count * 680) for stream in streams])

        # Words of a reset that ends inside that instance
        earliest = min(self.recover(self.rx_words, count)["positions"]) // 25
        for lead, start in ((0, 0), (1, interval * 680)):
            first = earliest + lead
            release = first - model.FIRST_WORD_EDGE + 1
            self.assertEqual(model.first_word_after_reset(release), first)
            found = self.recover(self.rx_words, count, first)
            self.assertEqual(found["streams"],
                             [model.cyclic_bits(stream, stream_bits, start, count * 680) for stream in streams])


class TimingTest(unittest.TestCase):

    def test_reset_release(self):
        self.assertEqual(model.FIRST_WORD_EDGE, model.RESET_END_EDGE + 1)
        markers = {0: 100, 11: 399, 22: 698, 33: 997}
        for release, expected in ((97, 27), (98, 38), (396, 38), (397, 49)):
            self.assertEqual(model.alignment_pair_after_reset(markers, release, 11), expected)

    def test_control_load_edge(self):
        # Parity reaches the transmit flop when the decision does
        rows = model.superframe_table()
        words_before_end = max(row["parity_words_before_end"] for row in rows)
        self.assertEqual(model.DECISION_TO_TRANSMIT,
                         model.LANE_DELAY_CYCLES - words_before_end - 1)

        # Decision cycles start one edge after each pair's last word
        decisions = [(136 * frame + row["end_cycle"] + 1, row["pair"]) for frame in range(3) for row in rows]
        for load in range(decisions[0][0] + 1, decisions[-2][0] + 1):
            old = [edge for edge, _ in decisions if not model.control_applies(edge, load)]
            self.assertLessEqual(old[-1] + 1, load)
            self.assertLessEqual(old[-1] + model.DECISION_TO_TRANSMIT, load + 2)
            for lane in (0, model.LANES - 1):
                first = model.first_forced_parity_edge(load, decisions, lane)
                self.assertGreaterEqual(first, load + 3)
                self.assertLessEqual(first, load + 31)
        self.assertTrue(model.control_applies(100, 100))
        self.assertFalse(model.control_applies(99, 100))
        # Lanes 4 to 15 of pairs 0 and 1 carry parity in the word two before
        # the last; every other pair and lane starts it one word later.
        for pair, lane, offset in ((0, 15, 3), (1, 15, 3), (2, 15, 4), (4, 15, 4), (0, 0, 4), (3, 0, 4)):
            self.assertEqual(model.first_forced_parity_edge(100, [(99, 0), (126, pair)], lane), 126 + offset)

    def test_ring_writes(self):
        # A write to partition p, p two-word messages, then a write to the
        # spine, sent back to back from cycle 0 on
        for partition in range(4):
            first = model.write_cycle(1, partition + 1)
            second = model.write_cycle(2 * (partition + 1) + 1, 0)
            self.assertEqual(first, second)
            self.assertEqual(model.write_cycle(1, partition), first - 2)


if __name__ == "__main__":
    unittest.main()
