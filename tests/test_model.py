#!/usr/bin/env python3
# Reference model self tests

import filecmp
import io
import os
import random
import sys
import tempfile
import unittest
from contextlib import redirect_stdout

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import mpla_model as model
import gen_cases

CASES = os.path.join(ROOT, "tests", "cases")
M = model.MODULUS


def report(text):
    print("  " + text, flush=True)


def load_hex(name):
    with open(os.path.join(CASES, name)) as source:
        lines = source.read().splitlines()
    return lines[0], [int(line, 16) for line in lines if not line.startswith("//")]


def running_channel(step, offset):
    channel = model.Channel(step, offset)
    channel.set_run(True)
    return channel


class PatternTest(unittest.TestCase):

    def test_prbs7(self):
        bits = model.PATTERN
        self.assertEqual("".join(map(str, bits[:21])), "111111100000010000011")
        self.assertEqual(sum(bits), 64)

        # check the recurrence across the wrap and the seven-bit windows
        for i in range(model.BINS):
            self.assertEqual(bits[i], bits[(i - 6) % 127] ^ bits[(i - 7) % 127])
        windows = {tuple(bits[(i - j) % 127] for j in range(7)) for i in range(127)}
        self.assertEqual(len(windows), 127)
        report("PRBS7: 64 ones, cyclic over 127, all 127 windows distinct")

    def test_regressor(self):
        self.assertEqual(model.regressor(0), [1, 0, 1, 0, 1, 0, 1, 0, 1])
        self.assertEqual(model.regressor(10), [0, 0, 0, 0, 1, 1, 1, 1, 1])
        self.assertEqual(model.regressor(7), [0, 1, 1, 1, 1, 1, 1, 1, 1])
        report("regressor: bins 0, 7 and 10 match hand-derived bits")


class HeaderTest(unittest.TestCase):

    def test_encode(self):
        self.assertEqual(model.encode_header(1, 2, 5, 254), 0x1A8000FE)
        self.assertEqual(model.encode_header(1, 3, 0, 2032, all_phases=True), 0x1C4007F0)
        self.assertEqual(model.encode_header(2, 0, 7, 9), 0x23800009)
        self.assertEqual(model.encode_header(3, 1, 1, 512), 0x34800200)
        self.assertEqual(model.error_packet(model.TYPE_FIT, 2, 5), [0x2AA00000])
        self.assertEqual(model.error_packet(model.TYPE_READOUT, 1, 4, all_phases=True), [0x14600000])
        report("header: readout, fit, prediction and error words match hand-packed values")

    def test_round_trip(self):
        generator = random.Random(3)
        for _ in range(500):
            fields = model.Header(generator.randint(1, 3), generator.randint(0, 3),
                                  generator.randint(0, 7), bool(generator.getrandbits(1)),
                                  bool(generator.getrandbits(1)), generator.randint(0, 65535))
            value = model.encode_header(fields.kind, fields.channel, fields.phase, fields.length,
                                        fields.all_phases, fields.error)
            self.assertEqual(value >> 16 & 0x1F, 0)
            self.assertEqual(model.decode_header(value), fields)
        for bad in ((0, 0, 0, 0), (4, 0, 0, 0), (1, 4, 0, 0), (1, 0, 8, 0), (1, 0, 0, 1 << 16)):
            with self.assertRaises(ValueError):
                model.encode_header(*bad)
        report("header: 500 random round trips, bits 20:16 zero, bad fields refused")


