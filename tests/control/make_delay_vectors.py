"""Vectors for the top_delay unit tests, from the bit-exact model in model/delay.py."""

import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from delay import DECISION_LATENCY, DelayRequests, cordic_angle, slope_delay  # noqa: E402

MAX_VALUE = (1 << 23) - 1
MIN_VALUE = -(1 << 23)
SET_SPACING = 260

rng = random.Random(7)


def hex24(value):
    return value & 0xFFFFFF


# CORDIC vectors

def cordic_cases():
    extremes = [MIN_VALUE, MIN_VALUE + 1, -1, 0, 1, MAX_VALUE - 1, MAX_VALUE]
    cases = [(re, im) for re in extremes for im in extremes]
    for _ in range(1500):
        cases.append((rng.randint(MIN_VALUE, MAX_VALUE), rng.randint(MIN_VALUE, MAX_VALUE)))
    for bits in range(1, 24):
        for _ in range(20):
            limit = 1 << (bits - 1)
            cases.append((rng.randint(-limit, limit - 1), rng.randint(-limit, limit - 1)))
    return cases


def float_tau16(re, im):
    """Delay in sixteenths of a sample from the exact angle, before rounding."""
    z = math.atan2(im, re) * 65536 / (2 * math.pi)
    z_rel = (z + 16384 + 32768) % 65536 - 32768
    return -z_rel / 32


def check_against_float(cases):
    """The bit-exact angle must stay within one LSB of tau16 of the exact angle."""
    worst_z = 0.0
    worst_tau = 0.0
    for re, im in cases:
        if math.hypot(re, im) < 4096:
            continue
        exact = math.atan2(im, re) * 65536 / (2 * math.pi)
        error = (cordic_angle(re, im) - exact + 32768) % 65536 - 32768
        worst_z = max(worst_z, abs(error))
        tau16, _ = slope_delay(re, im)
        difference = abs(tau16 - float_tau16(re, im))
        if difference > 1024:
            difference = 2048 - difference
        worst_tau = max(worst_tau, difference)
    print(f"make_delay_vectors: worst angle error {worst_z:.2f} of 65536, worst tau16 error {worst_tau:.2f} LSB")
    if worst_tau > 1.0:
        sys.exit("make_delay_vectors: bit-exact angle is more than one tau16 LSB from the exact angle")


# Loop scenario

def vector_for(tau16, magnitude=1 << 20):
    """A slope sum whose bit-exact delay is exactly tau16."""
    for offset in [0] + [sign * step for step in range(1, 16) for sign in (1, -1)]:
        z = -32 * tau16 - 16384 + offset
        angle = z * 2 * math.pi / 65536
        re = max(MIN_VALUE, min(MAX_VALUE, round(magnitude * math.cos(angle))))
        im = max(MIN_VALUE, min(MAX_VALUE, round(magnitude * math.sin(angle))))
        if slope_delay(re, im)[0] == tau16:
            return re, im
    raise ValueError(f"no vector for tau16 {tau16}")


