#!/usr/bin/env python3
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from nias_model import (Descriptor, NiasModel, circular_positions, demap, estimate_channel,
                        filler_start, gold_sequence, is_malformed, k0_offset, plan_descriptor)
from nias_transmitter import Transmitter, interleave, rate_match


def gold_by_definition(c_init, length):
    """TS 38.211, section 5.2.1, written out with 31-bit shift registers."""
    x1 = 1
    x2 = c_init
    output = []
    for n in range(length + 1600):
        if n >= 1600:
            output.append((x1 ^ x2) & 1)
        x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
        x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)
    return output


class SegmentationTest(unittest.TestCase):
    def test_r3_rv_and_k0(self):
        desc = Descriptor(row=0, start=4, length=6, count=4, rv_seq=(0, 2, 3, 1), ncb=4000, zc=80)
        rows = [1 << 12, 0]
        _, pieces = plan_descriptor(desc, 2, rows)
        spans = [(p.slot, (4 + p.first) % 14, p.length) for p in pieces]
        self.assertEqual(spans, [(0, 4, 6), (0, 10, 2), (0, 13, 1), (1, 0, 2), (1, 2, 6),
                                 (1, 8, 6)])
        kept = [p for p in pieces if p.kept]
        self.assertEqual([p.rv for p in kept], [0, 2, 1, 0, 2])
        self.assertEqual([k0_offset(p.rv, 4000, 80) for p in kept], [0, 2000, 1040, 0, 2000])

    def test_r5_rows_follow_period(self):
        desc = Descriptor(row=3, start=13, length=14, count=16)
        rows = [0, 0, 0, 0x03FF, 0x0060]
        plan, _ = plan_descriptor(desc, 5, rows)
        self.assertEqual(len(plan), 224)
        self.assertEqual(plan[0].row, 3)
        # t = 223 is absolute symbol 236: relative slot 16, symbol 12
        self.assertEqual((plan[223].row, plan[223].symbol), (4, 12))
        self.assertEqual((plan[1 + 14 * 15 + 5].row, plan[1 + 14 * 15 + 5].role), (4, "discard"))

    def test_r8_empty_and_malformed(self):
        desc = Descriptor(start=13, length=2, count=1)
        plan, pieces = plan_descriptor(desc, 1, [0])
        self.assertEqual([p.length for p in pieces], [1, 1])
        self.assertEqual([s.role for s in plan], ["discard", "discard"])
        self.assertTrue(is_malformed(Descriptor(length=1), 1, 8))
        self.assertTrue(is_malformed(Descriptor(zc=80, filler=700, ncb=600), 1, 8))
        self.assertFalse(is_malformed(Descriptor(zc=80, filler=640, ncb=641), 1, 8))
        self.assertTrue(is_malformed(Descriptor(zc=81, ncb=1000), 1, 8))
        self.assertTrue(is_malformed(Descriptor(row=3), 3, 8))
        self.assertTrue(is_malformed(Descriptor(stream=6), 1, 6))

    def test_descriptor_fields(self):
        desc = Descriptor(stream=5, row=9, start=13, length=14, count=16, rv_seq=(3, 2, 1, 0),
                          modulation=2, prb=40, ncb=4000, zc=80, filler=640)
        word = desc.pack()
        self.assertEqual(word & 7, 5)
        self.assertEqual((word >> 19) & 0xFF, 0b00011011)
        self.assertEqual((word >> 54) & 0x3FF, 640)
        self.assertEqual(Descriptor.unpack(word).pack(), word)


