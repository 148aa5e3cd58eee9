#!/usr/bin/env python3
"""Recompute the spectra, weight updates and slope sums of a dbf_subarray_tb +dump log.

The samples follow the bench's formula, the transform is the bit-exact model in model/xform.py,
and every other step is written from the number formats of the specification. Each framing is
checked on its own, with its blocks numbered from its sync beat.
"""
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from xform import bitrev7, rs, twiddle, xform  # noqa: E402

N = 128
NOTICE = 768


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    limit = (1 << (bits - 1)) - 1
    return max(-limit, min(limit, value))


def unpack(word):
    return signed(word, 16), signed(word >> 16, 16)


def sample(index):
    return ((index * 37) % 401) - 200, ((index * 53) % 331) - 165


def spectrum(frame, base):
    """X = sat16(rs(Xraw, 2)) of frame b: block b-1 (zero for the first) and block b."""
    re = np.zeros(N, dtype=np.int64)
    im = np.zeros(N, dtype=np.int64)
    for j in range(N):
        block = frame - 1 if j < 64 else frame
        if block < 0:
            continue
        i_value, q_value = sample(base + 64 * block + j % 64)
        re[j] = signed(i_value, 12) << 16
        im[j] = signed(q_value, 12) << 16
    out_re, out_im = xform(re, im, False)
    return [(sat(rs(int(a), 2), 16), sat(rs(int(b), 2), 16)) for a, b in zip(out_re, out_im)]


def constrain(acc, mu, ramp):
    """Inverse transform, samples 0 to 63 kept, forward transform, and the increments."""
    in_re = np.array([acc[bitrev7(k)][0] for k in range(N)], dtype=np.int64)
    in_im = np.array([acc[bitrev7(k)][1] for k in range(N)], dtype=np.int64)
    out_re, out_im = xform(in_re, in_im, True)
    g = [(0, 0)] * N
    for p in range(N):
        n = bitrev7(p)
        if n < 64:
            g[n] = (sat(int(out_re[p]), 16), sat(int(out_im[p]), 16))
    fwd_re = np.array([g[j][0] << 14 if j < 64 else 0 for j in range(N)], dtype=np.int64)
    fwd_im = np.array([g[j][1] << 14 if j < 64 else 0 for j in range(N)], dtype=np.int64)
    big_re, big_im = xform(fwd_re, fwd_im, False)

    def increment(value):
        if ramp:
            return sat(4 * value, 16)
        if mu == 0:
            return sat(value, 16)
        return sat(rs(value, mu), 16)

    return [(increment(int(a)), increment(int(b))) for a, b in zip(big_re, big_im)]


