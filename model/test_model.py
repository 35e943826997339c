import os
import random
import sys
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bfc_model as model  # noqa: E402

SPECIFICATION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc", "specification.rst")


def reference_reciprocal(count):
    shift = 0
    while (1 << shift) < count:
        shift += 1
    return shift, round(Fraction(1 << (16 + shift), count))


def reference_normalize(value, count):
    if count == 0:
        return 0
    shift, reciprocal = reference_reciprocal(count)
    exact = Fraction(value * reciprocal, 1 << (8 + shift))
    magnitude = abs(exact)
    whole = int(magnitude)
    if magnitude - whole >= Fraction(1, 2):
        whole += 1
    return whole if exact >= 0 else -whole


class ReciprocalTable(unittest.TestCase):
    def test_table_matches_formula(self):
        self.assertEqual(len(model.RECIPROCAL), 65)
        for count in range(1, 65):
            shift, reciprocal = reference_reciprocal(count)
            self.assertEqual(model.reciprocal_shift(count), shift, count)
            self.assertEqual(model.RECIPROCAL[count], reciprocal, count)
            self.assertTrue((1 << 16) <= reciprocal < (1 << 17))
        self.assertEqual(model.RECIPROCAL[0], 0)
        self.assertEqual(model.reciprocal_errors(), [])

    def test_normalizer_sweep(self):
        # every count and every value that 64 samples of 4-bit parts can give
        for count in range(65):
            limit = 98 * count
            for value in range(-limit, limit + 1):
                expected = reference_normalize(value, count)
                self.assertEqual(model.normalize(value, count), expected, (value, count))
                if count:
                    self.assertLess(abs(expected - Fraction(256 * value, count)), 1)
        self.assertEqual(model.normalize(5194, 53), 25088)
        self.assertEqual(model.normalize(-512, 7), -18725)
        self.assertEqual(model.normalize(512, 7), 18725)
        self.assertEqual(model.normalize(0, 0), 0)


class ProductTable(unittest.TestCase):
    def test_every_pair_once(self):
        seen = {}
        for tile in range(4):
            for product in range(34):
                x, y = model.product_inputs(tile, product)
                pair = (min(x, y), max(x, y))
                self.assertNotIn(pair, seen, (tile, product))
                seen[pair] = (tile, product)
                kind = model.PRODUCT_SLOTS[product][0]
                self.assertEqual(kind == "auto", x == y)
        self.assertEqual(len(seen), 136)
        self.assertEqual(set(seen), {(x, y) for x in range(16) for y in range(x, 16)})

    def test_table_matches_specification(self):
        with open(SPECIFICATION) as handle:
            lines = handle.read().splitlines()
        start = next(i for i, line in enumerate(lines) if line.startswith("   ===  ========  ======"))
        table = lines[start:start + 38]
        self.assertEqual([line[3:] for line in table], model.product_table_text().splitlines())


class CornerTurn(unittest.TestCase):
    def test_address_relation(self):
        for frame in range(6):
            self.assertEqual(model.write_address(5, frame), model.write_address(5, frame + 3))
            for n in range(512):
                channel, sample = n // 64, n % 64
                self.assertEqual(model.rotl9(n, 3), 8 * sample + channel)
                self.assertEqual(model.write_address(n, frame + 1),
                                 model.write_address(8 * sample + channel, frame))

    def test_in_place_read_order(self):
        store = [None] * 512
        for frame in range(5):
            for n in range(512):
                address = model.write_address(n, frame)
                if frame:
                    channel, sample = n // 64, n % 64
                    self.assertEqual(store[address], (frame - 1, 8 * sample + channel))
                store[address] = (frame, n)


