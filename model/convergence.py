"""Loop study: CMA convergence at the default step size, and the taps across delay steps."""

import argparse
import sys

import numpy as np

import dbf_model as model
import scenario
from gen_cases import WORKLOAD_PATHS

SETTLE_DROP_DB = 10.0
SETTLE_SPREAD_DB = 3.0
RECOVERY_DB = 3.0
OUTSIDE_LIMIT_DB = -50.0
WINDOWS_AVERAGED = 10


def decibels(ratio):
    return 10 * np.log10(ratio)


def window_costs(result):
    """Mean CMA cost of each group of four beam blocks, from block 0."""
    costs = [model.cma_cost(frame.y[0], frame.y[1], frame.modulus) for frame in result.frames]
    usable = len(costs) // 4 * 4
    return np.array(costs[:usable]).reshape(-1, 4).mean(axis=1)


def outside_fraction(w_re, w_im):
    """Energy of taps 64 to 127 against all taps, in dB."""
    power = np.abs(model.taps_of(w_re, w_im)) ** 2
    return decibels(max(power[64:].sum(), 1e-30) / power.sum())


def main_tap(w_re, w_im):
    return int(np.argmax(np.abs(model.taps_of(w_re, w_im))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--blocks", type=int, default=800)
    parser.add_argument("--step-block", type=int, default=480)
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--mu-shift", type=int, default=8)
    parser.add_argument("--error-shift", type=int, default=model.ERROR_SHIFT)
    parser.add_argument("--steps", default="1:6,3:-16",
                        help="delay steps as subarray:samples, comma separated")
    parser.add_argument("--written", action="store_true",
                        help="use the error formula as first written (power - R, shift 15)")
    args = parser.parse_args()
    descent = model.ERROR_DESCENT and not args.written
    error_shift = 15 if args.written else args.error_shift

    # Stimulus with two steps of several samples after the loop has settled
    steps = [tuple(int(value) for value in item.split(":")) for item in args.steps.split(",")]
    mark = model.BLOCK * args.step_block + 21
    rng = np.random.default_rng(args.seed)
    source = scenario.constant_modulus_source(model.BLOCK * args.blocks, rng)
    samples_i, samples_q = scenario.streams(
        source, WORKLOAD_PATHS, rng,
        steps=[(k, mark + model.STEP_NOTICE, samples) for k, samples in steps])
    tuser = np.zeros(len(samples_i), dtype=np.int64)
    for k, _ in steps:
        tuser[mark] |= 1 << k
    command = model.BEAT_CYCLES * (mark - model.BLOCK)
    writes = [(-1, model.ADDR_CONTROL, model.CONTROL_ADAPT),
              (-1, model.ADDR_MU_SHIFT, args.mu_shift)]
    result = model.DbfModel(samples_i, samples_q, tuser, writes=writes, keep_frames=False,
                            error_descent=descent, error_shift=error_shift,
                            ramp_commands=[(k, command, samples) for k, samples in steps]).run()

    print(f"error formula: {'R - power' if descent else 'power - R'}, shift {error_shift}, "
          f"MU_SHIFT {args.mu_shift}, seed {args.seed}")
    print()

    # Cost table
    costs = window_costs(result)
    first = costs[1]
    rms = [np.sqrt(np.mean([np.mean(f.y[0] ** 2.0 + f.y[1] ** 2.0)
                            for f in result.frames[4 * w:4 * w + 4]])) for w in range(len(costs))]
    print(f"{'blocks':>10} {'CMA cost':>10} {'change dB':>10} {'beam rms':>9}")
    for w in range(0, len(costs), 10):
        print(f"{4 * w:>4} - {4 * w + 3:<3} {costs[w]:>10.0f} {decibels(costs[w] / first):>10.1f} "
              f"{rms[w]:>9.0f}")
    print()

    step_window = args.step_block // 4
    settled = costs[step_window - WINDOWS_AVERAGED:step_window].mean()
    before = costs[step_window - 2 * WINDOWS_AVERAGED:step_window - WINDOWS_AVERAGED].mean()
    final = costs[-WINDOWS_AVERAGED:].mean()
    drop = decibels(first / settled)
    spread = abs(decibels(settled / before))
    recovery = decibels(final / settled)
    print(f"cost falls {drop:.1f} dB by block {args.step_block} "
          f"(at least {SETTLE_DROP_DB:.0f} dB needed)")
    print(f"last {2 * WINDOWS_AVERAGED} windows before the steps differ by {spread:.1f} dB "
          f"(at most {SETTLE_SPREAD_DB:.0f} dB)")
    print(f"after the steps the cost ends {recovery:+.1f} dB from the settled level "
          f"(at most {RECOVERY_DB:+.0f} dB)")
    failures = []
    if drop < SETTLE_DROP_DB:
        failures.append("cost does not fall far enough")
    if spread > SETTLE_SPREAD_DB:
        failures.append("cost does not settle")
    if recovery > RECOVERY_DB:
        failures.append("cost does not recover after the steps")
    print()

    # Taps across the steps
    print(f"{'subarray':>8} {'step':>5} {'main tap':>15} {'taps 64-127 dB':>38}")
    print(f"{'':>8} {'':>5} {'before':>7} {'after':>7} {'before':>9} {'ramp':>9} {'plain':>9} "
          f"{'end':>9}")
    for k, samples in steps:
        windows = [w for w in result.windows if w.subarray == k and w.updates]
        ramp = next((w for w in windows if w.kind == "ramp"), None)
        if ramp is None:
            failures.append(f"subarray {k}: no ramp window ran")
            continue
        previous = [w for w in windows if w.end < ramp.end][-1]
        after = [w for w in windows if w.end > ramp.end]
        w_re, w_im = previous.weights
        plain_re = w_re + ramp.ramp[0]
        plain_im = w_im + ramp.ramp[1]
        inside = [outside_fraction(*w.weights) for w in [ramp] + after]
        print(f"{k:>8} {samples:>5} {main_tap(w_re, w_im):>7} {main_tap(*ramp.weights):>7} "
              f"{outside_fraction(w_re, w_im):>9.1f} {inside[0]:>9.1f} "
              f"{outside_fraction(plain_re, plain_im):>9.1f} {inside[-1]:>9.1f}")
        if main_tap(*ramp.weights) != main_tap(w_re, w_im) - samples:
            failures.append(f"subarray {k}: main tap did not move by {-samples}")
        if max(inside) > OUTSIDE_LIMIT_DB:
            failures.append(f"subarray {k}: taps 64 to 127 reach {max(inside):.1f} dB")
    print()
    print(f"'ramp' is the bank that the ramp window writes, 'plain' the same weights ramped "
          f"without the constraint, 'end' the last bank. Taps 64 to 127 must stay below "
          f"{OUTSIDE_LIMIT_DB:.0f} dB in every bank after the step.")
    print()

    for line in failures:
        print("FAIL", line)
    if failures:
        return 1
    print("loop study passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