class RateMatchingTest(unittest.TestCase):
    def test_positions_skip_fillers_and_wrap(self):
        # zc = 2, f = 4: fillers at 12..15, ncb = 20
        self.assertEqual(filler_start(2, 4), 12)
        self.assertEqual(circular_positions(10, 20, 2, 4, 10),
                         [10, 11, 16, 17, 18, 19, 0, 1, 2, 3])
        self.assertEqual(circular_positions(13, 20, 2, 4, 3), [16, 17, 18])

    def test_positions_match_bit_selection(self):
        rng = random.Random(7)
        for _ in range(50):
            zc = rng.choice((2, 5, 16, 80))
            ncb = rng.randint(8 * zc + 1, 50 * zc)
            filler = rng.randint(0, min(8 * zc, ncb - 1))
            k0 = k0_offset(rng.randint(0, 3), ncb, zc)
            length = rng.randint(1, 3 * ncb)
            bits = list(range(ncb))
            self.assertEqual(circular_positions(k0, ncb, zc, filler, length),
                             rate_match(bits, k0, ncb, zc, filler, length))

    def test_interleaver(self):
        self.assertEqual(interleave([0, 1, 2, 3, 4, 5, 6, 7], 4), [0, 2, 4, 6, 1, 3, 5, 7])


class GoldTest(unittest.TestCase):
    def test_first_bits(self):
        expected = {
            0: "00000010000110100001001001111010",
            1: "00000010100000110000001101110100",
            0x12345678: "11010010111000011101111001111001",
        }
        for c_init, bits in expected.items():
            text = "".join(str(b) for b in gold_sequence(c_init, 32))
            self.assertEqual(text, bits, "c_init 0x%x" % c_init)

    def test_against_definition(self):
        for c_init in (0, 1, 0x7FFFFFFF, 0x4E494153 & 0x7FFFFFFF, 1 << 15 | 7):
            model = gold_sequence(c_init, 3000)
            reference = gold_by_definition(c_init, 3000)
            first = next((n for n in range(3000) if model[n] != reference[n]), None)
            self.assertIsNone(first, "c_init 0x%x differs from bit %s" % (c_init, first))


class ArithmeticTest(unittest.TestCase):
    def test_weight(self):
        # nf 16: e 4, m 0, wm 128; nf 100: e 6, m 36, wm 81; nf 3: e 1, m 32, wm 85
        flat = [(100, 0)] * 12
        self.assertEqual(estimate_channel(flat, 1, 16)[1:3], (4, 128))
        self.assertEqual(estimate_channel(flat, 1, 100)[1:3], (6, 81))
        self.assertEqual(estimate_channel(flat, 1, 3)[1:3], (1, 85))
        self.assertEqual(estimate_channel(flat, 1, 0)[1:3], (0, 128))

    def test_estimate_smoothing(self):
        # r = 0, 40, 0, 40, 0, 40 (I only): s = 20, 20, 20, 20, 20, 20
        dmrs = []
        for p in range(6):
            dmrs.extend([(40 * (p % 2), 0), (999, 999)])
        h, exponent, weight, noise = estimate_channel(dmrs, 1, 0)
        self.assertEqual([v[0] for v in h], [20] * 12)
        # d = -20 or +20 on each pilot: q = 400 >> 8 = 1, acc 6, nv = 6 * 10922 >> 16 = 0
        self.assertEqual(noise, 0)

    def test_qpsk_demap(self):
        # zI = 1000 * 4096, a = 1000, aw = 128000 >> 12 = 31; bw = -(256000 >> 12) = -62
        self.assertEqual(demap((1000, -2000), (4096, 0), 4, 128, 8, 2), [31, -62])

    def test_64qam_demap(self):
        # a = 4096 * 3 / 6.48 = 1896 at level 3; cw = 4096 * 128 >> 12 = 128, T = 79, U = 39
        llrs = demap((1896, -632), (4096, 0), 4, 128, 8, 6)
        aw = 1896 * 128 >> 12
        bw = -(632 * 128 >> 12)
        self.assertEqual(llrs, [aw, bw, 79 - aw, 79 + bw, 39 - abs(aw - 79), 39 - abs(-bw - 79)])
        self.assertEqual(llrs, [59, -19, 20, 60, 19, -21])


