#!/usr/bin/env python3
"""Memory-port schedule of the partition and the top, checked over several windows."""
import argparse
import sys
from collections import defaultdict


def bitrev7(value):
    return int(f"{value:07b}"[::-1], 2)


BLOCK = 256
WINDOW_BLOCKS = 4
LATE_FIRST = 112


class Schedule:
    def __init__(self):
        self.accesses = []
        self.slots = defaultdict(list)

    def add(self, memory, port, cycle, address, kind, data, note):
        self.accesses.append((memory, port, cycle, address, kind, data, note))

    def slot(self, engine, start, mode):
        self.slots[engine].append((start, mode))


def partition_block(schedule, block):
    base = BLOCK * block

    # frame reads and forward slot
    old_slot = (block - 1) % 3
    new_slot = block % 3
    for word in range(64):
        slot_index = old_slot if word < 32 else new_slot
        address = 32 * slot_index + word % 32
        schedule.add("overlap", "read", base + 2 * word, address, "R", None, "frame")
    schedule.slot("partition", base + 2, "forward")

    # spectrum delay writes and weight reads for the multiply
    for position in range(1, 128, 2):
        address = 64 * (block % 4) + (position - 1) // 2
        schedule.add("spectrum", "rw", base + 141 + position, address, "W", ("spectrum", block, address), "spectrum write")
    for position in range(128):
        schedule.add("weights", "rw", base + 140 + position, None, "R", None, "multiply")

    # accumulation of this block's error bins
    window_end = block + (WINDOW_BLOCKS - 1 - block % WINDOW_BLOCKS)
    first = block % WINDOW_BLOCKS == 0
    last = block == window_end
    for position in range(0, 128, 2):
        address = 64 * (block % 4) + position // 2
        schedule.add("spectrum", "rw", base + 779 + position, address, "R", ("spectrum", block, address), "spectrum read")
    for position in range(128):
        late = last and position >= LATE_FIRST
        if not first and not late:
            schedule.add("accumulator", "read", base + 782 + position, position, "R",
                         ("acc", window_end, block - 1, position), "accumulate read")
        if late:
            schedule.add("overlap", "write", base + 784 + position, 96 + position - LATE_FIRST, "W",
                         ("late", window_end, position), "late product")
        else:
            schedule.add("accumulator", "write", base + 785 + position, position, "W",
                         ("acc", window_end, block, position), "accumulate write")