class Scenario:
    """Cycle-by-cycle inputs of top_delay and the report sets behind them."""

    def __init__(self, cycles):
        self.cycles = cycles
        self.rst_n = [1] * cycles
        self.ready = [0] * cycles
        self.enable = [1] * cycles
        self.threshold = [16] * cycles
        self.valid = [0] * cycles
        self.settled = [0] * cycles
        self.data = [[rng.getrandbits(24) for _ in range(4)] for _ in range(cycles)]
        self.events = []
        self.now = 8

    def report_set(self, reports, threshold=16, enable=1, gap=SET_SPACING):
        """reports: for each subarray None (no beat) or (settled, tau16 or (re, im))."""
        arrival = self.now
        model_reports = []
        for cycle in range(arrival, min(arrival + gap, self.cycles)):
            self.threshold[cycle] = threshold
            self.enable[cycle] = enable
        for k, report in enumerate(reports):
            if report is None:
                model_reports.append(None)
                continue
            settled, value = report
            re, im = vector_for(value) if isinstance(value, int) else value
            for beat, part in ((0, re), (1, im)):
                self.valid[arrival + beat] |= 1 << k
                self.settled[arrival + beat] |= settled << k
                self.data[arrival + beat][k] = hex24(part)
            model_reports.append((1, settled, re, im))
        self.events.append(("set", arrival, model_reports, threshold, enable))
        self.now = arrival + gap
        return arrival

    def ready_window(self, first, last):
        for cycle in range(first, last + 1):
            self.ready[cycle] = 1

    def core_reset(self, length=16):
        start = self.now
        for cycle in range(start, start + length):
            self.rst_n[cycle] = 0
            self.ready[cycle] = 0
        self.events.append(("reset", start))
        self.now = start + length + 8

    def ready_at(self, cycle):
        for c in range(cycle, self.cycles):
            if self.ready[c]:
                return c
        return None