class RoundTripTest(unittest.TestCase):
    def test_noiseless_qpsk(self):
        rng = random.Random(3)
        transmitter = Transmitter(rng)
        model = NiasModel(6)
        model.apb_write(0x040 + 4 * 2, 0x2345)
        desc = Descriptor(stream=2, start=2, length=6, count=3, rv_seq=(0, 3, 2, 1), modulation=0,
                          prb=6, ncb=1200, zc=40, filler=120)
        entry = model.descriptor(desc.pack())
        bits = transmitter.code_bits(desc.ncb)
        symbols = transmitter.symbols_for(desc, 1, [0] * 16, entry.c_init, bits)
        for tag, data in transmitter.beats(desc, symbols):
            model.beat(tag, data)
        model.sync()
        self.assertEqual(len(model.completed), 1)
        soft = model.completed[0].code_block.soft
        fillers = range(filler_start(40, 120), 320)
        written = 0
        for position, value in enumerate(soft):
            if position in fillers:
                self.assertEqual(value, 0)
            elif value:
                written += 1
                self.assertEqual(value < 0, bits[position] == 1, "position %d" % position)
        self.assertGreater(written, 1000)
        lines = model.expect
        self.assertEqual(len(lines), 75)
        self.assertEqual([line[1] & 0x1F for line in (lines[0], lines[1], lines[-1])],
                         [2 | 8, 2, 2 | 16])


class ErrorRulesTest(unittest.TestCase):
    def setUp(self):
        self.transmitter = Transmitter(random.Random(11))

    def beats(self, model, desc):
        entry = model.descriptor(desc.pack())
        bits = self.transmitter.code_bits(desc.ncb)
        symbols = self.transmitter.symbols_for(desc, 1, [0] * 16, entry.c_init, bits)
        return self.transmitter.beats(desc, symbols)

    def small(self, stream, count=2):
        return Descriptor(stream=stream, start=0, length=3, count=count, modulation=0, prb=2,
                          ncb=200, zc=4, filler=0)

    def test_mismatch_aborts_and_skips_seq(self):
        model = NiasModel(6, strict=False)
        first = self.beats(model, self.small(1))
        tag, data = first[4]
        first[4] = (tag ^ (1 << 11), data)
        second = self.beats(model, self.small(1))
        for tag, data in first + second:
            model.beat(tag, data)
        model.sync()
        self.assertEqual([block.entry.seq for block in model.completed], [1])
        self.assertEqual((model.counters["mismatch"], model.counters["aborted"]), (1, 1))
        self.assertEqual(model.flags, 0b10010)

    def test_early_start_and_orphan(self):
        model = NiasModel(6, strict=False)
        first = self.beats(model, self.small(2))
        second = self.beats(model, self.small(2))
        orphan = Transmitter(random.Random(1)).junk_beats(self.small(3))
        for tag, data in first[:9] + second + orphan:
            model.beat(tag, data)
        model.sync()
        self.assertEqual([block.entry.seq for block in model.completed], [1])
        self.assertEqual(model.counters, {"malformed": 0, "mismatch": 1, "empty": 0,
                                          "orphan": 1, "aborted": 1})

    def test_idle_beat_and_stream_range(self):
        model = NiasModel(num_engines=6, strict=False)
        beats = Transmitter(random.Random(2)).junk_beats(self.small(6))
        idle = Transmitter(random.Random(3)).junk_beats(self.small(4))
        model.beat(*beats[0])
        model.beat(*idle[1])
        model.sync()
        self.assertEqual(model.counters["mismatch"], 2)
        self.assertEqual(model.counters["orphan"], 0)

    def test_descriptor_beyond_engines(self):
        model = NiasModel(6, strict=False)
        self.assertIsNone(model.descriptor(self.small(6).pack()))
        first = self.beats(model, self.small(4, count=1))
        for tag, data in first:
            model.beat(tag, data)
        model.beat(*Transmitter(random.Random(4)).junk_beats(self.small(7))[1])
        model.sync()
        self.assertEqual([(b.stream, b.entry.seq) for b in model.completed], [(4, 0)])
        self.assertEqual((model.counters["malformed"], model.counters["mismatch"]), (1, 1))
        self.assertEqual([len(s.queue) for s in model.streams], [0] * 6)


if __name__ == "__main__":
    unittest.main()
