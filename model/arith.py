# ----------------------------------------------------------------------
# arith.py    Bit-exact datapath arithmetic of duitama_agc
# ----------------------------------------------------------------------

import math

import numpy as np

from tables import DEFAULT_COEF, LOG2_FRACTION

BRANCHES = 16


# ----------------------------------------------------------------------
# Narrowing
# ----------------------------------------------------------------------

def rhe(value, shift):
    """Round value / 2**shift half to even; scalars or int64 arrays."""
    if shift == 0:
        return value
    if isinstance(value, np.ndarray):
        quotient = value >> shift
        remainder = value - (quotient << shift)
        half = 1 << (shift - 1)
        up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
        return quotient + up.astype(np.int64)
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------

ROTATOR = [(round(32768 * math.cos(math.pi * b / 16)), round(32768 * math.sin(math.pi * b / 16)))
           for b in range(BRANCHES)]
TWIDDLE = [(round(32768 * math.cos(2 * math.pi * m / 16)), -round(32768 * math.sin(2 * math.pi * m / 16)))
           for m in range(16)]


def bit_reverse4(value):
    return int("{:04b}".format(value)[::-1], 2)


BIN_ORDER = [bit_reverse4(p) for p in range(16)]


def subchannel_of_bin(q):
    return (8 - q) % 16


def full_prototype(half):
    """Symmetric prototype h[0 .. 16 TAPS - 1] from its stored half."""
    return list(half) + list(reversed(half))


def default_half(taps):
    return DEFAULT_COEF[taps][:8 * taps]


# ----------------------------------------------------------------------
# Polyphase filter and rotator
# ----------------------------------------------------------------------

def branch_weights(half, taps):
    """Signed weights (-1)^t h[16 t + b] as a [taps, 16] array."""
    full = full_prototype(half)
    weights = np.zeros((taps, BRANCHES), dtype=np.int64)
    for t in range(taps):
        for b in range(BRANCHES):
            weights[t, b] = (-1) ** t * full[16 * t + b]
    return weights


def filter_frame(history, weights):
    """history[t] is frame f - t as 16 samples (int64), or None for zero.

    Returns v_b for b = 0..15 (real and imaginary handled by the caller)."""
    taps = weights.shape[0]
    total = np.zeros(BRANCHES, dtype=np.int64)
    for t in range(taps):
        frame = history[t]
        if frame is None:
            continue
        # branch b reads sample 15 - b
        total += weights[t] * frame[::-1]
    return sat(rhe(total, 11), 16)


def rotate(v_re, v_im):
    cos_part = np.array([r[0] for r in ROTATOR], dtype=np.int64)
    sin_part = np.array([r[1] for r in ROTATOR], dtype=np.int64)
    re = v_re * cos_part - v_im * sin_part
    im = v_re * sin_part + v_im * cos_part
    return sat(rhe(re, 15), 16), sat(rhe(im, 15), 16)


# ----------------------------------------------------------------------
# FFT
# ----------------------------------------------------------------------

def _times_minus_j(re, im, power):
    power %= 4
    if power == 0:
        return re, im
    if power == 1:
        return im, -re
    if power == 2:
        return -re, -im
    return -im, re


def fft16(r_re, r_im):
    """Exact radix-2^2 result: y_q for q = 0..15 (natural order)."""
    r_re = [int(v) for v in r_re]
    r_im = [int(v) for v in r_im]
    u_re = [[0] * 4 for _ in range(4)]
    u_im = [[0] * 4 for _ in range(4)]
    for n3 in range(4):
        for k1 in range(4):
            t_re = 0
            t_im = 0
            for n2 in range(4):
                a, b = _times_minus_j(r_re[n3 + 4 * n2], r_im[n3 + 4 * n2], n2 * k1)
                t_re += a
                t_im += b
            c_re, c_im = TWIDDLE[n3 * k1]
            u_re[n3][k1] = rhe(t_re * c_re - t_im * c_im, 15)
            u_im[n3][k1] = rhe(t_re * c_im + t_im * c_re, 15)
    y_re = [0] * 16
    y_im = [0] * 16
    for k1 in range(4):
        for k2 in range(4):
            x_re = 0
            x_im = 0
            for n3 in range(4):
                a, b = _times_minus_j(u_re[n3][k1], u_im[n3][k1], n3 * k2)
                x_re += a
                x_im += b
            y_re[k1 + 4 * k2] = sat(x_re, 16)
            y_im[k1 + 4 * k2] = sat(x_im, 16)
    return y_re, y_im


# ----------------------------------------------------------------------
# Frame to subchannel powers
# ----------------------------------------------------------------------

def frame_terms(history_re, history_im, weights):
    """Summed terms P >> 12 of one chain's frame, by subchannel k."""
    v_re = filter_frame(history_re, weights)
    v_im = filter_frame(history_im, weights)
    r_re, r_im = rotate(v_re, v_im)
    y_re, y_im = fft16(r_re, r_im)
    terms = [0] * 16
    for q in range(16):
        power = y_re[q] * y_re[q] + y_im[q] * y_im[q]
        terms[subchannel_of_bin(q)] = power >> 12
    return terms


# ----------------------------------------------------------------------
# Log2 converter
# ----------------------------------------------------------------------

def to_quarter_db(value):
    if value == 0:
        return 0
    exponent = value.bit_length() - 1
    if exponent >= 8:
        mantissa = (value >> (exponent - 8)) & 0xFF
    else:
        mantissa = (value << (8 - exponent)) & 0xFF
    return ((256 * exponent + LOG2_FRACTION[mantissa]) * 3083 + 32768) >> 16
