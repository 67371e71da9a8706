"""NR synchronization sequences and the ROM tables derived from them."""

import argparse
import os

import numpy as np


def _msequence(initial, taps, length=127):
    """Binary m-sequence x(i + 7) = sum of x(i + t) for t in taps, mod 2.

    initial is [x(0), ..., x(6)].
    """
    x = list(initial) + [0] * (length - len(initial))
    for i in range(length - 7):
        x[i + 7] = sum(x[i + t] for t in taps) % 2
    return np.array(x, dtype=np.int64)


# TS 38.211 clause 7.4.2.2.1: x(i+7) = (x(i+4) + x(i)) mod 2,
# [x(6) ... x(0)] = [1 1 1 0 1 1 0]
PSS_X = _msequence([0, 1, 1, 0, 1, 1, 1], (4, 0))

# TS 38.211 clause 7.4.2.3.1: x0(i+7) = (x0(i+4) + x0(i)) mod 2,
# x1(i+7) = (x1(i+1) + x1(i)) mod 2, both starting [x(6) ... x(0)] = [0 0 0 0 0 0 1]
SSS_X0 = _msequence([1, 0, 0, 0, 0, 0, 0], (4, 0))
SSS_X1 = _msequence([1, 0, 0, 0, 0, 0, 0], (1, 0))


def pss(nid2):
    """d_PSS(n), n = 0..126, as +1/-1 (TS 38.211 clause 7.4.2.2.1)."""
    m = (np.arange(127) + 43 * nid2) % 127
    return 1 - 2 * PSS_X[m]


