#!/usr/bin/env python3
# ----------------------------------------------------------------------
# selftest.py    Known-answer checks of the reference model
# ----------------------------------------------------------------------

import math
import os
import random
import sys
from fractions import Fraction

import numpy as np

import arith
import tables
from agc_model import TAPS, Model, Stimulus

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts"))
import gen_tables  # noqa: E402

FAILURES = []


def check(condition, message):
    if not condition:
        FAILURES.append(message)
        print("FAIL", message)


# ----------------------------------------------------------------------
# Narrowing
# ----------------------------------------------------------------------

def exact_rhe(value, shift):
    quotient = Fraction(value, 1 << shift)
    low = math.floor(quotient)
    rest = quotient - low
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and low % 2):
        return low + 1
    return low


def test_narrowing():
    known = [((5, 1), 2), ((7, 1), 4), ((-5, 1), -2), ((-7, 1), -4), ((6, 2), 2), ((10, 2), 2),
             ((-6, 2), -2), ((-10, 2), -2), ((3, 0), 3), ((16384, 15), 0), ((49152, 15), 2),
             ((-16384, 15), 0), ((-49152, 15), -2), ((1023, 11), 0), ((1024, 11), 0), ((1025, 11), 1),
             ((3072, 11), 2)]
    for (value, shift), expected in known:
        check(arith.rhe(value, shift) == expected, "rhe(%d, %d)" % (value, shift))
    rng = random.Random(1)
    values = [rng.randint(-(1 << 33), 1 << 33) for _ in range(4000)]
    for shift in (1, 2, 11, 15):
        vector = arith.rhe(np.array(values, dtype=np.int64), shift)
        for value, result in zip(values, vector):
            if int(result) != exact_rhe(value, shift) or arith.rhe(value, shift) != int(result):
                check(False, "rhe random %d %d" % (value, shift))
                break
    check(arith.sat(40000, 16) == 32767 and arith.sat(-40000, 16) == -32768 and arith.sat(123, 16) == 123,
          "sat16")
    check(arith.sat(32767, 16) == 32767 and arith.sat(-32768, 16) == -32768, "sat16 limits")


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