class TimebaseTest(unittest.TestCase):

    def test_eighth_ui_step(self):
        channel = running_channel(0x2000, 0)
        self.assertEqual(channel.beat([1, 2, 3, 4], True), [0, 1, 2, 3])
        self.assertEqual(channel.beat([5, 6, 7, 8], False), [4, 5, 6, 7])
        self.assertEqual(channel.beat([9, 10, 11, 12], False), [8, 9, 10, 11])
        self.assertEqual(channel.record(1, 2), model.Record(1, 2, 11, 1))
        report("timebase: step 1/8 UI walks addresses 0 to 11")

    def test_wrap(self):
        channel = running_channel(1, M - 1)
        self.assertEqual(channel.beat([0] * 4, True), [1015, 0, 0, 0])
        channel = running_channel(M - 1, 0)
        self.assertEqual(channel.beat([0] * 4, True), [0, 1015, 1015, 1015])
        channel = running_channel(3 << 13, (126 << 16) + (7 << 13))
        self.assertEqual(channel.beat([0] * 4, True), [1015, 2, 5, 8])
        report("timebase: positions wrap modulo 127 x 2^16 in both directions")

    def test_direct_positions(self):
        generator = random.Random(11)
        for _ in range(20):
            step = generator.randint(1, M - 1)
            offset = generator.randint(0, M - 1)
            channel = running_channel(step, offset)
            for index in range(300):
                addresses = channel.beat([0] * 4, index == 0)
                # Compare with the closed form, sample j sitting at offset + j x step.
                for lane in range(4):
                    position = (offset + (4 * index + lane) * step) % M
                    self.assertEqual(addresses[lane], model.bin_address(position))
        report("timebase: 20 random step and offset pairs match offset + j x step for 1200 samples")

    def test_lock_rule(self):
        channel = model.Channel(0x2000, 0x4000)
        self.assertIsNone(channel.beat([7] * 4, True))
        channel.set_run(True)
        self.assertIsNone(channel.beat([7] * 4, False))
        self.assertFalse(channel.locked)
        self.assertEqual(channel.beat([7] * 4, True), [2, 3, 4, 5])
        self.assertTrue(channel.locked)
        self.assertEqual(channel.beat([7] * 4, False), [6, 7, 8, 9])

        # drop run and raise it again without a mark
        channel.set_run(False)
        self.assertIsNone(channel.beat([7] * 4, True))
        self.assertTrue(channel.locked)
        channel.set_run(True)
        self.assertFalse(channel.locked)
        self.assertIsNone(channel.beat([7] * 4, False))
        self.assertIsNone(channel.beat([7] * 4, False))
        self.assertEqual(channel.beat([7] * 4, True), [2, 3, 4, 5])

        # restart the base on a mark in mid-run
        channel.beat([7] * 4, False)
        self.assertEqual(channel.beat([7] * 4, True), [2, 3, 4, 5])
        self.assertEqual(sum(sum(c) for c in channel.counts), 20)
        report("lock: beats before a mark and beats in hold are not accumulated, 20 samples counted")

    def test_repeated_hits_and_saturation(self):
        channel = running_channel(1, 0)
        for index in range(1030):
            channel.beat([4095, 1, 2, 3], index == 0)
        self.assertTrue(channel.saturated)
        self.assertEqual(channel.counts[0][0], 1023)
        self.assertEqual(channel.sums[0][0], 1023 * 4095)
        self.assertEqual(channel.record(0, 0), model.Record(0, 0, 1023 * (4095 + 1 + 2 + 3), 4092))
        report("saturation: 1030 hits leave count 1023 per lane, merged 4092, flag set")

        # keep other bins accumulating after saturation
        channel.configure(0x2000, 0)
        channel.beat([5, 5, 5, 5], True)
        self.assertEqual(channel.record(0, 1), model.Record(0, 1, 5, 1))
        self.assertEqual(channel.record(0, 0).count, 4092)

        channel.clear()
        self.assertTrue(channel.saturated)
        self.assertEqual(channel.record(0, 0), model.Record(0, 0, 0, 0))
        channel.stop()
        self.assertFalse(channel.saturated or channel.locked or channel.running)
        report("clear: bins zero; stop also drops the saturation and lock flags")

    def test_limits(self):
        for step, offset in ((0, 0), (M, 0), (1, M), (1, -1)):
            with self.assertRaises(ValueError):
                model.Channel(step, offset)
        channel = running_channel(1, 0)
        with self.assertRaises(ValueError):
            channel.beat([4096, 0, 0, 0], True)
        report("limits: step 0 or M, offset M and samples above 4095 refused")

    def test_beat_word(self):
        channel = running_channel(0x2000, 0)
        channel.beat_word(0xFFF_ABC_001_123, True)
        self.assertEqual([channel.sums[lane][lane] for lane in range(4)], [0x123, 0x001, 0xABC, 0xFFF])
        report("beat word: lane k is bits 12k+11 to 12k")


