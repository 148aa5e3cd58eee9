"""Writes the testbench cases in tests/cases from the reference model."""

import argparse
import dataclasses
import math
import os
import sys
from dataclasses import dataclass, field

import numpy as np

import dbf_model as model
import scenario
from scenario import Path

PARAM_SLOTS = 16
MAX_SHIFTS = 8
MAX_REFRAMINGS = 8
MAX_TIED = 4
PARAM_TIED = PARAM_SLOTS + 1 + 3 * MAX_SHIFTS + 1 + MAX_REFRAMINGS
NO_PAUSE = 0xFFFFFFFF
BEFORE_TRAFFIC = -1
KIND_WRITE = 0x01
KIND_REQUEST = 0x02
KIND_READ = 0x03
KIND_CONTROL_RESET = 0x04

BLOCK_BEATS = model.BLOCK

# A mark this many beats into its block, so that the step does not start on a block edge
MARK_OFFSET = 21
MARK_MARGIN = 128
INPUT_CYCLES = 130
EARLY = "early"
INVERSE_BLOCK = "inverse block"

# What software does once a request is accepted, in the frozen case. The control reset, its
# held read and the register check after it take the testbench about 160 cycles from the
# tlast, and the mark comes after them.
ADAPT_OFF = "adapt off"
CONTROL_RESET = "control reset"
RESUME_BLOCKS = 4
RESET_CYCLES = 160

# Requests whose handshake the testbench ties to a marked beat of the request's subarray, to
# test both sides of the rule that a mark counts only when accepted after the handshake cycle
STRAY_AT_HANDSHAKE = "stray at handshake"
MARK_AFTER_HANDSHAKE = "mark after handshake"

WORKLOAD_PATHS = [Path(0.0, 1.0, 0.0), Path(0.4, 0.9, 1.0), Path(-0.3, 1.1, 2.5),
                  Path(0.7, 0.8, -1.2)]
DELAY_PATHS = [Path(0.0, 1.0, 0.0), Path(0.2, 0.9, 1.0), Path(-0.2, 1.1, 2.5),
               Path(3.0, 1.0, -1.2)]
STEPS_PATHS = [Path(2.0, 1.0, 0.0), Path(-3.0, 0.9, 1.0), Path(-5.0, 1.1, 2.5),
               Path(2.0, 1.0, -1.2)]
LOCK_READS = [model.ADDR_STATUS, model.ADDR_LOCK_LOSS_COUNT, model.ADDR_MISSED_BLOCKS]


@dataclass
class CaseSpec:
    name: str
    seed: int
    blocks: int
    paths: list
    writes: list = field(default_factory=list)
    reads: list = field(default_factory=list)
    pause: tuple = None
    shifts: list = field(default_factory=list)
    delay_hold: int = 0
    expect_requests: int = 0
    expect_lock_losses: int = 0
    expect_overflows: list = field(default_factory=list)
    stray_marks: list = field(default_factory=list)
    steps_before_freeze: int = None
    step_actions: list = field(default_factory=list)
    tied_handshakes: list = field(default_factory=list)
    reframing_cover: list = field(default_factory=list)
    samples_per_symbol: int = 4


def hiccup(subarray, block, cycles=180):
    """A stream stalls near the end of a block and catches up at one beat every two cycles.

    The stall is longer than any slack that the frame grid leaves before the check, so the
    block is always late, and the stream is back in step before the new framing.
    """
    first = BLOCK_BEATS * block + 58
    return [(subarray, first, cycles), (subarray, first + 1, -cycles)]


def burst(subarray, first, back, lead=300, lag=40):
    """A stream runs ahead at one beat every two cycles until it overflows, then waits.

    It comes back 40 cycles behind the others, so that the next re-lock does not fall on the
    edge of the frame grid.
    """
    return [(subarray, first, -lead), (subarray, back, lead + lag)]