def test_tables():
    for taps in (4, 5, 6):
        coef = tables.DEFAULT_COEF[taps]
        length = 16 * taps
        check(coef == gen_tables.prototype(taps), "model tables out of date, taps %d" % taps)
        n = np.arange(length)
        ideal = np.sinc((n - (length - 1) / 2) / 16) * np.kaiser(length, 5.0)
        ideal /= ideal.sum()
        check(np.array_equal(np.round(ideal * 32768).astype(int), np.array(coef)), "prototype taps %d" % taps)
        check(coef == coef[::-1], "prototype symmetric, taps %d" % taps)
        check(abs(sum(coef) - 32768) <= length // 4, "prototype DC gain, taps %d" % taps)
    expected = [math.floor(256 * math.log2(1 + m / 256) + 0.5) for m in range(256)]
    check(tables.LOG2_FRACTION == expected, "log2 fraction table")


# ----------------------------------------------------------------------
# Rotator and FFT
# ----------------------------------------------------------------------

def test_fft():
    check(arith.ROTATOR[0] == (32768, 0) and arith.ROTATOR[8] == (0, 32768), "rotator constants")
    check(arith.TWIDDLE[0] == (32768, 0) and arith.TWIDDLE[4] == (0, -32768), "twiddle constants")
    check(arith.BIN_ORDER == [0, 8, 4, 12, 2, 10, 6, 14, 1, 9, 5, 13, 3, 11, 7, 15], "bit-reversed order")
    rng = np.random.default_rng(2)
    worst = 0
    for _ in range(300):
        r_re = rng.integers(-2000, 2000, 16)
        r_im = rng.integers(-2000, 2000, 16)
        y_re, y_im = arith.fft16(r_re, r_im)
        reference = np.fft.fft(r_re + 1j * r_im)
        worst = max(worst, np.max(np.abs(np.array(y_re) - reference.real)),
                    np.max(np.abs(np.array(y_im) - reference.imag)))
    # four rounded twiddle products and the 17-bit constants add up in each bin
    check(worst <= 2.5, "FFT against numpy, worst error %.2f LSB" % worst)
    impulse = [0] * 16
    impulse[0] = 4000
    y_re, y_im = arith.fft16(impulse, [0] * 16)
    check(y_re == [4000] * 16 and y_im == [0] * 16, "FFT of an impulse")
    y_re, y_im = arith.fft16([32767] * 16, [32767] * 16)
    check(y_re[0] == 32767 and y_im[0] == 32767, "FFT output saturates")


# ----------------------------------------------------------------------
# Filter bank
# ----------------------------------------------------------------------

def bank_powers(tones, taps=TAPS):
    """Steady-state P >> 12 by subchannel for one chain of complex tones."""
    weights = arith.branch_weights(arith.default_half(taps), taps)
    frames = []
    for f in range(taps + 2):
        re = np.zeros(16, dtype=np.int64)
        im = np.zeros(16, dtype=np.int64)
        for n in range(16):
            x = sum(a * np.exp(2j * np.pi * (fr * (16 * f + n)) + 1j * ph) for fr, a, ph in tones)
            re[n] = max(-2047, min(2047, round(x.real)))
            im[n] = max(-2047, min(2047, round(x.imag)))
        frames.append((re, im))
    last = taps + 1
    history_re = [frames[last - t][0] for t in range(taps)]
    history_im = [frames[last - t][1] for t in range(taps)]
    return arith.frame_terms(history_re, history_im, weights)


def test_bank():
    for taps in (4, 5, 6):
        for k in range(16):
            powers = bank_powers([((k - 7.5) / 16, 1000.0, 0.4)], taps)
            others = max(powers[j] for j in range(16) if j != k)
            check(powers[k] > 0 and powers[k] >= 1000 * max(others, 1),
                  "tone at subchannel %d centre, taps %d: %s" % (k, taps, powers))
    full = bank_powers([((3 - 7.5) / 16, 2047.0, 0.0)])
    check(full[3] <= 1 << 19 and full[3] > 16000, "full-scale tone term %d" % full[3])
    check(full[3] << 10 < 1 << 29, "w = 10 sum of a full-scale tone fits 29 bits")
    quiet = bank_powers([((3 - 7.5) / 16, 2047 * 10 ** (-30 / 20), 0.0)])
    difference = arith.to_quarter_db(full[3]) - arith.to_quarter_db(quiet[3])
    check(110 <= difference <= 130, "full scale against -30 dBFS: %d quarter dB" % difference)
    rng = random.Random(3)
    punctured = [((k - 7.5) / 16, 130.0, rng.uniform(0, 6.28)) for k in range(16) if k != 9]
    powers = bank_powers(punctured)
    rssi = [arith.to_quarter_db(p) for p in powers]
    check(rssi[9] + 80 < min(rssi[k] for k in range(16) if k != 9),
          "punctured subchannel 9 below the margin: %s" % rssi)


# ----------------------------------------------------------------------
# Log2 converter
# ----------------------------------------------------------------------

def test_log2():
    check(arith.to_quarter_db(0) == 0 and arith.to_quarter_db(1) == 0, "q of 0 and 1")
    check(arith.to_quarter_db(65535) == 193, "q of 65535")
    check(arith.to_quarter_db(0xFFFFFF) == 289, "q of the full-scale tracker state")
    check(arith.to_quarter_db(256) == 96 and arith.to_quarter_db(2) == 12, "q of powers of two")
    previous = 0
    for value in range(1, 1 << 16):
        q = arith.to_quarter_db(value)
        if q < previous or abs(q - 40 * math.log10(value)) > 0.6:
            check(False, "q(%d) = %d" % (value, q))
            break
        previous = q


# ----------------------------------------------------------------------
# Control timing
# ----------------------------------------------------------------------

def run(stimulus):
    return Model(stimulus).run()


def test_tracker_and_clip():
    stim = Stimulus()
    stim.idle(10)
    stim.sample([100, 0, 0, 0], [0, 0, 0, 0])
    stim.sample([100, 0, 0, 0], [0, 0, 0, 0], gap=4)
    stim.idle(10)
    stim.sample([0, 0, 0, 0], [0, 0, 0, 0], ovl=0x2)
    stim.sample([2047, 0, 0, 0], [0, 0, 0, 0], gap=3)
    stim.idle(5)
    stim.sample([0, 0, 0, 0], [0, 0, 0, 0], ovl=0x2)
    stim.end(20)
    model = Model(stim)
    model.run()
    # p = 10000 >> 4 = 625, then 625 - 39 + 625 = 1211
    check(model.p_history[13] == [625, 0, 0, 0] and model.p_history[18] == [1211, 0, 0, 0],
          "tracker update: %s %s" % (model.p_history[13], model.p_history[18]))
    check(model.p_history[29] == [1136, 0xFFFFFF, 0, 0], "clip forces full scale")
    check(model.gains[0] == (29, 64 | 52 << 7 | 64 << 14 | 64 << 21), "backoff at n + 3: %s" % model.gains[:1])
    check(model.gains[1] == (33, 52 | 52 << 7 | 64 << 14 | 64 << 21), "threshold clip")
    check(len(model.gains) == 2, "no backoff during the hold-off")


def test_overrun():
    stim = Stimulus()
    for n in range(16 * 6):
        stim.sample([n & 0xFF] * 4, [0] * 4)
    stim.end(600)
    model = run(stim)
    # frames 0, 1, 2 fit, 3 and 4 are dropped while slot 0 runs, 5 is taken
    check(model.figures["frames"] == 4 and model.figures["dropped_frames"] == 2,
          "overrun at one sample an edge: %s" % model.figures)


def test_slots():
    stim = Stimulus()
    for n in range(16 * 3):
        stim.sample([1] * 4, [0] * 4, gap=2)
    stim.end(400)
    model = run(stim)
    check(model.figures["real_slots"] == 3 and model.figures["bubbles"] >= 1, "slots and bubble")


def main():
    for test in (test_narrowing, test_tables, test_fft, test_bank, test_log2, test_tracker_and_clip,
                 test_overrun, test_slots):
        before = len(FAILURES)
        test()
        print("%-24s %s" % (test.__name__, "pass" if len(FAILURES) == before else "FAIL"))
    print("MODEL SELFTEST %s" % ("PASS" if not FAILURES else "FAIL (%d)" % len(FAILURES)))
    return 1 if FAILURES else 0


if __name__ == "__main__":
    sys.exit(main())