class ReadoutTest(unittest.TestCase):

    def test_record_words(self):
        self.assertEqual(model.record_words(model.Record(5, 3, 0x123456, 0xABC)), [0x05123456, 0x00003ABC])
        self.assertEqual(model.record_words(model.Record(126, 7, 0xFFFFFF, 0xFFF)), [0x7EFFFFFF, 0x00007FFF])

    def test_packets(self):
        generator = random.Random(5)
        channel = running_channel(0x2000 + 17, 123)
        for index in range(3000):
            channel.beat([generator.randint(0, 4095) for _ in range(4)], index == 0)

        one = model.readout_packet(channel.records(6), 2, 6)
        self.assertEqual(len(one), 255)
        self.assertEqual(one[0], 0x1B0000FE)
        header, records = model.parse_readout(one)
        self.assertEqual([r.bin for r in records], list(range(127)))
        self.assertTrue(all(r.phase == 6 for r in records))
        for record in records:
            address = record.bin * 8 + 6
            self.assertEqual(record.sum, sum(channel.sums[lane][address] for lane in range(4)))
            self.assertEqual(record.count, sum(channel.counts[lane][address] for lane in range(4)))

        every = model.readout_packet(channel.records(), 1, all_phases=True)
        self.assertEqual(len(every), 2033)
        self.assertEqual(every[0], 0x144007F0)
        _, records = model.parse_readout(every)
        self.assertEqual([(r.phase, r.bin) for r in records],
                         [(p, n) for p in range(8) for n in range(127)])
        self.assertEqual(sum(r.count for r in records), 12000)
        report("readout: one phase 254 words, all phases 2032 in phase-major order, 12000 samples")

        aborted = model.readout_packet(channel.records(6), 2, 6, abort_after=11)
        self.assertEqual(aborted[:12], one[:12])
        self.assertEqual(aborted[12:], [0xFFFFFFFF] * 243)
        self.assertEqual(model.readout_packet(channel.records(6), 2, 6, abort_after=0)[1:],
                         [0xFFFFFFFF] * 254)
        report("readout: an abort after 11 words fills the other 243 with 0xFFFFFFFF")