def build_scenario():
    """Directed cases first, each with the requests worked out by hand, then random sets."""
    s = Scenario(40000)
    quiet = (1, 0)
    expected = []
    latency = DECISION_LATENCY + 1

    def expect(index, d, arrival):
        expected.append((index, d, arrival + latency))

    # Step on subarray 2, taken at once
    a = s.report_set([(1, 3), (1, -5), (1, 40), (1, 0)])
    expect(2, 3, a)
    s.ready_window(a + latency, a + latency)

    # Subarray 2 settles, and of 0 and 1 the first wins
    a = s.report_set([(1, 100), (1, -100), (1, 2), (1, 0)])
    expect(0, 6, a)

    # dly_ready held low: reports of 0 are ignored and 1 finds the port busy, until the port
    # frees between the arrival and the decision of a set
    s.report_set([quiet, quiet, quiet, quiet])
    s.report_set([(1, 64), (1, -300), quiet, quiet])
    s.report_set([(1, -64), (1, -300), quiet, quiet])
    a = s.report_set([(1, 64), (1, -300), (1, 200), quiet], gap=200)
    s.ready_window(a + 100, a + 100)
    expect(1, -19, a)

    # Settle guard: a set 15 cycles after the handshake leaves 1 waiting, one 16 after clears it
    s.ready_window(a + 185, a + 185)
    s.now = a + 185 + 15
    s.report_set([quiet, (1, -300), quiet, quiet])
    a = s.report_set([quiet, (1, -300), quiet, quiet], gap=latency + 1)
    expect(1, -19, a)
    s.ready_window(s.now, s.now)
    s.now += 16
    a = s.report_set([quiet, (1, 400), quiet, quiet])
    expect(1, 25, a)
    s.ready_window(a + latency, a + latency)

    # Unsettled and missing reports are ignored and keep the mark
    a = s.report_set([(0, 700), None, (1, -900), None])
    expect(2, -56, a)
    s.ready_window(a + latency, a + latency)
    s.report_set([(0, 700), (0, 700), None, (0, 900)])
    s.report_set([(1, 3), None, quiet, None])

    # Enable off, threshold edges, d = 0 and the ends of the range
    s.ready_window(s.now, s.now + 9 * SET_SPACING)
    s.report_set([(1, 800), quiet, quiet, quiet], enable=0)
    a = s.report_set([(1, 47), (1, 48), quiet, quiet], threshold=48)
    expect(1, 3, a)
    a = s.report_set([quiet, quiet, (1, -47), (1, -48)], threshold=48)
    expect(3, -3, a)
    a = s.report_set([(1, 7), (1, -8), (1, 8), quiet], threshold=0)
    expect(2, 1, a)
    a = s.report_set([(1, -9), quiet, quiet, quiet], threshold=0)
    expect(0, -1, a)
    a = s.report_set([(1, 1024), (1, 0), (1, 1), (1, -1)], threshold=255)
    expect(0, 64, a)
    a = s.report_set([(1, -1024), quiet, quiet, quiet], threshold=255)
    expect(0, -64, a)
    a = s.report_set([(1, 255), quiet, quiet, quiet], threshold=255)
    expect(0, 16, a)
    a = s.report_set([(1, -255), (1, 256), quiet, quiet], threshold=255)
    expect(0, -16, a)
    s.report_set([(1, 254), quiet, quiet, quiet], threshold=255)

    # Handshake in the arrival cycle of a set: that report is ignored
    a = s.report_set([quiet, quiet, quiet, (1, 30)])
    expect(3, 2, a)
    s.ready_window(s.now, s.now)
    s.report_set([quiet, quiet, quiet, (1, 30)])

    # Handshake in the decision cycle leaves the port busy for it, one cycle earlier frees it
    a = s.report_set([(1, 99), quiet, (1, 99), quiet])
    expect(0, 6, a)
    a = s.report_set([quiet, quiet, (1, 99), quiet])
    s.ready_window(a + DECISION_LATENCY, a + DECISION_LATENCY)
    a = s.report_set([quiet, quiet, (1, 99), quiet])
    expect(2, 6, a)
    a = s.report_set([(1, 99), quiet, quiet, quiet])
    s.ready_window(a + DECISION_LATENCY - 1, a + DECISION_LATENCY - 1)
    expect(0, 6, a)
    s.ready_window(a + latency + 2, a + latency + 2)

    # A recent handshake of another subarray does not hold back one that settled long ago
    a = s.report_set([(1, 99), quiet, quiet, quiet])
    expect(0, 6, a)
    s.ready_window(a + latency, a + latency)
    a = s.report_set([(0, 0), quiet, (1, 99), quiet], gap=190)
    expect(2, 6, a)
    s.ready_window(a + latency + 5, a + latency + 5)
    a = s.report_set([(1, 99), quiet, quiet, quiet])
    expect(0, 6, a)
    s.ready_window(a + latency + 1, a + latency + 1)

    # Core reset with a request on the port and a step awaiting settle, then a new step
    a = s.report_set([quiet, (1, 123), quiet, quiet])
    expect(1, 8, a)
    s.core_reset()
    a = s.report_set([quiet, (1, 123), quiet, quiet])
    expect(1, 8, a)
    s.ready_window(a + latency + 5, a + latency + 5)
    directed_end = s.now

    # Random sets against random ready patterns
    while s.now + 2 * SET_SPACING < s.cycles:
        reports = []
        for _ in range(4):
            kind = rng.random()
            if kind < 0.1:
                reports.append(None)
            elif kind < 0.5:
                reports.append((rng.randint(0, 1), rng.randint(-1024, 1024)))
            else:
                reports.append((rng.choice((0, 1, 1, 1)), (rng.randint(MIN_VALUE, MAX_VALUE),
                                                          rng.randint(MIN_VALUE, MAX_VALUE))))
        a = s.report_set(reports, threshold=rng.choice((0, 8, 16, 64, 200)),
                         enable=int(rng.random() < 0.9), gap=rng.randint(200, 420))
        for _ in range(rng.randint(0, 3)):
            first = rng.randint(a, s.now - 1)
            s.ready_window(first, min(s.now - 1, first + rng.randint(0, 60)))
    return s, expected, directed_end