class Arithmetic(unittest.TestCase):
    def test_beam_rounding(self):
        cases = {64: 0, 192: 2, 320: 2, 448: 4, -64: 0, -192: -2, -320: -2, -448: -4,
                 65: 1, 63: 0, -65: -1, -63: 0, 16319: 127, 16320: 127, -16384: -128,
                 -16448: -128, -16449: -128, 28672: 127, -28672: -128}
        for total, expected in cases.items():
            self.assertEqual(model.round_beam(total), expected, total)

    def test_kurtosis_threshold_exact(self):
        s1, s2 = 2 * 98, 2 * 98 * 98
        a = 33 * (32 * s2 - s1 * s1) * 4096
        b = 31 * s1 * s1
        ratio = Fraction(a, b)
        self.assertEqual(model.flag_test(0, s1, s2, 0, int(ratio)), 1)
        self.assertEqual(model.flag_test(0, s1, s2, 0, int(ratio) + 1), 0)
        s1, s2 = 32 * 50, 32 * 2500
        self.assertEqual(model.flag_test(0, s1, s2, 0, 0), 0)
        self.assertEqual(model.flag_test(0, s1, s2, 1, 0xFFFF), 1)
        self.assertEqual(model.flag_test(1, s1, s2, 1, 0xFFFF), 0)
        self.assertEqual(model.flag_test(0, 0, 0, 0xFFFF, 0), 0)


def two_frames(rng):
    stimulus = model.Stimulus()
    stimulus.resets.append((0, 4))
    weights = {}
    cycle = 6
    for channel in range(8):
        for tile in range(4):
            for beam in range(4):
                word = rng.getrandbits(64)
                weights[channel, tile, beam] = model.unpack_weight_word(word)
                stimulus.config(cycle, model.config_weight(0, channel, tile, beam, word))
                cycle += 1
    stimulus.sample_set(cycle, [(0, 0)] * 16, last=True)
    first = cycle + 4
    frames = []
    for frame in range(2):
        sets = []
        for n in range(512):
            samples = [(rng.randint(-7, 7), rng.randint(-7, 7)) for _ in range(16)]
            sets.append(samples)
            stimulus.sample_set(first + 4 * (512 * frame + n), samples, last=n % 8 == 7)
        frames.append(sets)
    stimulus.end = first + 4 * 1024 + 400
    return stimulus, weights, frames, first


