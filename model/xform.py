"""Bit-exact model of the 128-point transform sa_xform."""

import sys

import numpy as np

N = 128
ROTATION_ORDER = (0, 2, 1, 3)


def rs(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def w23(value):
    return ((value + (1 << 22)) & ((1 << 23) - 1)) - (1 << 22)


def bitrev7(position):
    return int(f"{position:07b}"[::-1], 2)


def round_away(value):
    return int(np.sign(value) * np.floor(abs(value) + 0.5))


# Quarter-wave table S(k), k = 0..32
QUARTER_WAVE = [round_away(16384 * np.sin(2 * np.pi * k / N)) for k in range(33)]


def twiddle(m):
    """C(m) and S(m) of W_128^m = C - jS, from the quarter-wave table."""
    m %= N
    quadrant = m >> 5
    k = m & 31
    rising = QUARTER_WAVE[k]
    falling = QUARTER_WAVE[32 - k]
    if quadrant == 0:
        return falling, rising
    if quadrant == 1:
        return -rising, falling
    if quadrant == 2:
        return -falling, -rising
    return rising, -falling


def butterfly(a_re, a_im, b_re, b_im, shift):
    return (w23(rs(a_re + b_re, shift)), w23(rs(a_im + b_im, shift)),
            w23(rs(a_re - b_re, shift)), w23(rs(a_im - b_im, shift)))


def butterfly_pair(re, im, length, first_shift):
    """BF2I, the -j step and BF2II of one stage pair on sub-frames of `length`."""
    half = length // 2
    quarter = length // 4
    re = np.asarray(re, dtype=np.int64).reshape(-1, length).copy()
    im = np.asarray(im, dtype=np.int64).reshape(-1, length).copy()

    # BF2I
    s_re, s_im, d_re, d_im = butterfly(re[:, :half], im[:, :half],
                                       re[:, half:], im[:, half:], first_shift)
    re = np.concatenate([s_re, d_re], axis=1)
    im = np.concatenate([s_im, d_im], axis=1)

    # Multiply by -j
    rotated = slice(3 * quarter, length)
    re[:, rotated], im[:, rotated] = im[:, rotated].copy(), w23(-re[:, rotated])

    # BF2II
    for start in (0, half):
        a = slice(start, start + quarter)
        b = slice(start + quarter, start + half)
        s_re, s_im, d_re, d_im = butterfly(re[:, a], im[:, a], re[:, b], im[:, b], 1)
        re[:, a], im[:, a], re[:, b], im[:, b] = s_re, s_im, d_re, d_im

    return re.reshape(-1), im.reshape(-1)


def pair_exponent(position, length):
    """Exponent m of W_128^m for a position in a sub-frame of `length`."""
    q, i1 = divmod(position, length // 4)
    return (i1 * ROTATION_ORDER[q] * (N // length)) % N


def complex_product(re, im, m):
    cos_value, sin_value = twiddle(m)
    return (w23(rs(re * cos_value + im * sin_value, 14)),
            w23(rs(im * cos_value - re * sin_value, 14)))


def apply_twiddles(re, im, length):
    re = np.asarray(re, dtype=np.int64).reshape(-1, length).copy()
    im = np.asarray(im, dtype=np.int64).reshape(-1, length).copy()
    for position in range(length):
        m = pair_exponent(position, length)
        re[:, position], im[:, position] = complex_product(re[:, position].copy(),
                                                           im[:, position].copy(), m)
    return re.reshape(-1), im.reshape(-1)


def stage_pair(re, im, length, first_shift):
    re, im = butterfly_pair(re, im, length, first_shift)
    return apply_twiddles(re, im, length)


def xform(re, im, inverse):
    """One frame in natural order; returns (re, im) in output position order."""
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    assert re.shape == (N,) and im.shape == (N,)
    if inverse:
        re, im = im, re

    re, im = stage_pair(re, im, 128, 10)
    re, im = stage_pair(re, im, 32, 1)
    re, im = stage_pair(re, im, 8, 1)

    # Last radix-2 stage on adjacent samples
    s_re, s_im, d_re, d_im = butterfly(re[0::2], im[0::2], re[1::2], im[1::2], 1)
    out_re = np.empty(N, dtype=np.int64)
    out_im = np.empty(N, dtype=np.int64)
    out_re[0::2], out_im[0::2] = s_re, s_im
    out_re[1::2], out_im[1::2] = d_re, d_im

    if inverse:
        out_re, out_im = out_im, out_re
    return out_re, out_im


def self_check():
    failures = []
    rng = np.random.default_rng(1)
    order = np.array([bitrev7(p) for p in range(N)])

    # Twiddle symmetry against the direct formula
    for m in range(N):
        direct = (round_away(16384 * np.cos(2 * np.pi * m / N)),
                  round_away(16384 * np.sin(2 * np.pi * m / N)))
        if twiddle(m) != direct:
            failures.append(f"twiddle {m}: table {twiddle(m)}, direct {direct}")

    # Random frames against numpy.fft in floating point. The 14-bit twiddles alone give
    # errors of a few LSB per stage at this level, so we allow 32 LSB peak and 8 LSB rms.
    worst = 0.0
    worst_rms = 0.0
    for trial in range(200):
        inverse = trial % 2 == 1
        limit = 1 << 30
        re = rng.integers(-limit + 1, limit, N)
        im = rng.integers(-limit + 1, limit, N)
        out_re, out_im = xform(re, im, inverse)
        x = re.astype(np.float64) + 1j * im.astype(np.float64)
        reference = (N * np.fft.ifft(x)) if inverse else np.fft.fft(x)
        reference = reference[order] / 2.0 ** 16
        difference = np.abs(out_re + 1j * out_im - reference)
        error = np.max(difference)
        rms = np.sqrt(np.mean(difference ** 2))
        worst = max(worst, error)
        worst_rms = max(worst_rms, rms)
        if error > 32.0 or rms > 8.0:
            failures.append(f"trial {trial}: error {error:.2f} LSB, rms {rms:.2f} LSB")

    # One tone per bin must land at position bitrev7(bin) only
    n = np.arange(N)
    for bin_index in range(N):
        for inverse in (False, True):
            sign = 1.0 if inverse else -1.0
            phase = -sign * 2 * np.pi * bin_index * n / N
            re = np.round((1 << 29) * np.cos(phase)).astype(np.int64)
            im = np.round((1 << 29) * np.sin(phase)).astype(np.int64)
            out_re, out_im = xform(re, im, inverse)
            magnitude = np.abs(out_re + 1j * out_im)
            peak = int(np.argmax(magnitude))
            expected = bitrev7(bin_index)
            others = np.delete(magnitude, expected)
            if (peak != expected or abs(magnitude[peak] - (1 << 20)) > 32.0
                    or np.max(others) > 64.0):
                failures.append(f"tone {bin_index} inverse={inverse}: peak "
                                f"{magnitude[peak]:.0f} at {peak}, expected {expected}")

    print(f"worst error against numpy.fft over 200 frames: {worst:.2f} LSB peak, "
          f"{worst_rms:.2f} LSB rms")
    for line in failures[:20]:
        print("FAIL", line)
    if failures:
        print(f"{len(failures)} failures")
        return 1
    print("model self-check passed")
    return 0


if __name__ == "__main__":
    sys.exit(self_check())