def partition_window(schedule, window_end):
    base = BLOCK * window_end

    # ramp change reads, reserved in every window
    for position in range(128):
        schedule.add("weights", "rw", base + 780 + position, None, "R", None, "ramp change")

    # gradient inverse transform
    for natural in range(128):
        position = bitrev7(natural)
        expected = ("acc", window_end, window_end if position < LATE_FIRST else window_end - 1, position)
        schedule.add("accumulator", "read", base + 895 + natural, position, "R", expected, "constraint read")
        if position >= LATE_FIRST:
            schedule.add("overlap", "read", base + 895 + natural, 96 + position - LATE_FIRST, "R",
                         ("late", window_end, position), "late product read")
    schedule.slot("partition", base + 898, "inverse")

    # time-domain gradient into the scratch, then the forward transform
    for position in range(0, 128, 2):
        sample = bitrev7(position)
        schedule.add("overlap", "write", base + 1037 + position, (96 + sample % 32, sample // 32), "W",
                     ("time", window_end, sample), "time-domain gradient")
    for sample in range(64):
        schedule.add("overlap", "read", base + 1152 + sample, (96 + sample % 32, sample // 32), "R",
                     ("time", window_end, sample), "scratch read")
    schedule.slot("partition", base + 1154, "forward")

    # increments of positions 4j+2 and 4j+3 wait in the scratch
    for pair in range(32):
        schedule.add("overlap", "write", base + 1297 + 4 * pair, 96 + pair, "W",
                     ("increment", window_end, 4 * pair + 2), "increment write")
        schedule.add("overlap", "read", base + 1547 + 4 * pair, 96 + pair, "R",
                     ("increment", window_end, 4 * pair + 2), "increment read")

    # update passes and read-back
    for gap_start in (base + 1292, base + 1548):
        for index in range(64):
            read_offset = index if index <= 2 else 2 * index - 2
            write_offset = 2 * index + 3 if index <= 60 else 125 + index - 61
            schedule.add("weights", "rw", gap_start + read_offset, None, "R", None, "update read")
            schedule.add("weights", "rw", gap_start + write_offset, None, "W", None, "update write")
    for natural in range(128):
        schedule.add("weights", "rw", base + 2060 + natural, None, "R", None, "read-back")


def top_block(schedule, block):
    base = BLOCK * block
    for position in range(128):
        schedule.add("reorder_a", "write", base + 148 + position, position, "W", ("sum", block, position), "sum write")
    for natural in range(128):
        position = bitrev7(natural)
        schedule.add("reorder_a", "read", base + 254 + natural, position, "R", ("sum", block, position), "inverse read")
    schedule.slot("top", base + 256, "inverse")
    for position in range(1, 128, 2):
        sample = bitrev7(position) - 64
        address = 64 * (block % 2) + sample
        schedule.add("reorder_b", "write", base + 395 + position, address, "W", ("beam", block, sample), "beam write")
    for sample in range(64):
        address = 64 * (block % 2) + sample
        schedule.add("reorder_b", "read", base + 694 + sample, address, "R", ("beam", block, sample), "CMA read")
    schedule.slot("top", base + 640, "forward")


def check(schedule, first_cycle, last_cycle):
    errors = []
    used = {}
    for memory, port, cycle, address, kind, data, note in schedule.accesses:
        if not first_cycle <= cycle < last_cycle:
            continue
        key = (memory, port, cycle)
        if key in used:
            errors.append(f"{memory} {port} port asked twice in cycle {cycle}: {used[key]} and {note}")
        used[key] = note

    by_address = defaultdict(list)
    for memory, port, cycle, address, kind, data, note in schedule.accesses:
        if address is not None:
            by_address[(memory, address)].append((cycle, kind, data, note))
    for (memory, address), events in by_address.items():
        events.sort(key=lambda event: (event[0], event[1] == "W"))
        if isinstance(address, tuple):
            word = address[0]
            events = events + [(c, k, None, n) for c, k, _, n in by_address.get((memory, word), []) if k == "W"]
            events.sort(key=lambda event: (event[0], event[1] == "W"))
        last_write = None
        writes_at = {cycle for cycle, kind, _, _ in events if kind == "W"}
        for cycle, kind, data, note in events:
            if kind == "W":
                last_write = data
                continue
            if not first_cycle <= cycle < last_cycle:
                continue
            if cycle in writes_at:
                errors.append(f"{memory}[{address}] read and written in cycle {cycle} ({note})")
            if data is not None and last_write != data:
                errors.append(f"{memory}[{address}] {note} at {cycle} reads {last_write}, expects {data}")

    for engine, slots in schedule.slots.items():
        starts = sorted(start for start, _ in slots)
        for earlier, later in zip(starts, starts[1:]):
            if later - earlier < 128:
                errors.append(f"{engine} transform slots at {earlier} and {later} overlap")
            if (later - earlier) % 128:
                errors.append(f"{engine} transform slot at {later} is off the 128-cycle grid")
    return errors


def ingress_gaps(schedule, first_cycle, last_cycle):
    busy = sorted({cycle for memory, port, cycle, *_ in schedule.accesses
                   if memory == "overlap" and port == "write" and first_cycle <= cycle < last_cycle})
    longest = 0
    run = 0
    previous = None
    for cycle in busy:
        run = run + 1 if previous == cycle - 1 else 1
        longest = max(longest, run)
        previous = cycle
    return longest


def beam_read_cycles(schedule, block):
    cma = {cycle for memory, port, cycle, *_ in schedule.accesses if memory == "reorder_b" and port == "read"}
    start = BLOCK * block + 523
    deadline = BLOCK * block + 908
    return sum(1 for cycle in range(start, deadline) if cycle not in cma)


def build(blocks, shift=None):
    schedule = Schedule()
    for block in range(blocks):
        partition_block(schedule, block)
        top_block(schedule, block)
    for window_end in range(WINDOW_BLOCKS - 1, blocks, WINDOW_BLOCKS):
        partition_window(schedule, window_end)
    if shift:
        note, offset = shift
        schedule.accesses = [(m, p, c + offset if n == note else c, a, k, d, n) for m, p, c, a, k, d, n in schedule.accesses]
    return schedule


def port_table(schedule, window_end):
    rows = defaultdict(list)
    base = BLOCK * (window_end - 3)
    for memory, port, cycle, address, kind, data, note in schedule.accesses:
        if base <= cycle < base + 4 * BLOCK:
            rows[(memory, port, note)].append(cycle - base)
    print("memory, port, use: cycles in the four-block window (first, last, count)")
    for (memory, port, note), cycles in sorted(rows.items()):
        cycles.sort()
        print(f"{memory:12s} {port:6s} {note:24s} {cycles[0]:5d} {cycles[-1]:5d} {len(cycles):4d}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--blocks", type=int, default=24)
    parser.add_argument("--table", action="store_true")
    parser.add_argument("--shift", nargs=2, metavar=("USE", "CYCLES"),
                        help="move one use by some cycles, to see the check fail")
    arguments = parser.parse_args()

    shift = (arguments.shift[0], int(arguments.shift[1])) if arguments.shift else None
    schedule = build(arguments.blocks, shift)

    # judge only the steady state, away from the start and the end of the run
    first_cycle = BLOCK * 8
    last_cycle = BLOCK * (arguments.blocks - 2)
    errors = check(schedule, first_cycle, last_cycle)

    longest = ingress_gaps(schedule, first_cycle, last_cycle)
    if longest > 24:
        errors.append(f"overlap buffer write port busy for {longest} cycles in a row, more than the ingress buffer holds")
    free = min(beam_read_cycles(schedule, block) for block in range(8, arguments.blocks - 4))
    if free < 64:
        errors.append(f"only {free} beam read cycles before the deadline")

    if arguments.table:
        port_table(schedule, 11)
    print(f"longest busy run on the overlap buffer write port: {longest} cycles")
    print(f"fewest free reorder B read cycles for a beam block: {free}")
    for error in errors[:20]:
        print("FAIL", error)
    if errors:
        print(f"schedule check failed: {len(errors)} conflicts")
        sys.exit(1)
    print("schedule check passed")


if __name__ == "__main__":
    main()