CASES = [
    CaseSpec("workload", 1, 120, WORKLOAD_PATHS,
             writes=[(BEFORE_TRAFFIC, model.ADDR_CONTROL, model.CONTROL_ADAPT)],
             reads=[(BEFORE_TRAFFIC, model.ADDR_ID), (BEFORE_TRAFFIC, model.ADDR_MU_SHIFT),
                    (BEFORE_TRAFFIC, model.ADDR_MODULUS), (116, model.ADDR_STATUS),
                    (116, model.ADDR_LOCK_LOSS_COUNT)]),
    CaseSpec("backpressure", 2, 48, WORKLOAD_PATHS,
             writes=[(BEFORE_TRAFFIC, model.ADDR_CONTROL, model.CONTROL_ADAPT)],
             reads=[(44, model.ADDR_STATUS), (44, model.ADDR_DROPPED_BLOCKS)]),
    CaseSpec("config", 3, 64, WORKLOAD_PATHS,
             writes=[(BEFORE_TRAFFIC, model.ADDR_CONTROL, model.CONTROL_ADAPT),
                     (17, model.ADDR_MU_SHIFT, 6),
                     (29, model.ADDR_MODULUS, 0x0180),
                     (37, model.ADDR_CONTROL, 0),
                     (46, model.ADDR_CONTROL, model.CONTROL_ADAPT)],
             reads=[(52, model.ADDR_MU_SHIFT), (52, model.ADDR_MODULUS),
                    (52, model.ADDR_CONTROL), (60, model.ADDR_STATUS)]),
    # One loss of lock for each subarray, with status and counters read after each re-lock and
    # cleared after the first. Subarray 2 loses lock in the block in which the gradient
    # inverse of an updating window starts.
    CaseSpec("lock", 4, 100, WORKLOAD_PATHS,
             writes=[(BEFORE_TRAFFIC, model.ADDR_CONTROL, model.CONTROL_ADAPT),
                     (31, model.ADDR_CONTROL, model.CONTROL_ADAPT | model.CONTROL_CLEAR)],
             reads=[(block, address) for block in (30, 50, 70, 85) for address in LOCK_READS],
             pause=(1, 64 * 20 + 17, 40),
             shifts=hiccup(2, 42) + hiccup(3, 62) + hiccup(0, 83),
             expect_lock_losses=4, reframing_cover=[INVERSE_BLOCK]),
    # An overflow on each subarray in turn. The first lands 55 cycles into a frame, while the
    # frame still reads its input, and the others more than 200 cycles in.
    CaseSpec("overflow", 7, 101, WORKLOAD_PATHS,
             writes=[(BEFORE_TRAFFIC, model.ADDR_CONTROL, model.CONTROL_ADAPT),
                     (46, model.ADDR_CONTROL, model.CONTROL_ADAPT | model.CONTROL_CLEAR)],
             reads=[(block, address) for block in (28, 45, 62, 80) for address in LOCK_READS],
             shifts=(burst(3, 1130, 1295) + burst(0, 2490, 2635) + burst(1, 3770, 3915)
                     + burst(2, 5050, 5195)),
             expect_lock_losses=4, expect_overflows=[3, 0, 1, 2], reframing_cover=[EARLY]),
    # The slope sum follows the power centroid of the taps, so the initial tap holds it near
    # tap 32. A small initial gain and the fastest stable step let subarray 3 drift past one
    # sample within the case. The threshold is raised once the request is out, so that the
    # common delay of the array, which wanders at this step, asks for no second step. It is
    # lowered again after block 504, so that subarray 3 asks for its second step more than
    # 506 blocks into the framing, where the block count needs its top bit.
    CaseSpec("delay", 1, 548, DELAY_PATHS,
             writes=[(BEFORE_TRAFFIC, model.ADDR_CONTROL,
                      model.CONTROL_ADAPT | model.CONTROL_DELAY_ENABLE),
                     (BEFORE_TRAFFIC, model.ADDR_MU_SHIFT, 5),
                     (BEFORE_TRAFFIC, model.ADDR_INIT_GAIN, 0x0400),
                     (504, model.ADDR_DELAY_THRESHOLD, 0x10)],
             reads=[(76, model.ADDR_DELAY_STEPS), (76, model.ADDR_STATUS),
                    (544, model.ADDR_DELAY_STEPS), (544, model.ADDR_STATUS)],
             delay_hold=64, expect_requests=2, steps_before_freeze=1),
    # Steps of three samples for subarrays 2 and 1, odd so that the ramp takes every angle.
    # Marks that follow no request come on every subarray before the requests, two of them
    # on subarray 1. The first request is accepted in the cycle of a stray mark on its
    # subarray, and the second one cycle before its own mark.
    CaseSpec("steps", 6, 120, STEPS_PATHS,
             writes=[(BEFORE_TRAFFIC, model.ADDR_CONTROL,
                      model.CONTROL_ADAPT | model.CONTROL_DELAY_ENABLE),
                     (BEFORE_TRAFFIC, model.ADDR_MU_SHIFT, 5),
                     (BEFORE_TRAFFIC, model.ADDR_INIT_GAIN, 0x0400),
                     (BEFORE_TRAFFIC, model.ADDR_DELAY_THRESHOLD, 0x28)],
             reads=[(116, model.ADDR_DELAY_STEPS), (116, model.ADDR_STATUS)],
             stray_marks=[(1, 64 * 6 + 30), (1, 64 * 25 + 3), (0, 64 * 12 + 50),
                          (2, 64 * 14 + 7), (3, 64 * 16 + 11)],
             delay_hold=64, expect_requests=2, steps_before_freeze=2,
             tied_handshakes=[STRAY_AT_HANDSHAKE, MARK_AFTER_HANDSHAKE]),
    # With an initial gain of 0x80 the slope sums stay small, so an error of a few units in
    # their products moves the angle by several sixteenths of a sample. The threshold sits
    # between the readings of windows 27 and 31 of subarray 3.
    CaseSpec("slope", 1, 64, DELAY_PATHS,
             writes=[(BEFORE_TRAFFIC, model.ADDR_CONTROL,
                      model.CONTROL_ADAPT | model.CONTROL_DELAY_ENABLE),
                     (BEFORE_TRAFFIC, model.ADDR_MU_SHIFT, 5),
                     (BEFORE_TRAFFIC, model.ADDR_INIT_GAIN, 0x0080),
                     (BEFORE_TRAFFIC, model.ADDR_DELAY_THRESHOLD, 0x0C)],
             reads=[(60, model.ADDR_DELAY_STEPS), (60, model.ADDR_STATUS)],
             delay_hold=64, expect_requests=1, steps_before_freeze=1),
    # Weights frozen by software follow the steps that the block requested. Adaptation goes off
    # right after the first request is accepted and comes back four blocks after its swap. The
    # control reset alone follows the second request before its mark, which turns adaptation
    # and delay requests off and leaves the step pending; adaptation is then set again.
    CaseSpec("frozen", 6, 150, STEPS_PATHS,
             writes=[(BEFORE_TRAFFIC, model.ADDR_CONTROL,
                      model.CONTROL_ADAPT | model.CONTROL_DELAY_ENABLE),
                     (BEFORE_TRAFFIC, model.ADDR_MU_SHIFT, 5),
                     (BEFORE_TRAFFIC, model.ADDR_INIT_GAIN, 0x0400),
                     (BEFORE_TRAFFIC, model.ADDR_DELAY_THRESHOLD, 0x28)],
             reads=[(146, model.ADDR_DELAY_STEPS), (146, model.ADDR_STATUS)],
             delay_hold=64, expect_requests=2, step_actions=[ADAPT_OFF, CONTROL_RESET]),
]