class Stream(unittest.TestCase):
    def test_two_frames_against_direct_sums(self):
        stimulus, weights, frames, first = two_frames(random.Random(11))
        result = model.Model().run(stimulus)
        self.assertTrue(all(flag == 0 for *_, flag in result.flag_log))

        self.assertEqual(len(result.beams), 512)
        for n, beam in enumerate(result.beams):
            channel, sample = n // 64, n % 64
            inputs = frames[0][8 * sample + channel]
            parts = []
            for b in range(4):
                real = sum(weights[channel, k // 4, b][k % 4][0] * inputs[k][0]
                           - weights[channel, k // 4, b][k % 4][1] * inputs[k][1] for k in range(16))
                imag = sum(weights[channel, k // 4, b][k % 4][0] * inputs[k][1]
                           + weights[channel, k // 4, b][k % 4][1] * inputs[k][0] for k in range(16))
                parts.append((model.round_beam(imag) & 255) << 8 | (model.round_beam(real) & 255))
            self.assertEqual(beam.cycle, first + 4 * (512 + n) + 12)
            self.assertEqual((beam.first, beam.second), (parts[0] | parts[1] << 16, parts[2] | parts[3] << 16))
            self.assertEqual(beam.user, int(n == 0))

        self.assertEqual([block.channel for block in result.blocks], list(range(8)))
        self.assertEqual(result.blocks[0].lost, True)
        self.assertFalse(any(block.lost for block in result.blocks[1:]))
        for block in result.blocks:
            for v, (real, imag, count, out_real, out_imag) in enumerate(block.values):
                x, y = model.product_inputs(v // 34, v % 34)
                total = 0
                for sample in range(64):
                    a = complex(*frames[0][8 * sample + block.channel][x])
                    b = complex(*frames[0][8 * sample + block.channel][y])
                    total += a * b.conjugate()
                self.assertEqual((real, imag, count), (int(total.real), int(total.imag), 64))
                self.assertEqual(out_real, reference_normalize(real, 64))

    def test_order_free_requests_are_reported(self):
        # a write to the channel being fetched, then the same write after its fetch
        stimulus, _, _, first = two_frames(random.Random(12))
        set_zero = first + 4 * 512
        stimulus.config(set_zero + 1, model.config_weight(0, 1, 2, 3, 0))
        with self.assertRaises(model.OrderFree):
            model.Model().run(stimulus)
        del stimulus.beats[set_zero + 1]
        stimulus.config(set_zero + 4 * 20 + 1, model.config_weight(0, 1, 2, 3, 0))
        model.Model().run(stimulus)

    def test_bank_select_counts_before_set_448(self):
        rng = random.Random(13)
        stimulus, weights, frames, first = two_frames(rng)
        other = {}
        cycle = first + 1
        for channel in range(8):
            for tile in range(4):
                for beam in range(4):
                    word = rng.getrandbits(64)
                    other[channel, tile, beam] = model.unpack_weight_word(word)
                    stimulus.config(cycle, model.config_weight(1, channel, tile, beam, word))
                    cycle += 4
        for offset, expected in ((-1, other), (1, weights)):
            stimulus.beats.pop(first + 4 * 448 - 1, None)
            stimulus.beats.pop(first + 4 * 448 + 1, None)
            stimulus.config(first + 4 * 448 + offset, model.config_bank(1))
            result = model.Model().run(stimulus)
            for n in (0, 1, 64, 511):
                self.assertEqual(beam_words(frames[0][8 * (n % 64) + n // 64], expected, n // 64),
                                 (result.beams[n].first, result.beams[n].second))

    def test_thresholds_taken_at_set_248(self):
        stimulus, _, _, first = two_frames(random.Random(14))
        flagging = model.config_thresholds(0x0FFF, 0x1001)
        for cycle, flagged in ((first + 4 * 248 - 1, {0, 1}), (first + 4 * 248 + 1, {1})):
            stimulus.beats.pop(first + 4 * 248 - 1, None)
            stimulus.beats.pop(first + 4 * 248 + 1, None)
            stimulus.config(cycle, flagging)
            result = model.Model().run(stimulus)
            seen = {sub_block for frame, _, _, sub_block, flag in result.flag_log if frame == 0 and flag}
            self.assertEqual(seen, flagged)

    def test_restart_on_misplaced_tlast(self):
        stimulus = model.Stimulus()
        stimulus.resets.append((0, 4))
        stimulus.sample_set(6, [(0, 0)] * 16, last=True)
        stimulus.sample_set(10, [(0, 0)] * 16, last=True)
        stimulus.sample_set(14, [(1, 0)] * 16, last=False)
        stimulus.end = 40
        result = model.Model().run(stimulus)
        self.assertEqual(result.restarts, [(11, "tlast")])
        self.assertEqual(result.set_number, 1)

    def test_interval_counts_dropped_sets(self):
        stimulus = model.Stimulus()
        stimulus.resets.append((0, 4))
        stimulus.sample_set(6, [(0, 0)] * 16, last=False)
        stimulus.sample_set(8, [(0, 0)] * 16, last=True)
        stimulus.sample_set(11, [(0, 0)] * 16, last=True)
        stimulus.sample_set(15, [(0, 0)] * 16, last=True)
        stimulus.sample_set(19, [(0, 0)] * 16, last=False)
        stimulus.end = 40
        result = model.Model().run(stimulus)
        # an early set in the hunt restarts and does not end it, even with tlast
        self.assertEqual(result.restarts, [(9, "early"), (12, "early")])
        self.assertEqual((result.state, result.set_number), (model.RUN, 1))

    def test_restart_cancels_feeds_not_launched(self):
        stimulus, _, _, first = two_frames(random.Random(15))
        early = first + 4 * (512 + 200) - 2
        stimulus.beats.pop(early + 2)
        stimulus.sample_set(early, [(0, 0)] * 16, last=False)
        result = model.Model().run(stimulus)
        self.assertEqual([beam.n for beam in result.cancelled], [199])
        self.assertEqual(result.beams[-1].n, 198)
        self.assertEqual([block.channel for block in result.blocks], [0, 1, 2])

        # at I = 3 a restart by an in-time set cancels the set before it
        stimulus = model.Stimulus(10)
        stimulus.resets.append((0, 4))
        cycle = 6
        for n in range(513 + 100):
            stimulus.sample_set(cycle, [(0, 0)] * 16, last=n % 8 == 0)
            cycle += 3
        stimulus.sample_set(cycle, [(0, 0)] * 16, last=True)
        stimulus.end = cycle + 400
        result = model.Model(10).run(stimulus)
        self.assertEqual([beam.n for beam in result.cancelled], [99])
        self.assertEqual(result.restarts, [(cycle + 1, "tlast")])

    def test_restart_marks_first_block_fed_after_it(self):
        zero = [(0, 0)] * 16
        for mac_units in (8, 10):
            interval = model.set_interval(mac_units)
            for offset in range(-1, interval + 2):
                stimulus = model.Stimulus(mac_units)
                stimulus.resets.append((0, 4))
                cycle = 6
                stimulus.sample_set(cycle, zero, last=True)
                for n in range(1024):
                    cycle += interval
                    stimulus.sample_set(cycle, zero, last=n % 8 == 7)

                # set 511 is taken at edge a and its sample 63 is on the feed at a + 4
                taken = cycle + 1
                k63 = taken + model.FEED_DELAY
                restart = k63 + offset
                stimulus.sample_set(restart - 1, zero, last=True)
                cycle = restart - 1

                # only a tlast in time ends the hunt after an early set
                if restart - taken < interval:
                    cycle += interval
                    stimulus.sample_set(cycle, zero, last=True)
                for n in range(512 + 64):
                    cycle += interval
                    stimulus.sample_set(cycle, zero, last=n % 8 == 7)
                stimulus.end = cycle + 400
                result = model.Model(mac_units).run(stimulus)

                where = (mac_units, offset)
                self.assertEqual(result.restarts[0][0], restart, where)
                kept = offset >= 0
                channels = [(block.channel, block.lost) for block in result.blocks]
                expected = [(0, True)] + [(c, False) for c in range(1, 7)]
                expected += [(7, False)] if kept else []
                self.assertEqual(channels, expected + [(0, True)], where)
                if kept:
                    self.assertEqual(result.blocks[7].feed_cycle, k63, where)
                self.assertGreater(result.blocks[-1].feed_cycle, restart, where)

    def test_reset_splits_beam_set(self):
        stimulus, _, _, first = two_frames(random.Random(16))
        beat_one = first + 4 * (512 + 10) + 12
        stimulus.resets.append((beat_one + 1, 3))
        for cycle in range(beat_one + 1, beat_one + 6):
            stimulus.beats.pop(cycle, None)
        result = model.Model().run(stimulus)
        self.assertTrue(result.beams[-1].split)
        self.assertEqual(result.beams[-1].line().split()[:2], ["split", str(beat_one)])
        self.assertFalse(any(beam.split for beam in result.beams[:-1]))

    def test_write_in_flight_at_reset(self):
        stimulus, _, _, first = two_frames(random.Random(17))
        reset = first + 4 * 100 + 2
        stimulus.resets.append((reset, 3))
        stimulus.end = reset + 400
        for cycle in [c for c in stimulus.beats if c >= reset]:
            del stimulus.beats[cycle]
        stimulus.config(reset - 1, model.config_weight(0, 2, 1, 0, 5))
        stimulus.config(reset - 12, model.config_weight(0, 3, 1, 0, 6))
        result = model.Model().run(stimulus)
        self.assertIsNotNone(result.weight_sram[model.weight_address(0, 2, 1, 0)].doubt)
        self.assertEqual(result.weight_sram[model.weight_address(0, 3, 1, 0)].value, 6)
        self.assertIsNone(result.weight_sram[model.weight_address(0, 3, 1, 0)].doubt)


def beam_words(inputs, weights, channel):
    parts = []
    for b in range(4):
        real = sum(weights[channel, k // 4, b][k % 4][0] * inputs[k][0]
                   - weights[channel, k // 4, b][k % 4][1] * inputs[k][1] for k in range(16))
        imag = sum(weights[channel, k // 4, b][k % 4][0] * inputs[k][1]
                   + weights[channel, k // 4, b][k % 4][1] * inputs[k][0] for k in range(16))
        parts.append((model.round_beam(imag) & 255) << 8 | (model.round_beam(real) & 255))
    return parts[0] | parts[1] << 16, parts[2] | parts[3] << 16


if __name__ == "__main__":
    unittest.main()