class FitTest(unittest.TestCase):

    def test_observations(self):
        records = [(0, 0), (7, 2), (4092 * 4095, 4092), (1, 3)] + [(0, 0)] * 123
        self.assertEqual(model.observations(records),
                         [(1, 229376), (2, 4095 << 16), (3, 21845)])

    def test_first_observation(self):
        # With P = 16 I one observation of m ones gives D = 1 + 16 m and k = 16 r on those terms.
        for n, y, expected in ((10, 1000 << 16, 12945250), (10, -1, -1), (0, 1000 << 16, 12945250)):
            state = model.FitState()
            x = model.regressor(n)
            detail = state.step(x, y)
            self.assertEqual(detail.d, (1 << 22) * 81)
            self.assertEqual(detail.r, 51781)
            self.assertEqual(detail.k, [828496 * b for b in x])
            self.assertEqual(state.w, [expected * b for b in x])
            self.assertEqual(state.p[0][0], 0x04000000 - (x[0] * 828496 * 0x04000000 >> 22))
        report("fit: first observation gives r = 51781, k = 828496 and w = 12945250 for y = 1000")

    def test_limits_and_wrap(self):
        top = (1 << 31) - 1

        state = model.FitState()
        state.p[0] = [top] * 9
        detail = state.step([1] * 9, 0)
        self.assertEqual(detail.px[0], top)
        self.assertTrue(detail.px_saturated)
        self.assertEqual(detail.d, top)
        self.assertEqual(detail.r, 8192)

        state = model.FitState()
        for i in range(9):
            state.p[i][i] = -(16 << 22)
        detail = state.step(model.regressor(0), 5 << 16)
        self.assertTrue(detail.d_limited)
        self.assertEqual((detail.d, detail.r), (1 << 22, 1 << 22))
        self.assertEqual(detail.k[0], -(16 << 22))

        state = model.FitState()
        state.w[8] = top
        detail = state.step([0] * 8 + [1], -(1 << 31))
        self.assertEqual(detail.e, 1)
        self.assertTrue(detail.wrapped)
        state = model.FitState()
        state.w[8] = top
        state.step([0] * 8 + [1], top)
        self.assertEqual(state.w[8], top)
        state = model.FitState()
        state.w[0] = top
        state.w[8] = -(1 << 30)
        state.p[0][0] = 1 << 30
        detail = state.step([1] + [0] * 7 + [1], top)
        self.assertEqual(detail.e, 1 << 30)
        self.assertEqual(state.w[0], model.wrap32(top + ((detail.k[0] * detail.e) >> 22)))
        self.assertLess(state.w[0], 0)
        report("fit: Px saturation, both D limits and 32-bit wraps of e and w")

    def test_against_float(self):
        for name, records in gen_cases.fit_cases():
            if len(model.observations(records)) < 9:
                continue
            fixed = [w / 65536.0 for w in model.fit(records)]
            reference = model.fit_float(records)
            error = max(abs(a - b) for a, b in zip(fixed, reference))
            self.assertLess(error, 1.0, name)
            report("fit vs float with the same start, largest difference %.4f LSB: %s" % (error, name))

    def test_pulse_response(self):
        for seed in (1, 2, 3):
            text = io.StringIO()
            fixed, reference, truth, lowest, flags = model.pulse_report(seed, 4.0, text)
            print(text.getvalue(), end="")
            scale = max(abs(t) for t in truth)
            for i in range(9):
                self.assertLess(abs(fixed[i] - truth[i]), 0.03 * scale)
                self.assertLess(abs(fixed[i] - reference[i]), 0.01)
            self.assertGreater(lowest, 0)
            self.assertEqual(flags, [False, False, False])

    def test_diagonal_stays_positive(self):
        for name, records in gen_cases.fit_cases():
            trace = []
            model.fit(records, trace)
            for n, detail, p, _ in trace:
                self.assertTrue(all(p[i][i] > 0 for i in range(9)), (name, n))
                self.assertFalse(detail.px_saturated or detail.d_limited or detail.wrapped)
        report("fit: P diagonal positive after every observation of all 16 cases, no limit reached")

    def test_packet(self):
        words = model.fit_packet([-65536, 65536, 0, 1, -1, 2, 3, 4, 5], 3, 4)
        self.assertEqual(words, [0x2E000009, 0xFFFF0000, 0x00010000, 0, 1, 0xFFFFFFFF, 2, 3, 4, 5])


class PredictionTest(unittest.TestCase):

    def test_values(self):
        weights = [1, 2, 4, 8, 16, 32, 64, 128, 1000]
        self.assertEqual(model.predict(weights, [1, 0, 1]), [1001, 1002, 1005])
        self.assertEqual(model.predict(weights, [1] * 10), [1000 + (1 << (t + 1)) - 1 for t in range(8)] + [1255] * 2)
        self.assertEqual(model.predict([1] + [0] * 7 + [(1 << 31) - 1], [1]), [-(1 << 31)])
        words = model.predict_packet(weights, 2, 3, [0, 1])
        self.assertEqual(words, [0x39800002, 1000, 1001])
        report("prediction: hand values, start of pattern, 32-bit wrap and header")

    def test_pattern_words(self):
        self.assertEqual(model.pattern_bits([0xFFFFFFFF], 3), [1, 1, 1])
        self.assertEqual(model.pattern_bits([0x80000000, 0x1], 33), [0] * 31 + [1, 1])
        bits = [random.Random(2).getrandbits(1) for _ in range(100)]
        self.assertEqual(model.pattern_bits(model.pattern_words(bits), 100), bits)
        for length in (0, 513):
            with self.assertRaises(ValueError):
                model.predict([0] * 9, [0] * length)
        report("prediction: bit 0 first, bits beyond L ignored, L 0 and 513 refused")


