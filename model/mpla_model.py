#!/usr/bin/env python3
# Manitoulin-PLA reference model

import argparse
import random
import sys
from collections import namedtuple

LANES = 4
BINS = 127
PHASES = 8
BANK_WORDS = 1024
MODULUS = BINS << 16
SAMPLE_MAX = 4095
SUM_MASK = (1 << 22) - 1
COUNT_LIMIT = 1023
MERGED_SUM_MASK = (1 << 24) - 1
MERGED_COUNT_MASK = (1 << 12) - 1

TYPE_READOUT = 1
TYPE_FIT = 2
TYPE_PREDICTION = 3
FILLER = 0xFFFFFFFF

TAPS = 8
TERMS = TAPS + 1
ONE = 1 << 22
P_START = 16 << 22
PREDICT_MAX = 512

Record = namedtuple("Record", "bin phase sum count")
Header = namedtuple("Header", "kind channel phase all_phases error length")
StepDetail = namedtuple(
    "StepDetail", "px d r k e px_saturated d_limited wrapped")


def wrap32(value):
    return ((value + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


def saturate32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def word(value):
    return value & 0xFFFFFFFF


def bin_address(position):
    return (position >> 16) * PHASES + ((position >> 13) & 7)


# Packet headers

def encode_header(kind, channel, phase=0, length=0, all_phases=False,
                  error=False):
    if kind not in (TYPE_READOUT, TYPE_FIT, TYPE_PREDICTION):
        raise ValueError("packet type %r" % kind)
    if not 0 <= channel < 4 or not 0 <= phase < PHASES:
        raise ValueError("channel %r phase %r" % (channel, phase))
    if not 0 <= length < 1 << 16:
        raise ValueError("length %r" % length)
    return (kind << 28 | channel << 26 | phase << 23 | int(bool(all_phases)) << 22
            | int(bool(error)) << 21 | length)


def decode_header(value):
    return Header(kind=value >> 28 & 0xF, channel=value >> 26 & 3,
                  phase=value >> 23 & 7, all_phases=bool(value >> 22 & 1),
                  error=bool(value >> 21 & 1), length=value & 0xFFFF)


def error_packet(kind, channel, phase=0, all_phases=False):
    return [encode_header(kind, channel, 0 if all_phases else phase, 0,
                          all_phases, error=True)]


# Timebase and bins of one channel

class Channel:

    def __init__(self, step=1, offset=0):
        self.configure(step, offset)
        self.sums = [[0] * BANK_WORDS for _ in range(LANES)]
        self.counts = [[0] * BANK_WORDS for _ in range(LANES)]
        self.saturated = False
        self.locked = False
        self.running = False
        self.base = 0

    def configure(self, step, offset):
        if not 1 <= step < MODULUS:
            raise ValueError("step %r outside 1 to M-1" % step)
        if not 0 <= offset < MODULUS:
            raise ValueError("offset %r outside 0 to M-1" % offset)
        self.step = step
        self.offset = offset

    def set_run(self, run):
        # A rise of run drops the lock, because the pattern phase is unknown.
        if run and not self.running:
            self.locked = False
        self.running = bool(run)

    def beat(self, samples, mark):
        """Take one beat; return the four bin addresses, or None if nothing was accumulated."""
        if len(samples) != LANES or any(not 0 <= s <= SAMPLE_MAX for s in samples):
            raise ValueError("beat %r" % (samples,))
        if not self.running:
            return None
        if mark:
            self.base = self.offset
            self.locked = True
        elif self.locked:
            self.base = (self.base + LANES * self.step) % MODULUS
        else:
            return None

        addresses = []
        for lane, sample in enumerate(samples):
            address = bin_address((self.base + lane * self.step) % MODULUS)
            addresses.append(address)
            if self.counts[lane][address] == COUNT_LIMIT:
                self.saturated = True
                continue
            self.counts[lane][address] += 1
            self.sums[lane][address] = (self.sums[lane][address] + sample) & SUM_MASK
        return addresses

    def beat_word(self, data, mark):
        return self.beat([data >> (12 * lane) & 0xFFF for lane in range(LANES)], mark)

    def clear(self):
        for lane in range(LANES):
            self.sums[lane] = [0] * BANK_WORDS
            self.counts[lane] = [0] * BANK_WORDS

    def stop(self):
        self.clear()
        self.saturated = False
        self.locked = False
        self.running = False

    def record(self, n, phase):
        address = n * PHASES + phase
        total = sum(self.sums[lane][address] for lane in range(LANES))
        count = sum(self.counts[lane][address] for lane in range(LANES))
        return Record(n, phase, total & MERGED_SUM_MASK, count & MERGED_COUNT_MASK)

    def records(self, phase=None):
        phases = range(PHASES) if phase is None else [phase]
        return [self.record(n, p) for p in phases for n in range(BINS)]


# Readout packets

def record_words(record):
    return [record.bin << 24 | record.sum, record.phase << 12 | record.count]


def readout_packet(records, channel, phase=0, all_phases=False, abort_after=None):
    """Header and payload of a readout; abort_after cuts the payload after that many words."""
    payload = [w for record in records for w in record_words(record)]
    expected = 2 * BINS * (PHASES if all_phases else 1)
    if len(payload) != expected:
        raise ValueError("%d payload words, expected %d" % (len(payload), expected))
    if abort_after is not None:
        payload = payload[:abort_after] + [FILLER] * (expected - abort_after)
    header = encode_header(TYPE_READOUT, channel, 0 if all_phases else phase,
                           expected, all_phases)
    return [header] + payload


def parse_readout(words):
    header = decode_header(words[0])
    records = []
    for index in range(1, len(words) - 1, 2):
        first, second = words[index], words[index + 1]
        records.append(Record(first >> 24 & 0x7F, second >> 12 & 7,
                              first & MERGED_SUM_MASK, second & MERGED_COUNT_MASK))
    return header, records


# Fit

def prbs7():
    bits = [1] * 7
    for i in range(7, BINS):
        bits.append(bits[i - 6] ^ bits[i - 7])
    return bits


PATTERN = prbs7()


def regressor(n):
    return [PATTERN[(n - j) % BINS] for j in range(TAPS)] + [1]


def observations(records):
    """(n, y) pairs of one phase; records are Record or (sum, count) in bin order."""
    result = []
    for n, record in enumerate(records):
        total, count = (record.sum, record.count) if isinstance(record, Record) else record
        if count > 0:
            result.append((n, (total << 16) // count))
    return result


class FitState:

    def __init__(self):
        self.w = [0] * TERMS
        self.p = [[P_START if i == j else 0 for j in range(TERMS)] for i in range(TERMS)]

    def element(self, i, j):
        return self.p[i][j] if i <= j else self.p[j][i]

    def diagonal(self):
        return [self.p[i][i] for i in range(TERMS)]

    def step(self, x, y):
        px_saturated = d_limited = wrapped = False

        # form P times the regressor
        px = []
        for i in range(TERMS):
            total = sum(self.element(i, j) for j in range(TERMS) if x[j])
            px.append(saturate32(total))
            px_saturated |= px[i] != total

        # limit the denominator
        raw = ONE + sum(px[i] for i in range(TERMS) if x[i])
        d = max(ONE, min((1 << 31) - 1, raw))
        d_limited = d != raw
        r = (1 << 44) // d

        # compute the gain
        k = []
        for i in range(TERMS):
            full = (px[i] * r) >> 22
            k.append(wrap32(full))
            wrapped |= k[i] != full

        # predict and take the error
        full = y - sum(self.w[i] for i in range(TERMS) if x[i])
        e = wrap32(full)
        wrapped |= e != full

        # update coefficients
        for i in range(TERMS):
            full = self.w[i] + ((k[i] * e) >> 22)
            self.w[i] = wrap32(full)
            wrapped |= self.w[i] != full

        # update the upper triangle of P
        for i in range(TERMS):
            for j in range(i, TERMS):
                full = self.p[i][j] - ((k[i] * px[j]) >> 22)
                self.p[i][j] = wrap32(full)
                wrapped |= self.p[i][j] != full

        return StepDetail(px, d, r, k, e, px_saturated, d_limited, wrapped)


def fit(records, trace=None):
    """Coefficients w0 to w8 (signed Q16.16) of one phase; trace collects (n, StepDetail, state)."""
    state = FitState()
    for n, y in observations(records):
        detail = state.step(regressor(n), y)
        if trace is not None:
            trace.append((n, detail, [row[:] for row in state.p], state.w[:]))
    return state.w[:]


def fit_packet(coefficients, channel, phase):
    return [encode_header(TYPE_FIT, channel, phase, TERMS)] + [word(w) for w in coefficients]


# Floating-point comparison

def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for r in range(size):
            if r != column:
                factor = rows[r][column] / rows[column][column]
                rows[r] = [a - factor * b for a, b in zip(rows[r], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def fit_float(records, prior=P_START / ONE):
    """Least squares in floating point with the fit's start (w = 0, P = prior x I); prior None drops it."""
    normal = [[0.0] * TERMS for _ in range(TERMS)]
    right = [0.0] * TERMS
    for n, y in observations(records):
        x = regressor(n)
        for i in range(TERMS):
            right[i] += x[i] * y / 65536.0
            for j in range(TERMS):
                normal[i][j] += x[i] * x[j]
    if prior is not None:
        for i in range(TERMS):
            normal[i][i] += 1.0 / prior
    return solve(normal, right)


# Prediction

def pattern_bits(words, length):
    return [words[t // 32] >> (t % 32) & 1 for t in range(length)]


def pattern_words(bits):
    words = [0] * ((len(bits) + 31) // 32)
    for t, bit in enumerate(bits):
        words[t // 32] |= (bit & 1) << (t % 32)
    return words


def predict(coefficients, bits):
    if not 1 <= len(bits) <= PREDICT_MAX:
        raise ValueError("pattern length %d outside 1 to %d" % (len(bits), PREDICT_MAX))
    values = []
    for t in range(len(bits)):
        total = coefficients[TAPS]
        for j in range(TAPS):
            if t - j >= 0 and bits[t - j]:
                total += coefficients[j]
        values.append(wrap32(total))
    return values


def predict_packet(coefficients, channel, phase, bits):
    values = predict(coefficients, bits)
    return [encode_header(TYPE_PREDICTION, channel, phase, len(values))] + [word(v) for v in values]


# Pulse response check

def pulse_records(seed=1, noise=4.0, low=16, high=64, levels=(100, 900, 300, -50)):
    """Records of y[n] = levels[0] + levels[1] b[n] + levels[2] b[n-1] + ... with Gaussian noise."""
    generator = random.Random(seed)
    records = []
    for n in range(BINS):
        level = levels[0] + sum(levels[1 + j] * PATTERN[(n - j) % BINS]
                                for j in range(len(levels) - 1))
        count = generator.randint(low, high)
        samples = [min(SAMPLE_MAX, max(0, round(generator.gauss(level, noise))))
                   for _ in range(count)]
        records.append(Record(n, 0, sum(samples), count))
    return records


def pulse_truth(levels=(100, 900, 300, -50)):
    taps = list(levels[1:]) + [0] * (TAPS - len(levels) + 1)
    return taps + [levels[0]]


def pulse_report(seed=1, noise=4.0, out=sys.stdout):
    records = pulse_records(seed, noise)
    trace = []
    fixed = [w / 65536.0 for w in fit(records, trace)]
    regular = fit_float(records)
    plain = fit_float(records, prior=None)
    truth = pulse_truth()
    scale = max(abs(t) for t in truth)

    out.write("pulse response fit, seed %d, noise %.1f LSB, %d observations\n"
              % (seed, noise, len(trace)))
    out.write("%-5s %9s %11s %11s %11s %9s %9s\n"
              % ("term", "truth", "fixed", "float prior", "float LS", "err %", "vs prior"))
    for i in range(TERMS):
        name = "w%d" % i
        error = 100.0 * (fixed[i] - truth[i]) / scale
        out.write("%-5s %9.1f %11.4f %11.4f %11.4f %9.3f %9.4f\n"
                  % (name, truth[i], fixed[i], regular[i], plain[i], error,
                     fixed[i] - regular[i]))

    lowest = min(min(state[i][i] for i in range(TERMS)) for _, _, state, _ in trace)
    flags = [any(getattr(d, f) for _, d, _, _ in trace)
             for f in ("px_saturated", "d_limited", "wrapped")]
    final = trace[-1][2]
    out.write("smallest P diagonal over the fit %d (%.6f), final diagonal %s\n"
              % (lowest, lowest / ONE, " ".join(str(final[i][i]) for i in range(TERMS))))
    out.write("Px saturated %s, D limited %s, 32-bit wrap %s\n" % tuple(flags))
    return fixed, regular, truth, lowest, flags


# Command line

def number(text):
    return int(text, 0)


def read_records(path):
    records = []
    with open(path) as source:
        for line in source:
            line = line.split("#")[0].split("//")[0].strip()
            if line:
                total, count = (number(f) for f in line.replace(",", " ").split())
                records.append((total, count))
    if len(records) != BINS:
        raise ValueError("%s holds %d records, expected %d" % (path, len(records), BINS))
    return records


def main(argv=None):
    parser = argparse.ArgumentParser(prog="mpla_model.py",
                                     description="Manitoulin-PLA reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    commands.add_parser("prbs", help="print the 127 pattern bits")

    decode = commands.add_parser("header", help="decode stream header words")
    decode.add_argument("words", nargs="+", type=number)

    solve_fit = commands.add_parser("fit", help="fit one phase from 127 'sum count' lines")
    solve_fit.add_argument("records")
    solve_fit.add_argument("--channel", type=number, default=0)
    solve_fit.add_argument("--phase", type=number, default=0)

    prediction = commands.add_parser("predict", help="predict the waveform of a pattern")
    prediction.add_argument("--coefficients", required=True,
                            help="w0 to w8, comma separated, signed Q16.16 integers")
    prediction.add_argument("--length", type=number, required=True)
    prediction.add_argument("--channel", type=number, default=0)
    prediction.add_argument("--phase", type=number, default=0)
    prediction.add_argument("pattern", nargs="+", type=number, help="pattern words, bit 0 first")

    pulse = commands.add_parser("pulse", help="fit a made-up pulse response and compare")
    pulse.add_argument("--seed", type=number, default=1)
    pulse.add_argument("--noise", type=float, default=4.0)

    arguments = parser.parse_args(argv)

    if arguments.command == "prbs":
        print("".join(str(b) for b in PATTERN))
    elif arguments.command == "header":
        for value in arguments.words:
            print("%08x %s" % (value, decode_header(value)))
    elif arguments.command == "fit":
        coefficients = fit(read_records(arguments.records))
        for i, value in enumerate(coefficients):
            print("w%d %11d %12.5f" % (i, value, value / 65536.0))
        for value in fit_packet(coefficients, arguments.channel, arguments.phase):
            print("%08x" % value)
    elif arguments.command == "predict":
        coefficients = [number(f) for f in arguments.coefficients.split(",")]
        if len(coefficients) != TERMS:
            parser.error("nine coefficients are needed")
        bits = pattern_bits(arguments.pattern, arguments.length)
        for value in predict_packet(coefficients, arguments.channel, arguments.phase, bits):
            print("%08x" % value)
    elif arguments.command == "pulse":
        pulse_report(arguments.seed, arguments.noise)
    return 0


if __name__ == "__main__":
    sys.exit(main())