def ramp_window(mark, base):
    """Block n of the ramp window: a window ends at w - 6, w the first frame wholly after the step."""
    offset = (mark + NOTICE - base) & 0xFFFF
    if offset >= 0x8000:
        return 0
    return max(0, offset // 64 + (1 if offset % 64 == 0 else 2) - 6)


def initial_weights(gain):
    """A·(-j)^k at position p, bin k = bitrev7(p); A and -A saturate like every weight."""
    amplitude = sat(gain, 16)
    negated = sat(-gain, 16)
    return [[(amplitude, 0), (0, negated), (negated, 0), (0, amplitude)][bitrev7(p) % 4] for p in range(N)]


def load_drops_step(load, mark, segment):
    """A load from cycle 11 of the frame after the ramp window up to the swap cancels the window."""
    window = ramp_window(mark, segment["base"])
    if len(segment["frames"]) <= window:
        return False
    distance = load - segment["starts"][segment["frames"][window]]
    return 256 + 11 <= distance < 6 * 256 + 139


def check_initial(segment, loads, failures):
    """With adaptation off, every frame that starts three blocks after a load runs on its weights."""
    checked = 0
    for frame, bank in sorted(segment["weights"].items()):
        start = segment["starts"].get(frame)
        done = [gain for time, gain in loads if start is not None and time + 3 * 256 <= start]
        if not done:
            continue
        expected = initial_weights(done[-1])
        if bank != expected:
            bad = [p for p in range(N) if bank[p] != expected[p]]
            failures.append(f"initial weights in frame {frame}: {len(bad)} differ, first at position {bad[0]}: "
                            f"{bank[bad[0]]}, expected {expected[bad[0]]}")
        checked += 1
    return checked


def check_segment(segment, mu, ramp_samples, marks, failures):
    """One framing: frames numbered from 0, block b starting at beat base + 64*b."""
    base = segment["base"]
    order = sorted(segment["frames"])
    local = {frame: index for index, frame in enumerate(order)}
    spec = segment["spec"]
    errors_in = segment["errors"]
    weights = {local[frame]: bank for frame, bank in segment["weights"].items() if frame in local}
    slopes = [(local[frame], re, im) for frame, re, im in segment["slopes"] if frame in local]
    x = {}
    for b in range(len(order)):
        x[b] = spectrum(b, base)

    # Weighted bins
    checked = 0
    wrong = {}
    for frame in order:
        b = local[frame]
        if b not in weights:
            continue
        for p in range(N):
            if (frame, p) not in spec:
                continue
            xi, xq = x[b][p]
            wi, wq = weights[b][p]
            expected = (sat(rs(xi * wi - xq * wq, 14), 16), sat(rs(xi * wq + xq * wi, 14), 16))
            if unpack(spec[(frame, p)]) != expected:
                wrong.setdefault(frame, []).append(p)
            checked += 1
    for frame, positions in wrong.items():
        p = positions[0]
        failures.append(f"spec frame {frame}: {len(positions)} bins differ, first at position {p}")

    # Ramp window of the step, in this framing; a step that is already too close, as after a
    # re-framing, takes the first block
    ramp_windows = {ramp_window(mark, base) for mark in marks}

    updates = 0
    for window, seen_re, seen_im in slopes:
        if window + 6 not in weights or window + 5 not in weights:
            continue
        old = weights[window + 5]
        ramp = window in ramp_windows
        if ramp:
            acc = []
            for p in range(N):
                wi, wq = old[p]
                cos_value, sin_value = twiddle((-bitrev7(p) * ramp_samples) % N)
                rotated = (rs(wi * cos_value + wq * sin_value, 14), rs(wq * cos_value - wi * sin_value, 14))
                acc.append(((rotated[0] - wi) << 9, (rotated[1] - wq) << 9))
        elif window < 3:
            failures.append(f"window {order[window]}: an update from frame {window} of its framing, with no "
                            f"ramp window due")
            continue
        else:
            acc = [(0, 0)] * N
            for b in range(window - 3, window + 1):
                for p in range(N):
                    xi, xq = x[b][p]
                    ei, eq = unpack(errors_in.get((order[b], p), 0))
                    product = (rs(xi * ei + xq * eq, 3), rs(xi * eq - xq * ei, 3))
                    acc[p] = (acc[p][0] + product[0], acc[p][1] + product[1])
        delta = constrain(acc, mu, ramp)
        expected = [(sat(w[0] + d[0], 16), sat(w[1] + d[1], 16)) for w, d in zip(old, delta)]
        moved = sum(1 for a, b in zip(old, expected) if a != b)
        if weights[window + 6] != expected:
            bad = [p for p in range(N) if weights[window + 6][p] != expected[p]]
            failures.append(f"window {order[window]}{' (ramp)' if ramp else ''}: {len(bad)} weights differ, "
                            f"first at position {bad[0]}: {weights[window + 6][bad[0]]}, expected {expected[bad[0]]}")
        print(f"window {order[window]} ({window} of its framing){' ramp' if ramp else ''}: {moved} weights moved")
        updates += 1

        # Slope sum over the new bank in natural order
        natural = [weights[window + 6][bitrev7(k)] for k in range(N)]
        total_re = sum(natural[k + 1][0] * natural[k][0] + natural[k + 1][1] * natural[k][1] for k in range(N - 1))
        total_im = sum(natural[k + 1][1] * natural[k][0] - natural[k + 1][0] * natural[k][1] for k in range(N - 1))
        expected_slope = (sat(rs(total_re, 15), 24), sat(rs(total_im, 15), 24))
        if (seen_re, seen_im) != expected_slope:
            failures.append(f"slope of window {order[window]}: {(seen_re, seen_im)}, expected {expected_slope}")
    return checked, updates


def main():
    log = pathlib.Path(sys.argv[1]).read_text().splitlines()
    mu = None
    ramp_samples = None
    mark = None
    loads = []
    adaptive = False
    segments = [{"base": 0, "frames": [], "starts": {}, "spec": {}, "errors": {}, "weights": {}, "slopes": [],
                 "marks": []}]
    for line in log:
        fields = line.split()
        if not fields:
            continue
        current = segments[-1]
        if fields[0] == "RESTART":
            # A step whose ramp window had not swapped yet is found again in the new framing
            pending = []
            if mark is not None and len(current["frames"]) <= ramp_window(mark, current["base"]) + 6:
                pending = [mark]
            segments.append({"base": int(fields[2]), "frames": [], "starts": {}, "spec": {}, "errors": {},
                             "weights": {}, "slopes": [], "marks": pending})
        elif fields[0] == "MU":
            mu = int(fields[1])
        elif fields[0] == "FRAME":
            current["frames"].append(int(fields[1]))
            current["starts"][int(fields[1])] = int(fields[2])
        elif fields[0] == "LOAD":
            loads.append((int(fields[1]), int(fields[2])))
            # A load that cancels the ramp window drops the step, also for a later framing
            if mark is not None and mark in current["marks"] and load_drops_step(int(fields[1]), mark, current):
                current["marks"].remove(mark)
                mark = None
        elif fields[0] == "ADAPT":
            adaptive = adaptive or fields[2] == "1"
        elif fields[0] == "SPEC":
            current["spec"][(int(fields[1]), int(fields[2]))] = int(fields[3], 16)
        elif fields[0] == "ERR":
            current["errors"][(int(fields[1]), int(fields[2]))] = int(fields[3], 16)
        elif fields[0] == "WEIGHTS":
            bank = int(fields[2])
            words = [int(word, 16) for word in fields[3:]]
            current["weights"][int(fields[1])] = [unpack(words[128 * bank + p]) for p in range(N)]
        elif fields[0] == "SLOPE":
            current["slopes"].append((int(fields[1]), int(fields[2]), int(fields[3])))
        elif fields[0] == "RAMP":
            ramp_samples = int(fields[1])
        elif fields[0] == "MARK":
            mark = int(fields[1])
            current["marks"].append(mark)

    failures = []
    checked = 0
    updates = 0
    initial = 0
    for segment in segments:
        if not segment["frames"]:
            continue
        segment_checked, segment_updates = check_segment(segment, mu, ramp_samples, segment["marks"], failures)
        checked += segment_checked
        updates += segment_updates
        # Without adaptation only a step can move the weights after a load
        if not adaptive and not segment["marks"]:
            initial += check_initial(segment, loads, failures)
    print(f"weighted bins checked: {checked}, updates checked: {updates}, frames on initial weights: {initial}")

    for failure in failures[:20]:
        print("FAIL", failure)
    if failures or checked == 0 or (updates == 0 if adaptive else initial == 0):
        print(f"model check failed: {len(failures)} differences")
        sys.exit(1)
    print("model check passed")


if __name__ == "__main__":
    main()
