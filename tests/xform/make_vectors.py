"""Cycle-by-cycle stimulus and expected outputs of sa_xform from the reference model."""

import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from xform import N, butterfly_pair, pair_exponent, twiddle, xform  # noqa: E402

LATENCY = 138
MASK32 = (1 << 32) - 1
MASK23 = (1 << 23) - 1
LOW = -(1 << 31)
HIGH = (1 << 31) - 1

rng = np.random.default_rng(2024)


def random_frame(bits):
    limit = 1 << (bits - 1)
    return rng.integers(-limit + 1, limit, N), rng.integers(-limit + 1, limit, N)


def corner_frames():
    """Full-scale frames that drive every stage into its wrap and rounding edges."""
    frames = []
    constant_low = np.full(N, LOW)
    constant_high = np.full(N, HIGH)
    frames.append((constant_low, constant_low))
    frames.append((constant_high, constant_low))
    alternating = np.where(np.arange(N) % 2 == 0, HIGH, LOW)
    frames.append((alternating, -alternating - 1))

    # Differences of -2^22 in the rotated quarter make the -j step negate -2^22
    halves = np.where(np.arange(N) < 64, LOW, HIGH)
    frames.append((halves, halves[::-1].copy()))

    impulse = np.zeros(N, dtype=np.int64)
    impulse[37] = HIGH
    frames.append((impulse, -impulse))

    extremes = np.array([LOW, LOW + 1, -1, 0, 1, HIGH - 1, HIGH])
    for _ in range(3):
        frames.append((rng.choice(extremes, N), rng.choice(extremes, N)))
    for _ in range(2):
        frames.append(random_frame(32))

    # Full-scale tone, which wraps in the later stages
    n = np.arange(N)
    frames.append((np.round(HIGH * np.cos(2 * np.pi * 9 * n / N)).astype(np.int64),
                   np.round(HIGH * np.sin(2 * np.pi * 9 * n / N)).astype(np.int64)))

    # BF2I differences that wrap to -2^22 in the rotated quarter of the second and third
    # pairs. The first quarter of the first pair's output has twiddle 1, and a column of
    # four equal inputs reaches 2^22 - 1 or -2^22 there.
    for highest, lowest in ((range(8, 16), range(24, 32)),
                            ((2, 3, 10, 11, 18, 19, 26, 27), (6, 7, 14, 15, 22, 23, 30, 31))):
        column = rng.integers(-(1 << 28), 1 << 28, N)
        for offset in (0, 32, 64, 96):
            column[[i + offset for i in highest]] = HIGH - 511
            column[[i + offset for i in lowest]] = LOW
        frames.append((column, column.copy()))
    return frames


def tie_value(coefficient):
    """Residue v and modulus so that v * coefficient = 8192 (mod 16384), or None."""
    if coefficient % 16384 == 0:
        return None
    zeros = (coefficient & -coefficient).bit_length() - 1
    modulus = 1 << (14 - zeros)
    return (8192 >> zeros) * pow(coefficient >> zeros, -1, modulus) % modulus, modulus


def invert_pair(z_re, z_im, length, first_shift):
    """Inputs of sub-frames that give exactly z from the butterflies of a stage pair."""
    half = length // 2
    quarter = length // 4
    u_re = z_re.reshape(-1, length).copy()
    u_im = z_im.reshape(-1, length).copy()
    for start in (0, half):
        a = slice(start, start + quarter)
        b = slice(start + quarter, start + half)
        u_re[:, a], u_re[:, b] = u_re[:, a] + u_re[:, b], u_re[:, a] - u_re[:, b]
        u_im[:, a], u_im[:, b] = u_im[:, a] + u_im[:, b], u_im[:, a] - u_im[:, b]
    rotated = slice(3 * quarter, length)
    u_re[:, rotated], u_im[:, rotated] = -u_im[:, rotated], u_re[:, rotated].copy()
    scale = 1 << (first_shift - 1)
    x_re = np.concatenate([u_re[:, :half] + u_re[:, half:], u_re[:, :half] - u_re[:, half:]], axis=1)
    x_im = np.concatenate([u_im[:, :half] + u_im[:, half:], u_im[:, :half] - u_im[:, half:]], axis=1)
    x_re = (scale * x_re).reshape(-1)
    x_im = (scale * x_im).reshape(-1)
    check_re, check_im = butterfly_pair(x_re, x_im, length, first_shift)
    assert (check_re == z_re).all() and (check_im == z_im).all()
    return x_re, x_im