def expected_outputs(s):
    model = DelayRequests(s.ready_at)
    for event in s.events:
        if event[0] == "set":
            _, arrival, reports, threshold, enable = event
            model.report_set(arrival, reports, threshold, enable)
        else:
            model.reset(event[1])
    accepted, open_request = model.finish()
    resets = [event[1] for event in s.events if event[0] == "reset"]

    def first_after(cycle, candidates):
        later = [c for c in candidates if c >= cycle]
        return min(later) if later else s.cycles - 1

    # Each request as (index, d, valid_cycle, last cycle on the port, handshake or None)
    requests = [(index, d, valid_cycle, handshake, handshake) for index, d, valid_cycle, handshake in accepted]
    requests += [(index, d, valid_cycle, reset, None) for index, d, valid_cycle, reset in model.dropped]
    if open_request is not None:
        requests.append(open_request + (s.cycles - 1, None))
    requests.sort(key=lambda request: request[2])

    outputs = {name: [0] * s.cycles for name in ("valid", "index", "samples", "ramp", "step", "awaiting")}
    for index, d, valid_cycle, last, handshake in requests:
        for cycle in range(valid_cycle, last + 1):
            outputs["valid"][cycle] = 1
            outputs["index"][cycle] = index
            outputs["samples"][cycle] = d & 0xFF
        if handshake is not None:
            outputs["ramp"][handshake + 1] |= 1 << index
            outputs["samples"][handshake + 1] = d & 0xFF
            outputs["step"][handshake + 1] = 1
            settles = [arrival for k, arrival in model.settled if k == index]
            clear = first_after(handshake + 1, settles + resets)
            for cycle in range(handshake + 1, clear + 1):
                outputs["awaiting"][cycle] |= 1 << index
    return model, requests, outputs


def write_loop(work, s, directed, directed_end):
    model, requests, outputs = expected_outputs(s)

    # The model must give the directed requests worked out by hand, or the bench proves less
    produced = [(index, d, valid_cycle) for index, d, valid_cycle, _, _ in requests if valid_cycle < directed_end]
    if produced != directed:
        sys.exit(f"make_delay_vectors: model gives {produced}, directed cases expect {directed}")
    if len(model.dropped) != 1:
        sys.exit("make_delay_vectors: the reset case must drop exactly one request")

    with open(work / "delay_stimulus.hex", "w") as stimulus:
        for c in range(s.cycles):
            word = s.rst_n[c]
            word = word << 1 | s.ready[c]
            word = word << 1 | s.enable[c]
            word = word << 8 | s.threshold[c]
            word = word << 4 | s.valid[c]
            word = word << 4 | s.settled[c]
            for k in (3, 2, 1, 0):
                word = word << 24 | s.data[c][k]
            stimulus.write(f"{word:032x}\n")
    with open(work / "delay_expected.hex", "w") as expected:
        for c in range(s.cycles):
            pending = int(outputs["valid"][c] or outputs["awaiting"][c] != 0)
            word = outputs["valid"][c]
            word = word << 2 | outputs["index"][c]
            word = word << 8 | outputs["samples"][c]
            word = word << 4 | outputs["ramp"][c]
            word = word << 1 | outputs["step"][c]
            word = word << 1 | pending
            expected.write(f"{word:05x}\n")
    steps = sum(1 for r in requests if r[4] is not None)
    sets = sum(1 for e in s.events if e[0] == "set")
    with open(work / "delay_plusargs", "w") as plusargs:
        plusargs.write(f"+cycles={s.cycles} +requests={len(requests)} +steps={steps}\n")
    print(f"make_delay_vectors: {sets} report sets, {len(requests)} requests, {steps} accepted, "
          f"{len(model.settled)} settles")


def main():
    work = pathlib.Path(sys.argv[1])
    work.mkdir(parents=True, exist_ok=True)

    cases = cordic_cases()
    check_against_float(cases)
    with open(work / "cordic_vectors.hex", "w") as vectors:
        for re, im in cases:
            vectors.write(f"{hex24(re):06x}{hex24(im):06x}{cordic_angle(re, im):04x}\n")
    with open(work / "cordic_plusargs", "w") as plusargs:
        plusargs.write(f"+vectors={len(cases)}\n")

    scenario, directed, directed_end = build_scenario()
    write_loop(work, scenario, directed, directed_end)


if __name__ == "__main__":
    main()
