"""Bit-exact model of top_delay: slope angle, delay step and request sequencing."""

import math

ITERATIONS = 14
WIDTH = 27
ANGLES = [round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(ITERATIONS)]

# Cycles from the first slope beat to the decision, and the settle guard after a handshake
DECISION_LATENCY = 179
SETTLE_CYCLES = 16


def rs(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def cordic_angle(re, im):
    """Vectoring CORDIC angle of (re, im) as a 16-bit binary angle, 0 to 65535."""
    x = re
    y = im
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 32768
    for i in range(ITERATIONS):
        if y >= 0:
            x, y = wrap(x + (y >> i), WIDTH), wrap(y - (x >> i), WIDTH)
            z += ANGLES[i]
        else:
            x, y = wrap(x - (y >> i), WIDTH), wrap(y + (x >> i), WIDTH)
            z -= ANGLES[i]
    return z & 0xFFFF


def slope_delay(re, im):
    """Delay of a slope sum as (tau16, d): sixteenths of a sample, and whole samples."""
    z_rel = wrap(cordic_angle(re, im) + 16384, 16)
    tau16 = rs(-z_rel, 5)
    d = rs(tau16, 4)
    return tau16, d


def evaluate(re, im, threshold, enable):
    """Evaluation of one settled report: tau16, d saturated to 8 bits, and whether it asks for a step."""
    tau16, d = slope_delay(re, im)

    # d lies within -64 to 64, so the clamp never acts
    qualifies = bool(enable) and abs(tau16) >= threshold and d != 0
    return tau16, max(-128, min(127, d)), qualifies


class DelayRequests:
    """Request sequencing of top_delay at the level of report sets and handshakes.

    A report set arrives with its first beat at cycle `arrival`. `ready_at(cycle)` gives the first
    cycle at or after `cycle` in which dly_ready is high, or None. A request is raised in the cycle
    after its decision and held until the handshake. ramp_valid, ev_delay_step and the awaiting mark
    follow one cycle after the handshake, and a report that ends the wait clears the mark one cycle
    after its first beat.
    """

    def __init__(self, ready_at):
        self.ready_at = ready_at
        self.request = None
        self.awaiting = {}
        self.accepted = []
        self.dropped = []
        self.settled = []

    def _retire(self, cycle):
        """Retire a request accepted before `cycle`, and give the index of one still on the port."""
        if self.request is None:
            return None
        index, d, valid_cycle = self.request
        handshake = self.ready_at(valid_cycle)
        if handshake is not None and handshake < cycle:
            self.awaiting[index] = handshake
            self.accepted.append((index, d, valid_cycle, handshake))
            self.request = None
            return None
        return index

    def report_set(self, arrival, reports, threshold, enable):
        """Take one set of reports, each (valid, settled, re, im) or None, for subarrays 0 to 3.

        Returns the evaluation of each subarray, or None where its report was ignored.
        """
        busy_index = self._retire(arrival)
        candidate = None
        results = []
        for k, report in enumerate(reports):
            result = None
            if report is not None:
                valid, settled, re, im = report
                waiting = k in self.awaiting and arrival - self.awaiting[k] < SETTLE_CYCLES
                if valid and settled and busy_index != k and not waiting:
                    if self.awaiting.pop(k, None) is not None:
                        self.settled.append((k, arrival))
                    result = evaluate(re, im, threshold, True)
                    if result[2] and candidate is None:
                        candidate = (k, result[1])
            results.append(result)

        decision = arrival + DECISION_LATENCY
        if self._retire(decision) is None and candidate is not None and enable:
            self.request = (candidate[0], candidate[1], decision + 1)
        return results

    def reset(self, cycle):
        """Core reset asserted in `cycle`: drop a request not accepted before it, and every mark."""
        if self._retire(cycle) is not None:
            self.dropped.append(self.request + (cycle,))
        self.request = None
        self.awaiting = {}

    def finish(self):
        """Accepted requests as (index, d, valid_cycle, handshake), and the one left on the port."""
        self._retire(math.inf)
        return self.accepted, self.request