def sss(nid1, nid2):
    """d_SSS(n), n = 0..126, as +1/-1 (TS 38.211 clause 7.4.2.3.1)."""
    m0 = 15 * (nid1 // 112) + 5 * nid2
    m1 = nid1 % 112
    n = np.arange(127)
    return (1 - 2 * SSS_X0[(n + m0) % 127]) * (1 - 2 * SSS_X1[(n + m1) % 127])


# Gold sequence, TS 38.211 clause 5.2.1
GOLD_NC = 1600


def gold(c_init, length, nc=GOLD_NC):
    """c(n), n = 0..length-1, for a 31-bit c_init (TS 38.211 clause 5.2.1)."""
    total = nc + length + 31
    x1 = np.zeros(total, dtype=np.int64)
    x2 = np.zeros(total, dtype=np.int64)
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(total - 31):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return x1[nc:nc + length] ^ x2[nc:nc + length]


# PBCH DMRS, TS 38.211 clauses 7.4.1.4.1 and 7.4.3.1.3, L_max = 8
DMRS_PER_SSB = 144


def dmrs_cinit(nid, issb):
    return (2 ** 11 * (issb + 1) * (nid // 4 + 1) + 2 ** 6 * (issb + 1)
            + nid % 4)


def dmrs(nid, issb):
    """Unscaled DMRS rt(m) = (1 - 2c(2m)) + j(1 - 2c(2m+1)), m = 0..143."""
    c = gold(dmrs_cinit(nid, issb), 2 * DMRS_PER_SSB)
    return (1 - 2 * c[0::2]) + 1j * (1 - 2 * c[1::2])


def dmrs_positions(nid):
    """(symbol, subcarrier) of DMRS m = 0..143 within the SSB."""
    v = nid % 4
    positions = [(1, k) for k in range(v, 240, 4)]
    positions += [(2, k) for k in range(v, 48, 4)]
    positions += [(2, k) for k in range(192 + v, 240, 4)]
    positions += [(3, k) for k in range(v, 240, 4)]
    return positions


def pbch_positions(nid):
    """(symbol, subcarrier) of PBCH data element e = 0..431.

    Order is subcarrier first, then symbol (TS 38.211 clause 7.3.3.3).
    """
    v = nid % 4
    positions = []
    for symbol in (1, 2, 3):
        for k in range(240):
            if symbol == 2 and 48 <= k < 192:
                continue
            if k % 4 != v:
                positions.append((symbol, k))
    return positions


# SSB layout, TS 38.211 clause 7.4.3.1
PSS_FIRST_SUBCARRIER = 56
SSB_SUBCARRIERS = 240
FFT_SIZE = 256


def ssb_bin(subcarrier):
    """FFT bin of SSB subcarrier 0..239 (subcarrier 120 at DC)."""
    return (np.asarray(subcarrier) - 120) % FFT_SIZE


# Sign-quantized time-domain PSS
def _sign(x):
    return np.where(x >= 0, 1, -1)


def pss_time(nid2, points):
    """sum over n of d_PSS(n) exp(j 2 pi (n - 64) k / points), k = 0..points-1.

    Sums are taken in integer units of the exact cosine and sine tables, so
    that a zero comes out as exactly zero and takes sgn(0) = +1.
    """
    d = pss(nid2)
    k = np.arange(points)
    phase = ((np.arange(127)[:, None] - 64) * k[None, :]) % points
    value = (d[:, None] * np.exp(2j * np.pi * phase / points)).sum(axis=0)
    re = np.where(np.abs(value.real) < 1e-6, 0.0, value.real)
    im = np.where(np.abs(value.imag) < 1e-6, 0.0, value.imag)
    return re + 1j * im


def pss_sign(nid2, points):
    value = pss_time(nid2, points)
    return _sign(value.real) + 1j * _sign(value.imag)


def c_s(nid2):
    """Search reference at 3.84 Msps, 128 samples of +-1 +-j."""
    return pss_sign(nid2, 128)


def c7(nid2):
    """Combining-weight reference at 7.68 Msps, 256 samples of +-1 +-j."""
    return pss_sign(nid2, 256)


# FFT twiddles
def _round_half_away(x):
    return np.sign(x) * np.floor(np.abs(x) + 0.5)


TWIDDLE_WR = _round_half_away(32767 * np.cos(2 * np.pi * np.arange(128) / 256)).astype(np.int64)
TWIDDLE_WI = _round_half_away(-32767 * np.sin(2 * np.pi * np.arange(128) / 256)).astype(np.int64)


def bit_reverse(index, bits=8):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


# Gold sequence jump tables for hardware
def gold_x1_start():
    """x1(1600) ... x1(1630) as a 31-bit word, bit i = x1(1600 + i)."""
    x1 = np.zeros(GOLD_NC + 31, dtype=np.int64)
    x1[0] = 1
    for n in range(GOLD_NC):
        x1[n + 31] = x1[n + 3] ^ x1[n]
    return sum(int(x1[GOLD_NC + i]) << i for i in range(31))


def gold_x2_jump():
    """Columns of the GF(2) matrix that takes x2(0..30) to x2(1600..1630).

    Column j is the x2 state after 1600 steps from c_init = 2^j, so the
    state for any c_init is the XOR of the columns of its set bits.
    """
    columns = []
    for j in range(31):
        x2 = np.zeros(GOLD_NC + 31, dtype=np.int64)
        x2[j] = 1
        for n in range(GOLD_NC):
            x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
        columns.append(sum(int(x2[GOLD_NC + i]) << i for i in range(31)))
    return columns


# Hex dump
def _write(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, int(word) & ((1 << (4 * digits)) - 1)))


def _sign_code(values):
    """Bit 1 set for a negative real part, bit 0 for a negative imaginary part."""
    return [2 * int(v.real < 0) + int(v.imag < 0) for v in values]


def dump(directory):
    os.makedirs(directory, exist_ok=True)
    for nid2 in range(3):
        _write(os.path.join(directory, "c_s%d.hex" % nid2), _sign_code(c_s(nid2)), 1)
        _write(os.path.join(directory, "c7_%d.hex" % nid2), _sign_code(c7(nid2)), 1)
    twiddles = [((int(wr) & 0xFFFF) << 16) | (int(wi) & 0xFFFF)
                for wr, wi in zip(TWIDDLE_WR, TWIDDLE_WI)]
    _write(os.path.join(directory, "twiddle.hex"), twiddles, 8)
    _write(os.path.join(directory, "pss_x.hex"), PSS_X, 1)
    _write(os.path.join(directory, "sss_x0.hex"), SSS_X0, 1)
    _write(os.path.join(directory, "sss_x1.hex"), SSS_X1, 1)
    _write(os.path.join(directory, "gold_x1_start.hex"), [gold_x1_start()], 8)
    _write(os.path.join(directory, "gold_x2_jump.hex"), gold_x2_jump(), 8)
    _write(os.path.join(directory, "bit_reverse.hex"), [bit_reverse(i) for i in range(256)], 2)


def main():
    parser = argparse.ArgumentParser(description="Write the sequence ROM tables as hex")
    parser.add_argument("--dump", metavar="DIR", required=True)
    arguments = parser.parse_args()
    dump(arguments.dump)


if __name__ == "__main__":
    main()