class VectorTest(unittest.TestCase):

    def test_files_current(self):
        with tempfile.TemporaryDirectory() as folder:
            with redirect_stdout(io.StringIO()):
                gen_cases.main(["--output", folder])
            for name in ("fit_cases.hex", "pred_cases.hex", "bin_cases.hex"):
                self.assertTrue(filecmp.cmp(os.path.join(folder, name), os.path.join(CASES, name),
                                            shallow=False), name)
                size = os.path.getsize(os.path.join(CASES, name))
                self.assertLess(size, 200000)
                report("%s matches a fresh run of the generator, %d bytes" % (name, size))

    def test_fit_cases(self):
        title, words = load_hex("fit_cases.hex")
        self.assertIn("model/gen_cases.py", title)
        self.assertEqual(len(words), 16 * 263)
        empty = maximum = 0
        for case in range(16):
            block = words[case * 263:(case + 1) * 263]
            records = [(block[2 * n], block[2 * n + 1]) for n in range(127)]
            for total, count in records:
                self.assertLessEqual(count, 4092)
                self.assertLessEqual(total, 4095 * count)
            empty += any(count == 0 for _, count in records)
            maximum += (4092 * 4095, 4092) in records
            self.assertEqual([model.word(w) for w in model.fit(records)], block[254:])
        self.assertGreaterEqual(empty, 3)
        self.assertGreaterEqual(maximum, 2)
        report("fit_cases.hex: 16 cases refit, %d with empty bins, %d with full-scale bins"
               % (empty, maximum))

    def test_prediction_cases(self):
        _, fits = load_hex("fit_cases.hex")
        _, words = load_hex("pred_cases.hex")
        self.assertEqual(len(words), 6 * 539)
        for case in range(6):
            block = words[case * 539:(case + 1) * 539]
            fit_index, length = block[0], block[1]
            coefficients = [model.wrap32(w) for w in block[2:11]]
            self.assertEqual(block[2:11], fits[fit_index * 263 + 254:fit_index * 263 + 263])
            used = (length + 31) // 32
            self.assertEqual(block[11 + used:27], [0] * (16 - used))
            values = model.predict(coefficients, model.pattern_bits(block[11:27], length))
            self.assertEqual([model.word(v) for v in values] + [0] * (512 - length), block[27:])
            report("pred_cases.hex case %d: fit case %d, L = %d checked" % (case, fit_index, length))

    def test_bin_cases(self):
        _, words = load_hex("bin_cases.hex")
        size = 3 + 2 * gen_cases.BEATS + 2032
        self.assertEqual(len(words), 4 * size)
        for case in range(4):
            block = words[case * size:(case + 1) * size]
            channel = running_channel(block[0], block[1])
            for index in range(gen_cases.BEATS):
                low, high = block[3 + 2 * index], block[4 + 2 * index]
                self.assertEqual(high >> 17, 0)
                channel.beat_word(low | (high & 0xFFFF) << 32, high >> 16 & 1)
            payload = model.readout_packet(channel.records(), 0, all_phases=True)[1:]
            self.assertEqual(payload, block[3 + 2 * gen_cases.BEATS:])
            self.assertEqual(block[2], int(channel.saturated) | int(channel.locked) << 1)
            report("bin_cases.hex case %d: step %d, offset %d, status %d, %d samples binned"
                   % (case, block[0], block[1], block[2], sum(w & 0xFFF for w in payload[1::2])))


if __name__ == "__main__":
    unittest.main(verbosity=2)
