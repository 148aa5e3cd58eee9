"""Frame-level bit-exact model of dbf_top."""

import math
from dataclasses import dataclass, field

import numpy as np

import delay
import xform

N = 128
BLOCK = 64
SUBARRAYS = 4
BITREV = np.array([xform.bitrev7(p) for p in range(N)])

# Register map
ADDR_ID = 0x00
ADDR_CONTROL = 0x04
ADDR_STATUS = 0x08
ADDR_MODULUS = 0x0C
ADDR_MU_SHIFT = 0x10
ADDR_DELAY_THRESHOLD = 0x14
ADDR_INIT_GAIN = 0x18
ADDR_LOCK_LOSS_COUNT = 0x1C
ADDR_MISSED_BLOCKS = 0x20
ADDR_DROPPED_BLOCKS = 0x24
ADDR_DELAY_STEPS = 0x28
ID_VALUE = 0x4D444246
REGISTER_RESET = {
    ADDR_CONTROL: 0,
    ADDR_MODULUS: 0x0200,
    ADDR_MU_SHIFT: 8,
    ADDR_DELAY_THRESHOLD: 0x10,
    ADDR_INIT_GAIN: 0x1000,
}
REGISTER_MASK = {
    ADDR_CONTROL: 0x3,
    ADDR_MODULUS: 0xFFFF,
    ADDR_MU_SHIFT: 0xF,
    ADDR_DELAY_THRESHOLD: 0xFF,
    ADDR_INIT_GAIN: 0xFFFF,
}
CONTROL_ADAPT = 0x1
CONTROL_DELAY_ENABLE = 0x2
CONTROL_LOAD = 0x100
CONTROL_CLEAR = 0x200

# Schedule, in cycles from cycle 0 of block n
CMA_FIRST_READ = 694
GRADIENT_START = 895
SLOPE_VALID = 2200
SWAP_CYCLE = 140
STEP_NOTICE = 768

# Handshake timing around the schedule. These are estimates of the ingress, the top's
# frame start and the testbench, so the generator keeps every decision that depends on
# them well clear of their uncertainty.
BEAT_CYCLES = 4
READY_LATENCY = 4
START_WAIT = 32
BEAM_LAST = 590
WRITE_LANDING = (0, 80)
DECISION_MARGIN = 8

# Re-framing. A partition frees the slot of block b-1 when frame b has read it, and the top takes
# the beat counts a few cycles before it decides. The frame grid and the spacing are those of
# the specification.
SLOT_RELEASE = 64
LOCK_MARGIN = 60
RESTART_LATENCY = 3
COUNT_SPREAD = 8
FRAME_GRID = 128
MIN_SPACING = 512

# Error formula. We take R minus the power, so that W + Δ descends the CMA cost, and shift
# by 7 rather than 15, so that the error fills its 16 bits and the default MU_SHIFT of 8
# gives increments that do not round to zero. ERROR_DESCENT = False with ERROR_SHIFT = 15
# is the formula as first written, kept for the loop study.
ERROR_DESCENT = True
ERROR_SHIFT = 7


class TimingError(Exception):
    pass


# Number formats