def tied(length, positions, limit, imaginary):
    """Pre-twiddle values whose products round from an exact half."""
    re = rng.integers(-limit, limit, length)
    im = rng.integers(-limit, limit, length)
    for position in positions:
        tie = tie_value(twiddle(pair_exponent(position, length))[0])
        if tie is None:
            continue
        residue, modulus = tie
        value = residue + modulus * int(rng.integers(-limit // modulus, limit // modulus))
        re[position], im[position] = (0, value) if imaginary else (value, 0)
    return re, im


def tie_frames():
    """Frames whose rounding steps see exact halves, so that a wrong rounding constant shows.

    A one-LSB rounding error in an early stage is halved by every later stage, so random
    data hides it. We build the frame backwards from the values we want in front of each
    twiddle, using the parts of each stage pair whose twiddle is 1 to reach the next one.
    """
    frames = []
    for variant in range(4):
        imaginary = variant % 2 == 1

        # W_8 ties at positions 5 and 7 of the first sub-frame of the third pair
        z2_re = rng.integers(-(1 << 13), 1 << 13, 8)
        z2_im = rng.integers(-(1 << 13), 1 << 13, 8)
        z2_re[[5, 7]] = 8192 * rng.choice([-1, 1], 2)
        z2_im[[5, 7]] = 0
        x2_re, x2_im = invert_pair(z2_re, z2_im, 8, 1)

        # W_32 ties in the first sub-frame of the second pair
        z1_re, z1_im = tied(32, range(8, 32), 1 << 15, imaginary)
        z1_re[:8], z1_im[:8] = x2_re, x2_im
        x1_re, x1_im = invert_pair(z1_re, z1_im, 32, 1)

        # W_128 ties in quarters 1 to 3 of the first pair
        z0_re, z0_im = tied(128, range(32, 128), 1 << 17, imaginary)
        z0_re[:32], z0_im[:32] = x1_re, x1_im
        frames.append(invert_pair(z0_re, z0_im, 128, 10))

    # First butterfly on exact halves, in the sums and then in the differences
    base = 256 + 1024 * rng.integers(-(1 << 20), 1 << 20, (2, N))
    frames.append((base[0], base[1]))
    sign = np.where(np.arange(N) < 64, 1, -1)
    frames.append((sign * base[0], sign * base[1]))
    return frames


def main():
    work = pathlib.Path(sys.argv[1])
    work.mkdir(parents=True, exist_ok=True)

    # Slot plan: one entry per 128-cycle slot, None for an idle slot
    frames = [random_frame(31) for _ in range(36)] + corner_frames() + tie_frames()
    order = rng.permutation(len(frames))
    plan = [frames[k] for k in order]
    for idle_at in (7, 20, 21, 33):
        plan.insert(idle_at, None)
    modes = rng.integers(0, 2, len(plan))

    cycles = []
    idle_starts = []

    def add_cycles(count, reset=False):
        for _ in range(count):
            cycles.append({"rst_n": 0 if reset else 1, "first": 0,
                           "inverse": int(rng.integers(0, 2)),
                           "re": int(rng.integers(LOW, HIGH + 1)),
                           "im": int(rng.integers(LOW, HIGH + 1)), "frame": None})

    def add_slots(slots, slot_modes):
        for entry, mode in zip(slots, slot_modes):
            if entry is None:
                idle_starts.append(len(cycles))
                add_cycles(N)
                continue
            re, im = entry
            for i in range(N):
                cycles.append({"rst_n": 1, "first": int(i == 0), "inverse": int(mode),
                               "re": int(re[i]), "im": int(im[i]),
                               "frame": (re, im, int(mode)) if i == 0 else None})

    # Reset, then a first frame off any grid
    add_cycles(6, reset=True)
    add_cycles(37)
    split = 28
    add_slots(plan[:split], modes[:split])

    # Reset in mid-traffic, then a new grid that starts in the first cycle after reset
    add_cycles(61)
    add_cycles(5, reset=True)
    add_slots(plan[split:], modes[split:])

    # An in_first off the grid must be ignored, also inside a frame and with the other mode
    for start, offset in zip(idle_starts, (45, 1, 127)):
        cycles[start + offset]["first"] = 1
    frame_starts = [t for t, c in enumerate(cycles) if c["frame"] is not None]
    stray = cycles[frame_starts[40] + 77]
    stray["first"] = 1
    stray["inverse"] = 1 - stray["inverse"]

    # A frame started while reset is held must be ignored
    add_cycles(70)
    add_cycles(3, reset=True)
    cycles[-2]["first"] = 1
    add_cycles(LATENCY + N + 20)

    total = len(cycles)
    expected = [{"check": 0, "first": 0, "inverse": 0, "re": 0, "im": 0} for _ in range(total)]
    reset_cycles = np.array([c["rst_n"] == 0 for c in cycles])
    frames_checked = 0
    for t, cycle in enumerate(cycles):
        if cycle["frame"] is None or cycle["rst_n"] == 0:
            continue
        if reset_cycles[t:t + LATENCY].any():
            continue
        expected[t + LATENCY]["first"] = 1
        if reset_cycles[t:t + LATENCY + N].any():
            continue
        re, im, mode = cycle["frame"]
        out_re, out_im = xform(re, im, bool(mode))
        for p in range(N):
            entry = expected[t + LATENCY + p]
            entry.update(check=1, inverse=mode, re=int(out_re[p]), im=int(out_im[p]))
        frames_checked += 1

    with open(work / "stimulus.hex", "w") as stimulus:
        for c in cycles:
            word = (c["rst_n"] << 66) | (c["first"] << 65) | (c["inverse"] << 64)
            word |= ((c["re"] & MASK32) << 32) | (c["im"] & MASK32)
            stimulus.write(f"{word:017x}\n")
    with open(work / "expected.hex", "w") as expectation:
        for e in expected:
            word = (e["check"] << 48) | (e["first"] << 47) | (e["inverse"] << 46)
            word |= ((e["re"] & MASK23) << 23) | (e["im"] & MASK23)
            expectation.write(f"{word:013x}\n")
    with open(work / "plusargs", "w") as plusargs:
        plusargs.write(f"+cycles={total} +frames={frames_checked}\n")
    print(f"{total} cycles, {frames_checked} frames to check, "
          f"{sum(e['first'] for e in expected)} out_first marks")


if __name__ == "__main__":
    main()
