#!/usr/bin/env python3
import argparse
import sys

STEPS_PER_ROW = 5
ROWS_PER_GROUP = 11
ENTRIES = 32
LANES = 2


# 1,760 cycles and at most two stall cycles at each of a group's block row changes
GROUP_CYCLES_MAX = 1760 + 2 * ROWS_PER_GROUP


class ScheduleError(Exception):
    pass


def spare_slots(columns):
    return 2 if columns >= 6 else 1


class Lane:
    def __init__(self):
        self.prep_block = None
        self.prep_done = 0
        self.out_block = None
        self.out_start = 0
        self.last_block = -1


def simulate(columns, prep, groups, spare):
    per_row = columns + STEPS_PER_ROW - 1
    slots = columns + spare
    rows = groups * ROWS_PER_GROUP
    blocks = rows * per_row
    steps = rows * STEPS_PER_ROW

    def first_step(q):
        row, j = divmod(q, per_row)
        return row * STEPS_PER_ROW + max(0, j - columns + 1)

    def last_step(q):
        row, j = divmod(q, per_row)
        return row * STEPS_PER_ROW + min(j, STEPS_PER_ROW - 1)

    def step_reads(k):
        row, bx = divmod(k, STEPS_PER_ROW)
        return [row * per_row + bx + c for c in range(columns)]

    # REGISTER FILE STATE
    version = [[-1] * ENTRIES for _ in range(slots)]
    reads_left = [[last_step(q) - first_step(q) + 1] * ENTRIES for q in range(blocks)]
    step_start = [None] * steps
    write_start = [None] * blocks
    lanes = [Lane() for _ in range(LANES)]
    next_step = 0
    next_write = 0
    next_dispatch = 0
    stalls = []

    cycle = 0
    limit = steps * 200
    while next_step < steps or (step_start[-1] is not None and cycle < step_start[-1] + ENTRIES):
        if cycle > limit:
            raise ScheduleError(f"no progress by cycle {cycle}, step {next_step}")

        # STEP AND WRITE STARTS
        # A step start can allow a write in the same cycle, so both are retried until neither moves.
        changed = True
        while changed:
            changed = False

            if next_step < steps:
                previous_end = 0 if next_step == 0 else step_start[next_step - 1] + ENTRIES
                ready = all(write_start[q] is not None and write_start[q] <= cycle - 1
                            for q in step_reads(next_step))
                if cycle >= previous_end and ready:
                    step_start[next_step] = cycle
                    stalls.append(cycle - previous_end)
                    next_step += 1
                    changed = True

            if next_write < blocks:
                q = next_write
                lane = next((lane for lane in lanes if lane.prep_block == q), None)
                prepared = lane is not None and lane.prep_done <= cycle
                port_free = prepared and (lane.out_block is None or lane.out_start + ENTRIES <= cycle)
                previous = q - slots
                released = previous < 0 or step_start[last_step(previous)] is not None
                if port_free and released:
                    lane.out_block = q
                    lane.out_start = cycle
                    lane.prep_block = None
                    write_start[q] = cycle
                    next_write += 1
                    changed = True

        # LANE PREPARATION
        for lane in sorted(lanes, key=lambda lane: lane.last_block):
            if lane.prep_block is None and next_dispatch < blocks:
                lane.prep_block = next_dispatch
                lane.prep_done = cycle + prep
                lane.last_block = next_dispatch
                next_dispatch += 1

        # READS SEE THE STATE BEFORE THIS CYCLE'S WRITES
        active = next_step - 1
        if active >= 0 and cycle < step_start[active] + ENTRIES:
            entry = cycle - step_start[active]
            for q in step_reads(active):
                slot = q % slots
                if version[slot][entry] != q:
                    raise ScheduleError(f"cycle {cycle}: step {active} reads slot {slot} entry {entry}"
                                        f" holding block {version[slot][entry]}, expected {q}")
                reads_left[q][entry] -= 1

        # WRITES
        written = set()
        for port, lane in enumerate(lanes):
            if lane.out_block is None or cycle >= lane.out_start + ENTRIES:
                continue
            q = lane.out_block
            slot = q % slots
            entry = cycle - lane.out_start
            if (slot, entry) in written:
                raise ScheduleError(f"cycle {cycle}: both ports write slot {slot} entry {entry}")
            written.add((slot, entry))
            old = version[slot][entry]
            if old >= 0 and reads_left[old][entry] != 0:
                raise ScheduleError(f"cycle {cycle}: port {port} overwrites block {old} entry {entry}"
                                    f" with {reads_left[old][entry]} reads left")
            version[slot][entry] = q
        if len(written) > LANES:
            raise ScheduleError(f"cycle {cycle}: {len(written)} writes")

        cycle += 1

    unread = [q for q in range(blocks) if any(reads_left[q])]
    if unread:
        raise ScheduleError(f"blocks {unread[:4]} not read in full")
    return step_start, stalls


def summarize(columns, prep, groups, spare):
    step_start, stalls = simulate(columns, prep, groups, spare)
    steps_per_group = ROWS_PER_GROUP * STEPS_PER_ROW

    row_changes = []
    group_changes = []
    inside = 0
    for k in range(1, len(stalls)):
        if k % STEPS_PER_ROW:
            inside += stalls[k]
        elif k % steps_per_group:
            row_changes.append(stalls[k])
        else:
            group_changes.append(stalls[k])

    group_starts = [step_start[g * steps_per_group] for g in range(groups)]
    group_cycles = [b - a for a, b in zip(group_starts, group_starts[1:])]
    return {
        "first": stalls[0],
        "row": row_changes,
        "group": group_changes,
        "inside": inside,
        "cycles": group_cycles,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", type=int, default=6)
    parser.add_argument("--columns", type=int, nargs="+", default=[4, 5, 6])
    # The normalizer has a fetched block ready 21 cycles after taking its job.
    parser.add_argument("--prep", type=int, nargs="+", default=[12, 21, 28])
    parser.add_argument("--spare", type=int, help="spare slots instead of the design's count")
    args = parser.parse_args()

    print(f"{'N':>2} {'P':>3} {'start':>5} {'row change':>10} {'group change':>12} "
          f"{'in row':>6} {'stalls/group':>12} {'cycles/group':>12} {'cycles/window':>13}")
    failed = False
    for columns in args.columns:
        for prep in args.prep:
            spare = args.spare if args.spare is not None else spare_slots(columns)
            try:
                result = summarize(columns, prep, args.groups, spare)
            except ScheduleError as error:
                print(f"{columns:2d} {prep:3d} FAIL {error}")
                failed = True
                continue
            steady = result["cycles"][1:]
            cycles = sum(steady) / len(steady)
            row = f"{min(result['row'])}-{max(result['row'])}"
            group = f"{min(result['group'])}-{max(result['group'])}"
            print(f"{columns:2d} {prep:3d} {result['first']:5d} {row:>10} {group:>12} "
                  f"{result['inside'] // args.groups:6d} {cycles - 1760:12.1f} {cycles:12.1f} "
                  f"{cycles / columns:13.1f}")
            if max(steady) > GROUP_CYCLES_MAX:
                print(f"{columns:2d} {prep:3d} FAIL a group takes {max(steady)} cycles, more than {GROUP_CYCLES_MAX}")
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