def stimulus(spec, steps):
    rng = np.random.default_rng(spec.seed)
    source = scenario.constant_modulus_source(model.BLOCK * spec.blocks, rng,
                                              spec.samples_per_symbol)
    return scenario.streams(source, spec.paths, rng, steps=steps)


@dataclass
class Placement:
    writes: list
    resets: list
    reads: list
    marks: list
    strays: list = field(default_factory=list)
    handshakes: list = field(default_factory=list)


def run(spec, placement):
    steps = [(k, beat + model.STEP_NOTICE, samples) for k, beat, samples in placement.marks]
    samples_i, samples_q = stimulus(spec, steps)
    tuser = np.zeros(len(samples_i), dtype=np.int64)
    for k, beat in spec.stray_marks + placement.strays:
        tuser[beat] |= 1 << k
    for k, beat, _ in placement.marks:
        tuser[beat] |= 1 << k
    reads = placement.reads + [(block, model.ADDR_STATUS) for block in placement.resets]
    result = model.DbfModel(samples_i, samples_q, tuser, writes=placement.writes,
                            reads=reads, pause=spec.pause, shifts=spec.shifts,
                            delay_hold=spec.delay_hold, keep_frames=bool(spec.step_actions),
                            control_resets=placement.resets,
                            handshakes=placement.handshakes).run()
    return result, samples_i, samples_q, tuser