def rs(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    limit = (1 << (bits - 1)) - 1
    return np.clip(value, -limit, limit)


def sat16(value):
    return sat(value, 16)


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def signed(value, bits):
    return wrap(int(value), bits)


def cmul(a_re, a_im, b_re, b_im):
    return a_re * b_re - a_im * b_im, a_re * b_im + a_im * b_re


# Transform

def transform(re, im, inverse):
    """sa_xform on frames in rows, natural order in, output positions out."""
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    shape = re.shape
    if inverse:
        re, im = im, re
    re, im = xform.stage_pair(re.reshape(-1), im.reshape(-1), 128, 10)
    re, im = xform.stage_pair(re, im, 32, 1)
    re, im = xform.stage_pair(re, im, 8, 1)
    s_re, s_im, d_re, d_im = xform.butterfly(re[0::2], im[0::2], re[1::2], im[1::2], 1)
    out_re = np.empty_like(re)
    out_im = np.empty_like(im)
    out_re[0::2], out_im[0::2] = s_re, s_im
    out_re[1::2], out_im[1::2] = d_re, d_im
    if inverse:
        out_re, out_im = out_im, out_re
    return out_re.reshape(shape), out_im.reshape(shape)


def check_transform(trials=64):
    """The batched transform against xform.xform, frame by frame."""
    rng = np.random.default_rng(7)
    re = rng.integers(-(1 << 30) + 1, 1 << 30, (trials, N))
    im = rng.integers(-(1 << 30) + 1, 1 << 30, (trials, N))
    for inverse in (False, True):
        batch_re, batch_im = transform(re, im, inverse)
        for row in range(trials):
            single_re, single_im = xform.xform(re[row], im[row], inverse)
            if not (np.array_equal(single_re, batch_re[row])
                    and np.array_equal(single_im, batch_im[row])):
                return False
    return True


# Partition data path, spectra in output position order

def spectrum(old_re, old_im, new_re, new_im):
    frame_re = np.concatenate([old_re, new_re], axis=-1) << 16
    frame_im = np.concatenate([old_im, new_im], axis=-1) << 16
    raw_re, raw_im = transform(frame_re, frame_im, False)
    return sat16(rs(raw_re, 2)), sat16(rs(raw_im, 2))


def weighted_bins(x_re, x_im, w_re, w_im):
    p_re, p_im = cmul(x_re, x_im, w_re, w_im)
    return sat16(rs(p_re, 14)), sat16(rs(p_im, 14))


def products(x_re, x_im, e_re, e_im):
    return rs(x_re * e_re + x_im * e_im, 3), rs(x_re * e_im - x_im * e_re, 3)


def ramp_change(w_re, w_im, samples):
    """Ramped weights minus weights, for a step of `samples`."""
    change_re = np.empty(N, dtype=np.int64)
    change_im = np.empty(N, dtype=np.int64)
    for p in range(N):
        cos_value, sin_value = xform.twiddle((-int(BITREV[p]) * samples) % N)
        i = int(w_re[p])
        q = int(w_im[p])
        change_re[p] = xform.w23(rs(i * cos_value + q * sin_value, 14)) - i
        change_im[p] = xform.w23(rs(q * cos_value - i * sin_value, 14)) - q
    return change_re, change_im


def constrain(in_re, in_im):
    """Gradient constraint on positions; returns the kept taps g and the forward output G."""
    natural_re = in_re[..., BITREV]
    natural_im = in_im[..., BITREV]
    out_re, out_im = transform(natural_re, natural_im, True)
    taps_re = sat16(out_re[..., BITREV])[..., :BLOCK]
    taps_im = sat16(out_im[..., BITREV])[..., :BLOCK]
    zero = np.zeros_like(taps_re)
    forward_re = np.concatenate([taps_re << 14, zero], axis=-1)
    forward_im = np.concatenate([taps_im << 14, zero], axis=-1)
    gradient_re, gradient_im = transform(forward_re, forward_im, False)
    return taps_re, taps_im, gradient_re, gradient_im


def increments(gradient_re, gradient_im, mu_shift, ramp):
    if ramp:
        return sat16(4 * gradient_re), sat16(4 * gradient_im)
    return sat16(rs(gradient_re, mu_shift)), sat16(rs(gradient_im, mu_shift))


def initial_weights(gain):
    amplitude = signed(gain, 16)
    w_re = np.zeros(N, dtype=np.int64)
    w_im = np.zeros(N, dtype=np.int64)
    quadrant = BITREV % 4
    w_re[quadrant == 0] = amplitude
    w_im[quadrant == 1] = -amplitude
    w_re[quadrant == 2] = -amplitude
    w_im[quadrant == 3] = amplitude
    return sat16(w_re), sat16(w_im)


def slope_sum(w_re, w_im):
    natural_re = w_re[BITREV]
    natural_im = w_im[BITREV]
    a, b = natural_re[1:], natural_im[1:]
    c, d = natural_re[:-1], natural_im[:-1]
    real = int(np.sum(a * c + b * d))
    imag = int(np.sum(b * c - a * d))
    return int(sat(rs(real, 15), 24)), int(sat(rs(imag, 15), 24))


# Top data path

def beam_samples(sum_re, sum_im):
    natural_re = sum_re[BITREV] << 12
    natural_im = sum_im[BITREV] << 12
    v_re, v_im = transform(natural_re, natural_im, True)
    time_re = v_re[BITREV]
    time_im = v_im[BITREV]
    return sat16(4 * time_re[BLOCK:]), sat16(4 * time_im[BLOCK:])


def cma_error(y_re, y_im, modulus, descent=ERROR_DESCENT, shift=ERROR_SHIFT):
    power = y_re * y_re + y_im * y_im
    scale = rs(power, 15) - modulus
    if descent:
        scale = -scale
    return sat16(rs(y_re * scale, shift)), sat16(rs(y_im * scale, shift))


def error_spectrum(e_re, e_im):
    zero = np.zeros(BLOCK, dtype=np.int64)
    frame_re = np.concatenate([zero, e_re << 14])
    frame_im = np.concatenate([zero, e_im << 14])
    raw_re, raw_im = transform(frame_re, frame_im, False)
    return sat16(raw_re), sat16(raw_im)


def pack(i, q):
    return ((int(q) & 0xFFFF) << 16) | (int(i) & 0xFFFF)


# Configuration with timed writes

class Registers:
    def __init__(self):
        self.writes = {address: [(-np.inf, value)] for address, value in REGISTER_RESET.items()}
        self.windows = {address: [] for address in REGISTER_RESET}
        self.decisions = {address: [] for address in REGISTER_RESET}

    def write(self, time, address, data, landing=(0, 0), tag=None):
        address &= 0xFC
        if address not in REGISTER_MASK:
            return
        self.writes[address].append((time, data & REGISTER_MASK[address]))
        self.writes[address].sort(key=lambda entry: entry[0])
        if np.isfinite(time):
            self.windows[address].append((time + landing[0], time + landing[1], tag))

    def value(self, address, time, decision=True):
        if decision:
            self.decisions[address].append(time)
        current = None
        for landed, value in self.writes[address]:
            if landed <= time:
                current = value
        return current

    def conflicts(self):
        found = []
        for address, windows in self.windows.items():
            for low, high, tag in windows:
                for time in self.decisions[address]:
                    if low - DECISION_MARGIN <= time <= high + DECISION_MARGIN:
                        found.append((address, tag, time))
        return found


# Model state

@dataclass
class Window:
    subarray: int
    epoch: int
    end: int
    kind: str
    eligible: bool = False
    updates: bool = False
    reason: str = ""
    mu_shift: int = None
    accumulator: tuple = None
    ramp: tuple = None
    taps: tuple = None
    gradient: tuple = None
    increment: tuple = None
    weights: tuple = None
    slope: tuple = None
    settled: bool = None


@dataclass
class Step:
    subarray: int
    samples: int
    ramp_valid: float
    exact: bool = False
    mark_beat: int = None
    epoch: int = None
    first_sample: int = None
    swap_frame: int = None
    ramp_window: int = None
    applied: bool = False
    settled_by: int = None


@dataclass
class Request:
    subarray: int
    samples: int
    window: int
    epoch: int
    valid: float
    handshake: float


@dataclass
class Reframing:
    epoch: int
    frame: int
    time: float
    largest: int
    sync_beat: int
    missed: int
    counted: bool
    overflow: tuple = None
    cancelled: list = field(default_factory=list)


@dataclass
class Frame:
    epoch: int
    index: int
    start: float
    eligible: bool
    x: tuple
    weights: tuple
    spec: tuple
    total: tuple
    y: tuple
    modulus: int
    e: tuple
    error: tuple
    beam_block: int


@dataclass
class Subarray:
    banks_re: np.ndarray
    banks_im: np.ndarray
    in_use: int = 0
    anchor: int = 3
    move_at: int = None
    windows: dict = field(default_factory=dict)
    swaps: dict = field(default_factory=dict)
    products: dict = field(default_factory=dict)
    step: Step = None
    steps: list = field(default_factory=list)

    def weights(self):
        return self.banks_re[self.in_use].copy(), self.banks_im[self.in_use].copy()

    def window_kind(self, n):
        if self.move_at is not None:
            if n == self.move_at:
                return "ramp"
            if self.move_at - 5 <= n < self.move_at:
                return None
            if n > self.move_at:
                return "regular" if (n - self.move_at) % 4 == 0 else None
        if n < 3:
            return None
        return "regular" if (n - self.anchor) % 4 == 0 else None


class DbfModel:
    """Runs four sample streams through dbf_top frame by frame.

    samples_i, samples_q: (beats, 4) integers; tuser: (beats,) with bit k for subarray k.
    writes: (block, address, data), block -1 for the writes before traffic, taken in order
    after the tlast of beam block `block`. reads: (block, address) likewise. pause:
    (subarray, start beat, cycles) or None. shifts: more (subarray, first beat, cycles) changes
    of one stream's timing; a positive one is a pause, and a negative one is a lead that the
    stream gains at one beat every two cycles. delay_hold: cycles the front end holds
    dly_ready low after dly_valid rises. handshakes: (request number, beat, offset) for
    requests that the front end accepts `offset` cycles after the cycle in which `beat` of
    their subarray is accepted, in place of the hold. ramp_commands: (subarray, cycle,
    samples) given straight to a partition's ramp port, for studies of the step alone.
    control_resets: blocks after whose tlast the control reset alone is pulsed, which returns
    the registers to their reset values and keeps every core state.
    """

    def __init__(self, samples_i, samples_q, tuser=None, writes=(), reads=(), pause=None,
                 shifts=(), delay_hold=0, keep_frames=True, error_descent=ERROR_DESCENT,
                 error_shift=ERROR_SHIFT, ramp_commands=(), control_resets=(), handshakes=()):
        self.samples_i = np.asarray(samples_i, dtype=np.int64)
        self.samples_q = np.asarray(samples_q, dtype=np.int64)
        self.beats = self.samples_i.shape[0]
        if tuser is None:
            tuser = np.zeros(self.beats, dtype=np.int64)
        self.tuser = np.asarray(tuser, dtype=np.int64)
        self.shifts = ([pause] if pause is not None else []) + list(shifts)
        self.delay_hold = delay_hold
        self.handshakes = {number: (beat, offset) for number, beat, offset in handshakes}
        self.keep_frames = keep_frames
        self.error_descent = error_descent
        self.error_shift = error_shift
        self.ramp_commands = sorted(ramp_commands, key=lambda command: command[1])

        self.registers = Registers()
        self.pending_writes = {}
        self.pending_reads = {}
        for block, address, data in writes:
            self.pending_writes.setdefault(block, []).append((address, data))
        for block, address in reads:
            self.pending_reads.setdefault(block, []).append(address)
        self.control_resets = set(control_resets)
        self.read_times = []
        self.reads = []

        self.beam = []
        self.frames = []
        self.windows = []
        self.reports = []
        self.requests = []
        self.reframings = []
        self.overflows = []
        self.locked_spans = []
        self.clears = []
        self.handshake_cycles = {}
        self.delay_unit = delay.DelayRequests(lambda valid: self.handshake_cycles[valid])
        self.epoch = 0
        self.epoch_origin = 0
        self.epoch_start = None

        # Before traffic: register writes, then the weight load
        for address, data in self.pending_writes.pop(-1, []):
            self._write(-math.inf, address, data)
        self.load_gain = self.registers.value(ADDR_INIT_GAIN, -math.inf)
        w_re, w_im = initial_weights(self.load_gain)
        self.subarrays = [Subarray(np.stack([w_re, w_re]), np.stack([w_im, w_im]))
                          for _ in range(SUBARRAYS)]
        for address in self.pending_reads.pop(-1, []):
            self.read_times.append((-1, address, -math.inf))

    # Stream timing

    def present_time(self, subarray, beat):
        lag = 0
        for shifted, first, cycles in self.shifts:
            if subarray == shifted and beat >= first:
                lag += cycles if cycles >= 0 else -min(-cycles, 2 * (beat - first))
        return BEAT_CYCLES * beat + lag

    def beats_before(self, subarray, time):
        low = 0
        high = self.beats
        while low < high:
            middle = (low + high) // 2
            if self.present_time(subarray, middle) < time:
                low = middle + 1
            else:
                high = middle
        return low

    def ready_time(self, beat):
        return max(self.present_time(k, beat) for k in range(SUBARRAYS)) + READY_LATENCY

    def frame_start(self, index):
        return self.epoch_start + 256 * index

    # Registers

    def _write(self, time, address, data, landing=(0, 0), tag=None):
        address &= 0xFC
        if address == ADDR_CONTROL:
            if data & CONTROL_LOAD and math.isfinite(time):
                raise NotImplementedError("weight load during traffic")
            if data & CONTROL_CLEAR:
                self.clears.append(time)
        self.registers.write(time, address, data, landing, tag)

    def _read(self, address, time):
        address &= 0xFC
        cleared = max([t for t in self.clears if t <= time], default=-math.inf)
        if address == ADDR_ID:
            return ID_VALUE
        if address in REGISTER_MASK:
            return self.registers.value(address, time, decision=False)
        losses = [r for r in self.reframings if r.counted and cleared < r.time <= time]
        if address == ADDR_STATUS:
            locked = self.locked_at(time)
            overflow = any(cleared < t <= time for t, _, _ in self.overflows)
            return (int(locked) | int(bool(losses)) << 1 | int(overflow) << 2
                    | int(self.step_pending(time)) << 5)
        if address == ADDR_LOCK_LOSS_COUNT:
            return min(len(losses), 0xFFFF)
        if address == ADDR_MISSED_BLOCKS:
            return min(sum(r.missed for r in self.reframings if cleared < r.time <= time),
                       0xFFFF)
        if address == ADDR_DROPPED_BLOCKS:
            return 0
        if address == ADDR_DELAY_STEPS:
            return min(sum(1 for r in self.requests if cleared < r.handshake <= time), 0xFFFF)
        return 0

    def locked_at(self, time):
        """STATUS.locked: from the cycle in which all four hold a complete block to a loss."""
        for low, high in self.locked_spans:
            if min(abs(time - low), abs(time - high)) <= LOCK_MARGIN:
                raise TimingError(f"STATUS read at {time} is too close to a change of lock")
            if low <= time < high:
                return True
        return False

    def step_pending(self, time):
        for request in self.requests:
            if request.valid > time:
                continue
            settled = [arrival for k, arrival in self.delay_unit.settled
                       if k == request.subarray and arrival > request.handshake]
            if not settled or min(settled) > time:
                return True
        return False

    # Main loop

    def run(self):
        self.epoch_start = self.ready_time(BLOCK - 1) + START_WAIT
        self.grid = self.epoch_start
        self.last_start = None
        self.locked_spans.append([self.ready_time(BLOCK - 1), math.inf])
        f = 0
        checked = -math.inf
        while self.epoch_origin + BLOCK * (f + 1) <= self.beats:
            due = self.frame_start(f)
            overflow = self._overflow(f, checked, due - 1)
            checked = due - 1
            if overflow is not None:
                time, k, beat = overflow
                self.overflows.append((time + RESTART_LATENCY, k, beat))
                self._lose_lock(f, time + RESTART_LATENCY, (k, beat))
                f = 0
                checked = -math.inf
                continue
            ready = self.ready_time(self.epoch_origin + BLOCK * f + BLOCK - 1)
            if abs(ready - (due - 1)) <= 4:
                raise TimingError(f"block {f} of epoch {self.epoch} is ready at {ready}, "
                                  f"too close to its check at {due - 1}")
            if ready > due - 1:
                self._lose_lock(f, due - 1)
                f = 0
                checked = -math.inf
                continue

            # An overflow before the bank swap of this frame re-frames while the frame runs,
            # and the windows that it cancels neither swap nor read back in it.
            cut = self._overflow(f + 1, due - 1, due + SWAP_CYCLE) is not None
            self._frame(f, cut)
            self.last_start = due
            f += 1
        self.delay_unit.finish()
        for block, address, time in self.read_times:
            self.reads.append((block, address, self._read(address, time)))
        return self

    def _overflow(self, f, after, until):
        """First overflow in (after, until], as (time, subarray, beat), or None.

        Block m of a partition overflows when its first beat arrives while blocks m-3 to m-1
        hold the three slots, that is before frame m-2 has released block m-3.
        """
        found = None
        for k in range(SUBARRAYS):
            m = max(3, f - 2)
            while self.epoch_origin + BLOCK * m < self.beats:
                beat = self.epoch_origin + BLOCK * m
                time = self.present_time(k, beat)
                if time > until + DECISION_MARGIN:
                    break
                release = self.frame_start(m - 2) + SLOT_RELEASE
                if m - 2 < f or release <= until:
                    if abs(time - release) <= DECISION_MARGIN:
                        raise TimingError(f"block {m} of subarray {k} starts at {time}, too "
                                          f"close to the release of its slot at {release}")
                    overflowing = time < release
                else:
                    overflowing = True
                if overflowing and time > after:
                    if abs(time + RESTART_LATENCY - until) <= DECISION_MARGIN:
                        raise TimingError(f"overflow of subarray {k} at {time} is too close "
                                          f"to the check at {until}")
                    if time <= until and (found is None or time < found[0]):
                        found = (time, k, beat)
                    break
                m += 1
        return found

    def _lose_lock(self, frame, check_time, overflow=None):
        """Re-framing decided in check_time, with frames 0 to frame-1 of the epoch started.

        The sync beat is the first multiple of 64 at least 64 beats ahead of the furthest
        partition. We take the counts over a short span before the decision, and the sync beat
        must not depend on where in that span the top sampled them. An overflowing partition
        stops at the first beat of a block, so its count is safe on the block edge.
        """
        low = max(self.beats_before(k, check_time - COUNT_SPREAD) for k in range(SUBARRAYS))
        high = max(self.beats_before(k, check_time) for k in range(SUBARRAYS))
        if overflow is not None:
            high = max([self.beats_before(k, check_time) for k in range(SUBARRAYS)
                        if k != overflow[0]] + [overflow[1]])
        sync_beat = (high + 127) & ~63
        if (low + 127) & ~63 != sync_beat:
            raise TimingError(f"beat counts {low} to {high} at the re-framing in {check_time} "
                              f"cross a block edge")
        cancelled = []
        for subarray in self.subarrays:
            if subarray.step is not None:
                raise NotImplementedError("re-framing with a delay step in progress")
            cancelled += list(subarray.windows.values())
            subarray.windows = {}
            subarray.swaps = {}
            subarray.products = {}
            subarray.anchor = 3
            subarray.move_at = None

        # Lock is held from the ready of the epoch's first block, and only a loss while it is
        # held counts. Each block between the last framed block and the sync beat is missed.
        span = self.locked_spans[-1]
        counted = span[0] <= check_time < span[1]
        if counted:
            span[1] = check_time
        missed = (sync_beat - self.epoch_origin) // BLOCK - frame
        self.reframings.append(Reframing(self.epoch, frame, check_time, high, sync_beat,
                                         missed, counted, overflow, cancelled))

        # The new first frame starts on the transforms' grid, at least 512 cycles after the
        # last frame start, and 32 cycles after all four hold its block. Only the estimate of
        # the ready time can put it on the wrong grid cycle.
        ready = self.ready_time(sync_beat + BLOCK - 1)
        estimate = ready + START_WAIT
        spacing = -math.inf if self.last_start is None else self.last_start + MIN_SPACING
        offset = (estimate - self.grid) % FRAME_GRID
        if estimate >= spacing - 4 and (offset <= 4 or offset >= FRAME_GRID - 4):
            raise TimingError(f"the re-lock at {estimate} is too close to the frame grid")
        earliest = max(estimate, spacing)
        self.epoch += 1
        self.epoch_origin = sync_beat
        self.epoch_start = earliest + (self.grid - earliest) % FRAME_GRID
        self.locked_spans.append([ready, math.inf])

    @property
    def lock_losses(self):
        return [r for r in self.reframings if r.counted]

    def _frame(self, f, cut=False):
        start = self.frame_start(f)
        origin = self.epoch_origin + BLOCK * f

        # Weight memory gap, then the bank swap at the first multiply read
        reports = [None] * SUBARRAYS
        for k, subarray in enumerate(self.subarrays):
            reports[k] = self._gap(k, subarray, f, cut)
        if any(report is not None for report in reports):
            self._top_delay(f, reports)
        for subarray in self.subarrays:
            if f in subarray.swaps and not cut:
                new_re, new_im = subarray.swaps.pop(f)
                idle = 1 - subarray.in_use
                subarray.banks_re[idle] = new_re
                subarray.banks_im[idle] = new_im
                subarray.in_use = idle

        # Ramp commands and step marks in the new block
        while self.ramp_commands and self.ramp_commands[0][1] < start:
            k, cycle, samples = self.ramp_commands.pop(0)
            step = Step(k, samples, cycle)
            self.subarrays[k].step = step
            self.subarrays[k].steps.append(step)
        for beat in range(origin, origin + BLOCK):
            for k in range(SUBARRAYS):
                if self.tuser[beat] >> k & 1:
                    self._mark(k, beat)

        adapt = self.registers.value(ADDR_CONTROL, start) & CONTROL_ADAPT
        eligible = bool(adapt) and f > 0

        # Forward path
        new_re = self.samples_i[origin:origin + BLOCK].T
        new_im = self.samples_q[origin:origin + BLOCK].T
        if f == 0:
            old_re = np.zeros_like(new_re)
            old_im = np.zeros_like(new_im)
        else:
            old_re = self.samples_i[origin - BLOCK:origin].T
            old_im = self.samples_q[origin - BLOCK:origin].T
        x_re, x_im = spectrum(old_re, old_im, new_re, new_im)
        w_re = np.stack([s.banks_re[s.in_use] for s in self.subarrays])
        w_im = np.stack([s.banks_im[s.in_use] for s in self.subarrays])
        spec_re, spec_im = weighted_bins(x_re, x_im, w_re, w_im)
        total_re = np.sum(spec_re, axis=0)
        total_im = np.sum(spec_im, axis=0)
        y_re, y_im = beam_samples(total_re, total_im)

        # Beam block and the register accesses that follow its tlast
        block = len(self.beam)
        self.beam.append([pack(y_re[n], y_im[n]) for n in range(BLOCK)])
        last = start + BEAM_LAST
        landing = last + (WRITE_LANDING[0] + WRITE_LANDING[1]) // 2
        spread = (WRITE_LANDING[0] - (landing - last), WRITE_LANDING[1] - (landing - last))
        if block in self.control_resets:
            for address, data in REGISTER_RESET.items():
                self._write(landing, address, data, spread, block)
        for address, data in self.pending_writes.pop(block, []):
            self._write(landing, address, data, spread, block)
        for address in self.pending_reads.pop(block, []):
            self.read_times.append((block, address, landing))

        # Error and products
        modulus = self.registers.value(ADDR_MODULUS, start + CMA_FIRST_READ)
        e_re, e_im = cma_error(y_re, y_im, modulus, self.error_descent, self.error_shift)
        error_re, error_im = error_spectrum(e_re, e_im)
        p_re, p_im = products(x_re, x_im, error_re[None, :], error_im[None, :])
        for k, subarray in enumerate(self.subarrays):
            subarray.products[f] = (p_re[k], p_im[k], eligible)
            subarray.products.pop(f - 8, None)

        # Window ends
        for k, subarray in enumerate(self.subarrays):
            kind = subarray.window_kind(f)
            if f == subarray.move_at:
                subarray.anchor = f
                subarray.move_at = None
            if kind is not None:
                subarray.windows[f] = Window(k, self.epoch, f, kind)

        keep = self.keep_frames
        self.frames.append(Frame(self.epoch, f, start, eligible,
                                 (x_re, x_im) if keep else None,
                                 (w_re, w_im) if keep else None,
                                 (spec_re, spec_im) if keep else None,
                                 (total_re, total_im) if keep else None,
                                 (y_re, y_im), modulus, (e_re, e_im),
                                 (error_re, error_im) if keep else None,
                                 block))

    def _gap(self, k, subarray, f, cut):
        report = None
        for n, window in sorted(subarray.windows.items()):
            if f == n + 3:
                self._constraint(subarray, window)
                if not window.updates:
                    del subarray.windows[n]
                    self.windows.append(window)
            elif f == n + 5:
                w_re, w_im = subarray.weights()
                inc_re, inc_im = window.increment
                new_re = sat16(w_re + inc_re)
                new_im = sat16(w_im + inc_im)
                window.weights = (new_re, new_im)
                subarray.swaps[n + 6] = (new_re, new_im)
            elif f == n + 6 and window.kind == "ramp":
                subarray.step.applied = True
                subarray.step = None
            elif f == n + 8 and not cut:
                report = self._read_back(subarray, window)
                del subarray.windows[n]
                self.windows.append(window)
        return report

    def _constraint(self, subarray, window):
        n = window.end
        if window.kind == "ramp":
            w_re, w_im = subarray.weights()
            change_re, change_im = ramp_change(w_re, w_im, subarray.step.samples)
            window.ramp = (change_re, change_im)
            taps_re, taps_im, gradient_re, gradient_im = constrain(change_re << 9,
                                                                   change_im << 9)
            window.eligible = True
            window.updates = True
            window.taps = (taps_re, taps_im)
            window.gradient = (gradient_re, gradient_im)
            window.increment = increments(gradient_re, gradient_im, 0, True)
            return

        acc_re = np.zeros(N, dtype=np.int64)
        acc_im = np.zeros(N, dtype=np.int64)
        eligible = n >= 3
        for frame in range(n - 3, n + 1):
            entry = subarray.products.get(frame)
            if entry is None:
                eligible = False
                continue
            acc_re = wrap(acc_re + entry[0], 32)
            acc_im = wrap(acc_im + entry[1], 32)
            eligible = eligible and entry[2]
        window.accumulator = (acc_re, acc_im)
        window.eligible = eligible
        if not eligible:
            window.reason = "frame not eligible"
            return
        for step in subarray.steps:
            if step.first_sample is None or step.epoch != self.epoch:
                continue
            if BLOCK * (n - 4) < step.first_sample <= BLOCK * (n + 6) + BLOCK - 1:
                window.reason = "delay step between first frame and swap"
                return
        window.mu_shift = self.registers.value(ADDR_MU_SHIFT,
                                               self.frame_start(n) + GRADIENT_START)
        taps_re, taps_im, gradient_re, gradient_im = constrain(acc_re, acc_im)
        window.updates = True
        window.taps = (taps_re, taps_im)
        window.gradient = (gradient_re, gradient_im)
        window.increment = increments(gradient_re, gradient_im, window.mu_shift, False)

    def _read_back(self, subarray, window):
        time = self.frame_start(window.end) + SLOPE_VALID
        w_re, w_im = subarray.weights()
        window.slope = slope_sum(w_re, w_im)
        settled = True
        for step in subarray.steps:
            if step.ramp_valid > time or step.settled_by is not None:
                continue
            if (window.kind == "regular" and step.first_sample is not None
                    and BLOCK * (window.end - 4) >= step.first_sample):
                step.settled_by = window.end
            else:
                settled = False
        window.settled = settled
        self.reports.append((time, window.subarray, self.epoch, window.end,
                             window.slope, settled))
        return (True, settled, window.slope[0], window.slope[1])

    def _top_delay(self, f, reports):
        arrival = self.frame_start(f) + SLOPE_VALID - 8 * 256
        control = self.registers.value(ADDR_CONTROL, arrival)
        threshold = self.registers.value(ADDR_DELAY_THRESHOLD, arrival)
        known = self.delay_unit.request
        self.delay_unit.report_set(arrival, reports, threshold,
                                   bool(control & CONTROL_DELAY_ENABLE))
        request = self.delay_unit.request
        if request is None or request is known:
            return
        index, samples, valid = request
        number = len(self.requests)
        exact = number in self.handshakes
        if exact:
            beat, offset = self.handshakes[number]
            handshake = self.present_time(index, beat) + offset
            if handshake <= valid + DECISION_MARGIN:
                raise TimingError(f"request {number} rises at {valid}, too late for its "
                                  f"handshake at {handshake}")
        else:
            handshake = valid + self.delay_hold
        self.handshake_cycles[valid] = handshake
        window = f - 8
        self.requests.append(Request(index, samples, window, self.epoch, valid, handshake))
        step = Step(index, samples, handshake + 1, exact)
        self.subarrays[index].step = step
        self.subarrays[index].steps.append(step)

    def _mark(self, k, beat):
        step = self.subarrays[k].step
        if step is None or step.mark_beat is not None:
            return
        # A handshake tied to a beat of this stream is exact, so only an estimated one needs
        # the margin.
        seen = self.present_time(k, beat)
        if not step.exact and abs(seen - step.ramp_valid) <= 16:
            raise TimingError(f"mark at beat {beat} is too close to the ramp command")
        if seen < step.ramp_valid:
            return
        first = beat + STEP_NOTICE - self.epoch_origin
        block = first // BLOCK
        swap = block + 1 if first % BLOCK == 0 else block + 2
        step.mark_beat = beat
        step.epoch = self.epoch
        step.first_sample = first
        step.swap_frame = swap
        step.ramp_window = swap - 6
        self.subarrays[k].move_at = swap - 6

    # Results

    def beam_lines(self):
        lines = []
        for block in self.beam:
            for n, word in enumerate(block):
                lines.append(((1 if n == BLOCK - 1 else 0) << 32) | word)
        return lines

    def timing_conflicts(self):
        return self.registers.conflicts()


def cma_cost(y_re, y_im, modulus):
    """Mean of (|y|^2 / 2^15 - R)^2 over a block."""
    power = (y_re.astype(np.float64) ** 2 + y_im.astype(np.float64) ** 2) / 2 ** 15
    return float(np.mean((power - modulus) ** 2))


def taps_of(w_re, w_im):
    """Time-domain taps of a weight set held in position order."""
    natural = w_re[BITREV].astype(np.float64) + 1j * w_im[BITREV].astype(np.float64)
    return np.fft.ifft(natural)


def self_check():
    failures = []
    rng = np.random.default_rng(3)

    # Batched transform against xform.xform
    if not check_transform():
        failures.append("batched transform differs from xform.xform")

    # Spectrum scale: X is the DFT of the frame divided by 4, in bit-reversed positions
    x = rng.integers(-2048, 2048, (2, 2 * BLOCK))
    x_re, x_im = spectrum(x[0, :BLOCK], x[1, :BLOCK], x[0, BLOCK:], x[1, BLOCK:])
    reference = np.fft.fft(x[0] + 1j * x[1])[BITREV] / 4
    error = np.max(np.abs(x_re + 1j * x_im - reference))
    if error > 4:
        failures.append(f"spectrum differs from DFT / 4 by {error:.1f} LSB")

    # Beam path: four equal subarrays with the default initial weight give 2 * sum of the
    # inputs delayed by the tap at 32
    w_re, w_im = initial_weights(0x1000)
    spec_re, spec_im = weighted_bins(x_re, x_im, w_re, w_im)
    y_re, y_im = beam_samples(4 * spec_re, 4 * spec_im)
    expected = 8 * (x[0] + 1j * x[1])[BLOCK - 32:2 * BLOCK - 32]
    error = np.max(np.abs(y_re + 1j * y_im - expected))
    if error > 48:
        failures.append(f"beam differs from 8 x (n - 32) by {error:.1f} LSB")

    # Constraint keeps a tap inside 0 to 63 and removes one in 64 to 127
    for tap, kept in ((20, True), (90, False)):
        taps = np.zeros(N, dtype=complex)
        taps[tap] = 1
        bins = np.fft.fft(taps) * (1 << 22)
        gradient_re, gradient_im = constrain(np.round(bins.real[BITREV]).astype(np.int64),
                                             np.round(bins.imag[BITREV]).astype(np.int64))[2:]
        peak = np.max(np.abs(gradient_re + 1j * gradient_im))
        if kept and peak < 1000 or not kept and peak > 64:
            failures.append(f"constraint on tap {tap}: peak {peak:.0f}")

    # Ramp of d samples moves the initial tap from 32 to 32 - d, and the slope reads it
    for samples in (-3, 1, 5):
        change_re, change_im = ramp_change(w_re, w_im, samples)
        taps = np.abs(taps_of(w_re + change_re, w_im + change_im))
        if int(np.argmax(taps)) != 32 - samples:
            failures.append(f"ramp of {samples}: main tap at {int(np.argmax(taps))}")
        tau16, d = delay.slope_delay(*slope_sum(w_re + change_re, w_im + change_im))
        if d != -samples:
            failures.append(f"ramp of {samples}: slope reads {d} samples")
    if delay.slope_delay(*slope_sum(w_re, w_im)) != (0, 0):
        failures.append("initial weights do not read as tap 32")

    for line in failures:
        print("FAIL", line)
    if failures:
        return 1
    print("model self-check passed")
    return 0


if __name__ == "__main__":
    raise SystemExit(self_check())