def block_after(result, cycle):
    """First beam block whose tlast comes well after the cycle."""
    return next(frame.beam_block for frame in result.frames
                if frame.start + model.BEAM_LAST > cycle + model.DECISION_MARGIN)


def swap_frame(beat):
    first = beat + model.STEP_NOTICE
    return first // model.BLOCK + (1 if first % model.BLOCK == 0 else 2)


def place(spec):
    """Moves writes off decision points and adds a mark for every accepted request."""
    placement = Placement(list(spec.writes), [], list(spec.reads), [])
    for attempt in range(24):
        result, samples_i, samples_q, tuser = run(spec, placement)

        conflicts = {tag for _, tag, _ in result.timing_conflicts()}
        if conflicts:
            placement.writes = [(block + 1 if block in conflicts else block, address, data)
                                for block, address, data in placement.writes]
            placement.resets = [block + 1 if block in conflicts else block
                                for block in placement.resets]
            continue

        marks = placement.marks
        unmarked = result.requests[len(marks):]
        if not unmarked:
            return placement, result, samples_i, samples_q, tuser
        request = unmarked[0]
        number = len(marks)
        if request.epoch != result.epoch or result.reframings:
            raise NotImplementedError("delay request in a case that re-frames")
        action = spec.step_actions[number] if number < len(spec.step_actions) else None
        tie = spec.tied_handshakes[number] if number < len(spec.tied_handshakes) else None

        # A stray mark on the first beat after the usual hold, accepted with the request
        handshake = request.handshake
        if tie == STRAY_AT_HANDSHAKE:
            stray = result.beats_before(request.subarray, request.valid + spec.delay_hold)
            placement.strays.append((request.subarray, stray))
            placement.handshakes.append((number, stray, 0))
            handshake = result.present_time(request.subarray, stray)

        earliest = math.ceil((handshake + 1 + MARK_MARGIN) / model.BEAT_CYCLES)
        if action is not None:
            after = block_after(result, handshake)
        if action == CONTROL_RESET:
            done = result.frames[after].start + model.BEAM_LAST + RESET_CYCLES
            earliest = math.ceil((done + MARK_MARGIN) / model.BEAT_CYCLES)
        block = max(-(-earliest // model.BLOCK), deadline_block(request))
        if tie == MARK_AFTER_HANDSHAKE:
            block = deadline_block(request)
        beat = model.BLOCK * block + MARK_OFFSET
        if beat + model.STEP_NOTICE >= len(samples_i):
            return placement, result, samples_i, samples_q, tuser
        marks.append((request.subarray, beat, request.samples))
        if tie == MARK_AFTER_HANDSHAKE:
            placement.handshakes.append((number, beat, -1))
        if len(marks) == spec.steps_before_freeze:
            placement.writes.append((request.window + 9, model.ADDR_DELAY_THRESHOLD, 0xFF))

        # Adaptation stays off over the ramp window and its swap. The control reset turns
        # delay requests off as well, so only adaptation comes back after it.
        resume = swap_frame(beat) + RESUME_BLOCKS
        if action == ADAPT_OFF:
            placement.writes.append((after, model.ADDR_CONTROL, model.CONTROL_DELAY_ENABLE))
            placement.writes.append((resume, model.ADDR_CONTROL,
                                     model.CONTROL_ADAPT | model.CONTROL_DELAY_ENABLE))
        elif action == CONTROL_RESET:
            placement.resets.append(after)
            placement.writes.append((resume, model.ADDR_CONTROL, model.CONTROL_ADAPT))
        if action is not None:
            placement.reads.append((resume - 1, model.ADDR_STATUS))
    raise RuntimeError(f"{spec.name}: event placement did not settle")


def check_frozen_steps(spec, placement, result):
    """Each step of the frozen case lands on frozen weights and changes the beam.

    Adaptation must be off from the ramp window's first frame to the swap, the control reset
    must lie between the handshake and the mark, and the beam of the swap frame computed with
    the weights of the frame before must differ from the case's beam, so that a bit-exact
    comparison shows the ramp.
    """
    frames = {frame.index: frame for frame in result.frames}
    steps = sorted((step for subarray in result.subarrays for step in subarray.steps),
                   key=lambda step: step.ramp_valid)
    if len(steps) < len(spec.step_actions):
        raise RuntimeError(f"{spec.name}: {len(steps)} steps for {len(spec.step_actions)} actions")
    for number, (action, step) in enumerate(zip(spec.step_actions, steps)):
        k = step.subarray
        if not step.applied:
            raise RuntimeError(f"{spec.name}: step {number} is not applied within the case")
        for f in range(step.ramp_window - 3, step.swap_frame + 1):
            control = result.registers.value(model.ADDR_CONTROL, frames[f].start, decision=False)
            if control & model.CONTROL_ADAPT:
                raise RuntimeError(f"{spec.name}: adaptation is on in frame {f} of step {number}")
        if action == CONTROL_RESET:
            request = result.requests[number]
            reset = placement.resets[0]
            landing = frames[reset].start + model.BEAM_LAST
            mark_time = result.present_time(k, step.mark_beat)
            if not request.handshake < landing < landing + RESET_CYCLES < mark_time:
                raise RuntimeError(f"{spec.name}: the control reset after block {reset} is not "
                                   f"between the handshake and the mark of step {number}")
        before = frames[step.swap_frame - 1].weights
        frame = frames[step.swap_frame]
        x_re, x_im = frame.x
        w_re = frame.weights[0].copy()
        w_im = frame.weights[1].copy()
        w_re[k] = before[0][k]
        w_im[k] = before[1][k]
        if np.array_equal(w_re, frame.weights[0]) and np.array_equal(w_im, frame.weights[1]):
            raise RuntimeError(f"{spec.name}: step {number} leaves the weights unchanged")
        spec_re, spec_im = model.weighted_bins(x_re, x_im, w_re, w_im)
        y_re, y_im = model.beam_samples(np.sum(spec_re, axis=0), np.sum(spec_im, axis=0))
        if np.array_equal(y_re, frame.y[0]) and np.array_equal(y_im, frame.y[1]):
            raise RuntimeError(f"{spec.name}: step {number} does not change the beam")


def check_tied_handshakes(spec, placement, result):
    """Each tied handshake pairs the request with its own mark, and its other side shows.

    The case is run again with the tied beat moved across the handshake, accepted one cycle
    later or earlier relative to it. The beam must then differ from the case's, so that a
    bit-exact comparison shows which mark the block took. Returns a line for each tie.
    """
    lines = []
    for position, (number, beat, offset) in enumerate(placement.handshakes):
        request = result.requests[number]
        k = request.subarray
        mark = placement.marks[number][1]
        step = next(step for step in result.subarrays[k].steps
                    if step.ramp_valid == request.handshake + 1)
        if not step.exact or step.mark_beat != mark or not step.applied:
            raise RuntimeError(f"{spec.name}: request {number} is not applied with its mark "
                               f"at beat {mark}")

        crossed = list(placement.handshakes)
        crossed[position] = (number, beat, -1 - offset)
        other = run(spec, dataclasses.replace(placement, handshakes=crossed))[0]
        other_step = next(step for step in other.subarrays[k].steps
                          if step.ramp_valid == other.requests[number].handshake + 1)
        if other_step.mark_beat == mark:
            raise RuntimeError(f"{spec.name}: request {number} takes its mark at beat {mark} "
                               f"on either side of the handshake")
        ours = result.beam_lines()
        theirs = other.beam_lines()
        changed = next((n for n, (a, b) in enumerate(zip(ours, theirs)) if a != b), None)
        if changed is None:
            raise RuntimeError(f"{spec.name}: the beam does not show on which side of the "
                               f"handshake of request {number} beat {beat} lies")
        side = "in the handshake cycle" if offset == 0 else "in the cycle after the handshake"
        lines.append(f"  request {number}: beat {beat} of subarray {k} accepted {side}; "
                     f"across it, beam block {changed // model.BLOCK} is the first to change")
    return lines


def reframing_situations(result):
    """Re-framings that a case must reach on purpose, as (kind, description).

    A re-framing in the first 130 cycles of a frame leaves that frame's input and slot release
    running into the new framing. One late in the block in which an updating window's gradient
    inverse starts drops that inverse and the rest of the window from the transform slots. The
    end of the stream is a loss of lock as well.
    """
    starts = {(frame.epoch, frame.index): frame.start for frame in result.frames}

    def inverse_runs(windows, block):
        return any(window.end == block - 3 and window.updates for window in windows)

    found = []
    for r in result.reframings:
        if r.frame == 0:
            continue
        cycle = r.time - starts[(r.epoch, r.frame - 1)]
        if cycle < INPUT_CYCLES:
            found.append((EARLY, f"re-framing at cycle {cycle} of frame {r.frame - 1} "
                                 f"of epoch {r.epoch}"))
        elif inverse_runs(r.cancelled, r.frame - 1):
            found.append((INVERSE_BLOCK, f"re-framing while block {r.frame - 1} of epoch "
                                         f"{r.epoch} starts a gradient inverse"))
    last = result.frames[-1].index
    if inverse_runs([w for s in result.subarrays for w in s.windows.values()], last):
        found.append((INVERSE_BLOCK, f"end of the stream while block {last} starts a "
                                     f"gradient inverse"))
    return found


def deadline_block(request):
    """First block whose first beat is presented after the request's dly_valid."""
    return math.ceil(request.valid / model.BEAT_CYCLES / model.BLOCK) + 1


def beat_line(samples_i, samples_q, tuser, beat):
    words = [((int(samples_q[beat, k]) & 0xFFF) << 12) | (int(samples_i[beat, k]) & 0xFFF)
             for k in range(model.SUBARRAYS)]
    return f"{int(tuser[beat]) & 0xF:01X}" + "".join(f"{word:06X}" for word in reversed(words))


def event_line(kind, block, address, data):
    block = 0xFFFF if block == BEFORE_TRAFFIC else block
    return f"{kind:02X}{block:04X}{address & 0xFF:02X}{data & 0xFFFFFFFF:08X}"


def build(spec):
    placement, result, samples_i, samples_q, tuser = place(spec)
    writes = placement.writes
    marks = placement.marks

    if len(result.requests) != spec.expect_requests:
        raise RuntimeError(f"{spec.name}: {len(result.requests)} delay requests, "
                           f"expected {spec.expect_requests}")
    if len(result.lock_losses) != spec.expect_lock_losses:
        raise RuntimeError(f"{spec.name}: {len(result.lock_losses)} lock losses, "
                           f"expected {spec.expect_lock_losses}")
    reached = {kind for kind, _ in reframing_situations(result)}
    if not reached >= set(spec.reframing_cover):
        raise RuntimeError(f"{spec.name}: the case does not reach the re-framings "
                           f"{sorted(set(spec.reframing_cover) - reached)}")
    expected_reads = len(placement.reads) + len(placement.resets)
    if len(result.reads) != expected_reads:
        raise RuntimeError(f"{spec.name}: {expected_reads - len(result.reads)} reads follow "
                           f"a beam block that the case does not reach")
    if spec.step_actions:
        check_frozen_steps(spec, placement, result)
    tied = check_tied_handshakes(spec, placement, result)
    overflows = [k for _, k, _ in result.overflows]
    if overflows != spec.expect_overflows:
        raise RuntimeError(f"{spec.name}: overflows on subarrays {overflows}, "
                           f"expected {spec.expect_overflows}")
    if any(request.subarray not in {k for k, _, _ in marks} for request in result.requests):
        raise RuntimeError(f"{spec.name}: a request has no mark in the stream")
    stray = set(spec.stray_marks + placement.strays)
    for subarray in result.subarrays:
        for step in subarray.steps:
            if (step.subarray, step.mark_beat) in stray:
                raise RuntimeError(f"{spec.name}: the stray mark at beat {step.mark_beat} of "
                                   f"subarray {step.subarray} was taken for a step")

    # Events in the order the testbench takes them
    events = []
    for block in placement.resets:
        events.append((block, -1, event_line(KIND_CONTROL_RESET, block, 0, 0)))
    for block, address, data in writes:
        events.append((block, 0, event_line(KIND_WRITE, block, address, data)))
    for request, (_, beat, _) in zip(result.requests, marks):
        block = beat // model.BLOCK
        if deadline_block(request) > block:
            raise RuntimeError(f"{spec.name}: request for subarray {request.subarray} "
                               f"comes too late for its mark")
        events.append((block, 1, event_line(KIND_REQUEST, block, request.subarray,
                                             request.samples & 0xFF)))
    for block, address, value in result.reads:
        events.append((block, 2, event_line(KIND_READ, block, address, value)))
    events.sort(key=lambda entry: (entry[0], entry[1]))

    pause = spec.pause if spec.pause is not None else (NO_PAUSE, 0, 0)
    params = [len(samples_i), len(result.beam) * model.BLOCK, len(events),
              pause[0], pause[1], pause[2], spec.delay_hold, spec.seed]
    params += [0] * (PARAM_SLOTS - len(params))

    # Stream shifts after the pause, and the sync beat of every re-framing
    if len(spec.shifts) > MAX_SHIFTS or len(result.reframings) > MAX_REFRAMINGS:
        raise RuntimeError(f"{spec.name}: more shifts or re-framings than params.hex holds")
    params.append(len(spec.shifts))
    for shift in spec.shifts + [(0, 0, 0)] * (MAX_SHIFTS - len(spec.shifts)):
        params += list(shift)
    params.append(len(result.reframings))
    params += [r.sync_beat for r in result.reframings]

    # Handshakes tied to a beat
    if len(placement.handshakes) > MAX_TIED:
        raise RuntimeError(f"{spec.name}: more tied handshakes than params.hex holds")
    params += [0] * (PARAM_TIED - len(params))
    params.append(len(placement.handshakes))
    for tie in placement.handshakes:
        params += list(tie)

    return {
        "params.hex": [f"{value & 0xFFFFFFFF:08X}" for value in params],
        "beats.hex": [beat_line(samples_i, samples_q, tuser, beat)
                      for beat in range(len(samples_i))],
        "beam.hex": [f"{line:09X}" for line in result.beam_lines()],
        "events.hex": [line for _, _, line in events],
    }, result, placement, tied


def summary(spec, result, placement, tied):
    writes = placement.writes
    marks = placement.marks
    cost = [model.cma_cost(frame.y[0], frame.y[1], frame.modulus) for frame in result.frames]
    quarter = max(1, len(cost) // 4)
    updates = sum(1 for window in result.windows if window.updates)
    lines = [f"{spec.name}: {len(result.beam)} beam blocks, "
             f"{sum(1 for w in writes if w[0] != BEFORE_TRAFFIC)} writes in traffic, "
             f"{len(result.requests)} requests, {len(result.lock_losses)} lock losses, "
             f"{updates} window updates, CMA cost {np.mean(cost[:quarter]):.0f} "
             f"in the first quarter and {np.mean(cost[-quarter:]):.0f} in the last"]
    for block, address, data in writes:
        if block != BEFORE_TRAFFIC:
            lines.append(f"  write 0x{address:02X} = 0x{data:X} after beam block {block}")
    for block in placement.resets:
        lines.append(f"  control reset after beam block {block}")
    for request, (k, beat, samples) in zip(result.requests, marks):
        lines.append(f"  request subarray {request.subarray} d = {request.samples} from "
                     f"window {request.window}, mark at beat {beat}")
    for r in result.reframings:
        cause = "lock lost" if r.counted else "re-framed"
        if r.overflow is not None:
            cause += f" by an overflow of subarray {r.overflow[0]} at beat {r.overflow[1]}"
        lines.append(f"  {cause} at frame {r.frame} of epoch {r.epoch}, sync beat "
                     f"{r.sync_beat}, {r.missed} blocks missed")
    for _, description in reframing_situations(result):
        lines.append(f"  {description}")
    return "\n".join(lines + tied)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..",
                                                      "tests", "cases"))
    parser.add_argument("--only", nargs="*", help="case names to write")
    args = parser.parse_args()

    if not model.check_transform():
        print("batched transform differs from xform.xform")
        return 1

    for spec in CASES:
        if args.only and spec.name not in args.only:
            continue
        files, result, placement, tied = build(spec)
        directory = os.path.join(args.out, spec.name)
        os.makedirs(directory, exist_ok=True)
        for name, lines in files.items():
            with open(os.path.join(directory, name), "w") as handle:
                handle.write("\n".join(lines) + "\n")
        print(summary(spec, result, placement, tied))
    return 0


if __name__ == "__main__":
    sys.exit(main())
