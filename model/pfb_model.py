# -----------------------------------------------------------------------------
# pfb_model.py    Bit-exact reference model and schedule checks
# -----------------------------------------------------------------------------

import argparse
import sys
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

BRANCHES = 64
TAPS = 8
DEPTH = 8
GROUP_SIZE = 4
GROUPS = 16
SLOT_CYCLES = 8
SLOT_TIMES = 16
SCRUB_SLOT = 15
LANES = (0, 1, 2, 3)
FIRST_OUTPUT_FRAME = 7
REORDER_BUFFERS = 4

ROUND = 1 << 13
SHIFT = 14
Y_MIN = -32768
Y_MAX = 32767

CRC_POLY = 0x1021
CRC_INIT = 0xFFFF

PRIMARY = 0
DUPLICATE = 1
THIRD = 2


# =============================================================================
# Commutator and addressing
# =============================================================================

def frame_of(n):
    return n // BRANCHES


def branch_of(n):
    return n % BRANCHES


def delay_address(frame, branch):
    return (frame % DEPTH) * BRANCHES + branch


def accept_samples(valid, enable=None):
    """Return (accepted cycles, overrun cycles) of a smp_valid trace."""
    accepted = []
    overruns = []
    previous = False
    for cycle, strobe in enumerate(valid):
        strobe = bool(strobe)
        enabled = True if enable is None else bool(enable[cycle])
        if strobe and enabled:
            if previous:
                overruns.append(cycle)
            else:
                accepted.append(cycle)
        previous = strobe
    return accepted, overruns


# =============================================================================
# Filter arithmetic
# =============================================================================

def round_saturate(acc):
    y = np.clip((np.asarray(acc, dtype=np.int64) + ROUND) >> SHIFT, Y_MIN, Y_MAX)
    return int(y) if y.ndim == 0 else y


def coefficient_matrix(coefficients):
    """Golden store order (address 8b+k) or (64, 8) to a (64, 8) int64 array."""
    c = np.asarray(coefficients, dtype=np.int64).reshape(BRANCHES, TAPS)
    if c.min() < -32768 or c.max() > 32767:
        raise ValueError("coefficient outside 16 bits")
    return c


def sample_matrix(samples):
    """Complex, or (N, 2) integer {I, Q}, to an (N, 2) int64 array."""
    samples = np.asarray(samples)
    if np.iscomplexobj(samples):
        samples = np.stack([samples.real, samples.imag], axis=-1)
    x = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    if x.min() < -2048 or x.max() > 2047:
        raise ValueError("sample outside 12 bits")
    return x


def branch_output(coefficients, history):
    """One branch, one component: taps c(b, 0..7) and x of frames f, f-1, ..."""
    acc = sum(int(c) * int(x) for c, x in zip(coefficients, history))
    return round_saturate(acc)


def filter_frames(coefficients, samples):
    """Output frames 7 onwards of a stream that starts at branch 0 of frame 0.

    Returns an int64 array (frames, 64, 2) holding {yI, yQ}; row 0 is frame 7.
    """
    c = coefficient_matrix(coefficients)
    x = sample_matrix(samples)
    frames = len(x) // BRANCHES
    if frames <= FIRST_OUTPUT_FRAME:
        return np.zeros((0, BRANCHES, 2), dtype=np.int64)
    x = x[:frames * BRANCHES].reshape(frames, BRANCHES, 2)
    count = frames - FIRST_OUTPUT_FRAME
    acc = np.zeros((count, BRANCHES, 2), dtype=np.int64)
    for k in range(TAPS):
        newest = FIRST_OUTPUT_FRAME - k
        acc += c[:, k][None, :, None] * x[newest:newest + count]
    return round_saturate(acc)


def result_word(yi, yq):
    return ((int(yi) & 0xFFFF) << 16) | (int(yq) & 0xFFFF)


def frame_words(outputs):
    """{yI, yQ} words of output frames, as uint32 (frames, 64)."""
    y = np.asarray(outputs, dtype=np.int64) & 0xFFFF
    return ((y[..., 0] << 16) | y[..., 1]).astype(np.uint32)


def result_energy(yi, yq):
    return int(yi) * int(yi) + int(yq) * int(yq)


# =============================================================================
# Memory formats
# =============================================================================

def delay_word(sample_i, sample_q):
    """Data bits 23:0 of a delay-line word; the check bits are left out."""
    return ((int(sample_i) & 0xFFF) << 12) | (int(sample_q) & 0xFFF)


def unpack_delay_word(word):
    sample_i = (word >> 12) & 0xFFF
    sample_q = word & 0xFFF
    return sample_i - ((sample_i >> 11) << 12), sample_q - ((sample_q >> 11) << 12)


def bank_rows(coefficients):
    """Data bits 31:0 of the 256 bank rows; row 4b+j holds taps 2j and 2j+1."""
    c = coefficient_matrix(coefficients) & 0xFFFF
    return [int(c[row // 4, 2 * (row % 4)]) | int(c[row // 4, 2 * (row % 4) + 1]) << 16
            for row in range(BRANCHES * TAPS // 2)]


def row_taps(row_word):
    low = row_word & 0xFFFF
    high = (row_word >> 16) & 0xFFFF
    return low - ((low >> 15) << 16), high - ((high >> 15) << 16)


# =============================================================================
# Checksum
# =============================================================================

def crc16(word):
    crc = CRC_INIT
    for bit in range(31, -1, -1):
        feedback = ((crc >> 15) ^ (word >> bit)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


# =============================================================================
# Votes
# =============================================================================

def mismatch(checksums):
    return len(set(checksums.values())) > 1


def lost_votes(checksums):
    """Lanes that lose a vote, from {lane: checksum} of one branch.

    A pair alone decides nothing. Of three, the odd one loses, and all three
    lose when they all differ.
    """
    if len(checksums) < 3 or not mismatch(checksums):
        return set()
    counts = Counter(checksums.values())
    if len(counts) == 2:
        return {lane for lane, value in checksums.items() if counts[value] == 1}
    return set(checksums)


def path_vote(word, checksum):
    """Lost vote of a primary whose recomputed checksum differs from its own."""
    return crc16(word) != checksum


def arbitration_lane(primary, duplicate, lanes=LANES):
    """Lane that computes the third result of a mismatched branch."""
    if len(lanes) == 3:
        return next(lane for lane in lanes if lane not in (primary, duplicate))
    for step in (1, 2, 3):
        lane = (primary + step) % 4
        if lane != duplicate:
            return lane
    raise ValueError("no third lane")


def frozen_rotation(mismatch_rotation):
    """Rotation used while frozen.

    A pair from the last slots of a sequencer frame is compared after the next
    frame has started with an advanced rotation. Step back to the rotation of
    the frame that ran the pair, so the branch keeps its slot and both lanes.
    """
    return mismatch_rotation


# =============================================================================
# Slot plan
# =============================================================================

@dataclass(frozen=True)
class Rules:
    rotation: tuple = (0,) + tuple(range(2, 15))
    duplicate_offsets: tuple = (1, 2, 3)
    wide_slots: tuple = (2, 7, 12)
    ready_margin: int = 2


RULES = Rules()


@dataclass(frozen=True)
class Task:
    lane: int
    pipe: int
    branch: int
    frame: int
    role: int

    @property
    def phase(self):
        return 2 * self.lane + self.pipe


@dataclass
class Slot:
    frame: int
    time: int
    rotation: int
    lanes: tuple
    kind: str
    groups: tuple
    tasks: list
    start: int = None


@dataclass
class FramePlan:
    slots: list
    unplaced: list = field(default_factory=list)


def double_position(rotation, rules=RULES):
    return rules.rotation[rotation % len(rules.rotation)]


def duplicate_offset(rotation, rules=RULES):
    return rules.duplicate_offsets[rotation % len(rules.duplicate_offsets)]


def wide_position(rotation, rules=RULES):
    return rules.wide_slots[rotation % len(rules.wide_slots)]


def wide_groups(rotation, rules=RULES):
    q = wide_position(rotation, rules)
    return (q - 2, q - 1, q)


def pair_of(group, rotation, rules=RULES):
    """Duplicated pair of a regular three-lane group."""
    for back in (1, 2):
        if group in wide_groups(rotation - back, rules):
            return back - 1
    return rotation % 2


def primary_lane(branch, lanes=LANES):
    active = sorted(lanes)
    return active[branch % len(active)]


def _four_lane_slots(sequencer_frame, rotation, rules):
    position = double_position(rotation, rules)
    offset = duplicate_offset(rotation, rules)
    base_group = GROUPS * sequencer_frame
    slots = []
    for s in range(SLOT_TIMES - 1):
        if s < position:
            groups = (base_group - 2 + s,)
        elif s == position:
            groups = (base_group - 2 + s, base_group - 1 + s)
        else:
            groups = (base_group - 1 + s,)
        tasks = []
        if len(groups) == 2:
            kind = "double"
            for lane in LANES:
                for pipe, group in enumerate(groups):
                    branch = GROUP_SIZE * (group % GROUPS) + lane
                    tasks.append(Task(lane, pipe, branch, group // GROUPS, PRIMARY))
        else:
            kind = "regular"
            group = groups[0]
            first = GROUP_SIZE * (group % GROUPS)
            for lane in LANES:
                tasks.append(Task(lane, 0, first + lane, group // GROUPS, PRIMARY))
                tasks.append(Task(lane, 1, first + (lane - offset) % 4,
                                  group // GROUPS, DUPLICATE))
        slots.append(Slot(sequencer_frame, s, rotation, LANES, kind, groups, tasks))
    return slots


def _three_lane_regular(group, rotation, active, rules):
    m = group % GROUPS
    frame = group // GROUPS
    first = GROUP_SIZE * m
    double = active[m % 3]
    single_a = active[(m + 1) % 3]
    single_b = active[(m + 2) % 3]
    entries = [(double, 0, first, PRIMARY), (double, 1, first + 3, PRIMARY),
               (single_a, 0, first + 1, PRIMARY), (single_b, 0, first + 2, PRIMARY)]
    if pair_of(m, rotation, rules) == 0:
        entries += [(single_a, 1, first, DUPLICATE), (single_b, 1, first + 3, DUPLICATE)]
    else:
        entries += [(single_a, 1, first + 2, DUPLICATE), (single_b, 1, first + 1, DUPLICATE)]
    return [Task(lane, pipe, branch, frame, role) for lane, pipe, branch, role in entries]


def _three_lane_slots(sequencer_frame, rotation, lanes, rules):
    active = tuple(sorted(lanes))
    q = wide_position(rotation, rules)
    base_group = GROUPS * sequencer_frame
    slots = []
    for s in range(SLOT_TIMES - 1):
        if s in (q, q + 1):
            first = GROUP_SIZE * q - 8 + 6 * (s - q)
            branches = range(first, first + 6)
            groups = tuple(sorted({base_group + b // GROUP_SIZE for b in branches}))
            used = {}
            tasks = []
            for branch in branches:
                lane = active[branch % 3]
                pipe = used.get(lane, 0)
                used[lane] = pipe + 1
                tasks.append(Task(lane, pipe, branch, sequencer_frame, PRIMARY))
            kind = "wide"
        else:
            group = base_group - 2 + s if s < q else base_group - 1 + s
            groups = (group,)
            tasks = _three_lane_regular(group, rotation, active, rules)
            kind = "regular"
        slots.append(Slot(sequencer_frame, s, rotation, active, kind, groups, tasks))
    return slots


def _place_thirds(slots, thirds):
    """Put third results in the slots of the arbitrated branches.

    The third lane computes the branch on pipe 1 in place of its duplicate.
    In three lanes the third lane of a pair-1 branch holds two primaries, so
    its second primary moves to pipe 1 of the branch's primary lane, in place
    of the duplicate there. Returns the branches that found no pipe.
    """
    wanted = set(thirds)
    unplaced = []
    for slot in slots:
        if slot.kind != "regular":
            continue
        pipes = {(task.lane, task.pipe): index for index, task in enumerate(slot.tasks)}
        for task in [t for t in slot.tasks if t.role == DUPLICATE and t.branch in wanted]:
            wanted.discard(task.branch)
            primary = next(t.lane for t in slot.tasks
                           if t.branch == task.branch and t.role == PRIMARY)
            lane = arbitration_lane(primary, task.lane, slot.lanes)
            third = slot.tasks[pipes[(lane, 1)]]
            own = slot.tasks[pipes[(primary, 1)]]
            if third.role == PRIMARY and own.role == DUPLICATE and own.branch not in thirds:
                moved = Task(primary, 1, third.branch, third.frame, PRIMARY)
                slot.tasks[pipes[(primary, 1)]] = moved
            elif third.role != DUPLICATE or third.branch in thirds:
                unplaced.append(task.branch)
                continue
            slot.tasks[pipes[(lane, 1)]] = Task(lane, 1, task.branch, task.frame, THIRD)
    return sorted(unplaced + list(wanted))


def plan_frame(sequencer_frame, rotation, lanes=LANES, thirds=(), rules=RULES):
    """Slots 0..15 of one sequencer frame, without timing."""
    lanes = tuple(sorted(lanes))
    if len(lanes) == 4:
        slots = _four_lane_slots(sequencer_frame, rotation, rules)
    elif len(lanes) == 3:
        slots = _three_lane_slots(sequencer_frame, rotation, lanes, rules)
    else:
        raise ValueError("the map holds three or four lanes")
    slots.append(Slot(sequencer_frame, SCRUB_SLOT, rotation, lanes, "free", (), []))
    unplaced = _place_thirds(slots, thirds)
    for slot in slots:
        slot.tasks.sort(key=lambda task: task.phase)
    return FramePlan(slots, unplaced)


# =============================================================================
# Sequencer timing
# =============================================================================

@dataclass
class FrameMap:
    rotation: int
    lanes: tuple = LANES
    thirds: tuple = ()


@dataclass
class Run:
    slots: list
    write_times: np.ndarray
    waiting: tuple = None
    unplaced: dict = field(default_factory=dict)


def full_rate_writes(samples, start=0):
    return start + 2 * np.arange(samples, dtype=np.int64)


def gapped_writes(samples, rng, gap_chance=0.1, longest_gap=40, start=0):
    steps = np.full(samples, 2, dtype=np.int64)
    gaps = rng.random(samples) < gap_chance
    steps[gaps] += rng.integers(1, longest_gap + 1, size=int(gaps.sum()))
    steps[0] = 0
    return start + np.cumsum(steps)


def group_complete(write_times, group):
    last = GROUP_SIZE * group + GROUP_SIZE - 1
    if group < 0 or last >= len(write_times):
        return None
    return int(write_times[last])


def default_map(sequencer_frame):
    return FrameMap(sequencer_frame - FIRST_OUTPUT_FRAME)


def run_sequencer(write_times, frames, maps=default_map, rules=RULES):
    """Time the slots of `frames` sequencer frames from frame 7 on.

    A slot starts 8 cycles after the previous one, or later when a group it
    reads has not been complete for ready_margin cycles. A group that never
    completes leaves the sequencer waiting, and the run ends there. Frame 6
    groups count as complete, because their results are never issued.
    """
    write_times = np.asarray(write_times, dtype=np.int64)
    first_group = GROUPS * FIRST_OUTPUT_FRAME
    ready = group_complete(write_times, first_group)
    if ready is None:
        return Run([], write_times, (FIRST_OUTPUT_FRAME, 0))
    # Slots of output frame 6 wait for nothing and run back to back ahead of
    # the first slot of frame 7, which waits for group 112.
    first_plan = plan_frame(FIRST_OUTPUT_FRAME, maps(FIRST_OUTPUT_FRAME).rotation,
                            maps(FIRST_OUTPUT_FRAME).lanes, rules=rules)
    leading = next(index for index, slot in enumerate(first_plan.slots)
                   if max(slot.groups) >= first_group)
    cycle = ready + rules.ready_margin - SLOT_CYCLES * leading
    slots = []
    unplaced = {}
    for sequencer_frame in range(FIRST_OUTPUT_FRAME, FIRST_OUTPUT_FRAME + frames):
        frame_map = maps(sequencer_frame)
        plan = plan_frame(sequencer_frame, frame_map.rotation, frame_map.lanes,
                          frame_map.thirds, rules)
        if plan.unplaced:
            unplaced[sequencer_frame] = plan.unplaced
        for slot in plan.slots:
            for group in slot.groups:
                if group < first_group:
                    continue
                complete = group_complete(write_times, group)
                if complete is None:
                    return Run(slots, write_times, (sequencer_frame, slot.time), unplaced)
                cycle = max(cycle, complete + rules.ready_margin)
            # output frame 6 keeps its slot times but is not issued
            slot.tasks = [t for t in slot.tasks if t.frame >= FIRST_OUTPUT_FRAME]
            slot.start = cycle
            slots.append(slot)
            cycle += SLOT_CYCLES
    return Run(slots, write_times, None, unplaced)


def issued(slots):
    for slot in slots:
        for task in slot.tasks:
            yield slot, task, slot.start + task.phase


# =============================================================================
# Schedule checks
# =============================================================================

def position_key(slot):
    if len(slot.lanes) == 4:
        return ("four", double_position(slot.rotation))
    return ("three", wide_position(slot.rotation))


def check_read_windows(run, read_latency, write_latency, margin=2):
    """Delay-line reads against the writes of the same and the next sample.

    Tap k of a slot presented at cycle s is read at edge s+R+k. A write
    presented at cycle t is in the SRAM at edge t+W. Returns violations and
    the smallest read-after-write and read-before-overwrite margins, overall
    and per rotation position.
    """
    if write_latency > read_latency:
        raise ValueError("the lane contract needs W <= R")
    times = run.write_times
    violations = []
    smallest = {"raw": None, "war": None}
    by_position = {}
    for slot, task, port_cycle in issued(run.slots):
        key = position_key(slot)
        entry = by_position.setdefault(key, {"raw": None, "war": None})
        for k in range(TAPS):
            sample = BRANCHES * (task.frame - k) + task.branch
            read = port_cycle + read_latency + k
            written = int(times[sample]) + write_latency
            raw = read - written
            if raw < margin:
                violations.append(("raw", slot.frame, slot.time, task, k, raw))
            _keep_min(smallest, entry, "raw", raw)
            later = sample + DEPTH * BRANCHES
            if later < len(times):
                war = int(times[later]) + write_latency - read
                if war < 1:
                    violations.append(("war", slot.frame, slot.time, task, k, war))
                _keep_min(smallest, entry, "war", war)
    return violations, smallest, by_position


def _keep_min(total, entry, name, value):
    for table in (total, entry):
        if table[name] is None or value < table[name]:
            table[name] = value


def check_pipes(run):
    """Phases, one slot a pipe every 8 cycles, one delay-line read a cycle."""
    violations = []
    last_start = {}
    for slot, task, port_cycle in issued(run.slots):
        if not 0 <= task.phase < SLOT_CYCLES:
            violations.append(("phase", slot.frame, slot.time, task))
        key = (task.lane, task.pipe)
        if key in last_start and port_cycle - last_start[key] < SLOT_CYCLES:
            violations.append(("busy", slot.frame, slot.time, task))
        last_start[key] = port_cycle
    for slot in run.slots:
        seen = set()
        for task in slot.tasks:
            if (task.lane, task.pipe) in seen:
                violations.append(("twice", slot.frame, slot.time, task))
            seen.add((task.lane, task.pipe))
    return violations


def bank_reads(run, bank_latency):
    reads = {}
    for slot, task, port_cycle in issued(run.slots):
        for j in range(TAPS // 2):
            reads.setdefault(task.lane, []).append(port_cycle + bank_latency + 2 * j)
    return reads


def scrub_windows(run):
    """Port cycles of each lane's scrub window, per sequencer frame."""
    windows = {}
    for slot in run.slots:
        if slot.time == SCRUB_SLOT:
            for lane in LANES:
                windows[(slot.frame, lane)] = [slot.start + 2 * lane + j
                                               for j in range(SLOT_CYCLES)]
    return windows


def check_bank(run, bank_latency):
    """Bank reads of a lane never meet, and the scrub window stays free."""
    violations = []
    reads = bank_reads(run, bank_latency)
    busy = {}
    for lane, edges in reads.items():
        busy[lane] = set(edges)
        if len(busy[lane]) != len(edges):
            violations.append(("bank", lane, len(edges) - len(busy[lane])))
    for (frame, lane), cycles in scrub_windows(run).items():
        for j, cycle in enumerate(cycles):
            if cycle + bank_latency in busy.get(lane, ()):
                violations.append(("scrub", frame, lane, j))
    return violations


def free_bank_cycles(run, bank_latency):
    """Free bank edges of each lane between consecutive slot-0 starts."""
    reads = bank_reads(run, bank_latency)
    starts = [slot.start for slot in run.slots if slot.time == 0]
    free = {}
    for lane in LANES:
        busy = set(reads.get(lane, ()))
        for begin, end in zip(starts, starts[1:]):
            edges = range(begin + 2 * lane + bank_latency, end + 2 * lane + bank_latency)
            free.setdefault(lane, []).append(sum(edge not in busy for edge in edges))
    return free


def check_result_port(run, latency):
    """At most one primary result a cycle at the reorder buffer write port."""
    seen = {}
    violations = []
    for slot, task, port_cycle in issued(run.slots):
        if task.role == PRIMARY:
            cycle = port_cycle + latency
            if cycle in seen:
                violations.append(("port", cycle, seen[cycle], task))
            seen[cycle] = task
    return violations


def check_frames_unmixed(run):
    return [("mixed", slot.frame, slot.time) for slot in run.slots
            if len({group // GROUPS for group in slot.groups}) > 1]


def check_lanes(run):
    """Primary on the mapped lane, duplicate and third on other lanes."""
    violations = []
    for slot in run.slots:
        owners = {t.branch: t.lane for t in slot.tasks if t.role == PRIMARY}
        thirds = {t.lane for t in slot.tasks if t.role == THIRD}
        for task in slot.tasks:
            mapped = primary_lane(task.branch, slot.lanes)
            moved = len(slot.lanes) == 3 and task.pipe == 1 and mapped in thirds
            if task.role == PRIMARY and task.lane != mapped and not moved:
                violations.append(("primary", slot.frame, slot.time, task))
            if task.lane not in slot.lanes:
                violations.append(("unmapped", slot.frame, slot.time, task))
            if task.role != PRIMARY and owners.get(task.branch) == task.lane:
                violations.append(("same lane", slot.frame, slot.time, task))
    return violations


def role_counts(run):
    """Primaries and duplicates per sequencer frame."""
    counts = {}
    for slot, task, _ in issued(run.slots):
        entry = counts.setdefault(slot.frame, [0, 0, 0])
        entry[task.role] += 1
    return counts


def computed(run):
    """{data frame: {role: [branches]}} of the issued tasks."""
    result = {}
    for _, task, _ in issued(run.slots):
        result.setdefault(task.frame, {}).setdefault(task.role, []).append(task.branch)
    return result


def complete_frames(write_times):
    return len(write_times) // BRANCHES


def check_completion(run):
    """Every complete input frame from 7 on has its 64 primaries exactly once.

    A run that ends by running out of sequencer frames is checked up to the
    frame whose last groups its final sequencer frame computed.
    """
    violations = []
    done = computed(run)
    last = complete_frames(run.write_times)
    if run.waiting is None and run.slots:
        last = min(last, run.slots[-1].frame)
    for frame in range(FIRST_OUTPUT_FRAME, last):
        branches = sorted(done.get(frame, {}).get(PRIMARY, []))
        if branches != list(range(BRANCHES)):
            violations.append(("frame", frame, len(branches)))
    return violations


def duplicated_sets(run, by="data"):
    """Branches with a duplicate, per data frame or per sequencer frame."""
    sets = {}
    for slot, task, _ in issued(run.slots):
        if task.role == DUPLICATE:
            key = task.frame if by == "data" else slot.frame
            sets.setdefault(key, set()).add(task.branch)
    return sets


def longest_gap(sets, frames):
    """Longest run of consecutive frames without a duplicate, over branches."""
    longest = 0
    for branch in range(BRANCHES):
        run_length = 0
        for frame in frames:
            run_length = 0 if branch in sets.get(frame, ()) else run_length + 1
            longest = max(longest, run_length)
    return longest


def check_sequencer_waits(run, margin=RULES.ready_margin):
    """A slot starts 8 cycles after the previous one unless it must wait."""
    violations = []
    for previous, slot in zip(run.slots, run.slots[1:]):
        needed = [group_complete(run.write_times, g) + margin for g in slot.groups]
        expected = max([previous.start + SLOT_CYCLES] + needed)
        if slot.start != expected:
            violations.append(("wait", slot.frame, slot.time, slot.start, expected))
    return violations


def execute(run, coefficients, samples, read_latency, write_latency):
    """Compute every issued task from delay-line and bank reads.

    Writes land at edge t+W at delay_address, reads of tap k at edge s+R+k.
    A read in the edge of a write to the same address counts as a collision
    and gives no result. Returns {(frame, branch, lane, role): (yI, yQ)}.
    """
    x = sample_matrix(samples)
    rows = bank_rows(coefficients)
    history = {}
    for n, cycle in enumerate(run.write_times[:len(x)]):
        address = delay_address(frame_of(n), branch_of(n))
        history.setdefault(address, []).append((int(cycle) + write_latency,
                                                delay_word(*x[n])))
    results = {}
    for _, task, port_cycle in issued(run.slots):
        acc = [0, 0]
        for k in range(TAPS):
            edge = port_cycle + read_latency + k
            address = delay_address(task.frame - k, task.branch)
            written = [(when, word) for when, word in history.get(address, ()) if when <= edge]
            if not written or written[-1][0] == edge:
                acc = None
                break
            sample = unpack_delay_word(written[-1][1])
            coefficient = row_taps(rows[4 * task.branch + k // 2])[k % 2]
            acc = [acc[0] + coefficient * sample[0], acc[1] + coefficient * sample[1]]
        key = (task.frame, task.branch, task.lane, task.role)
        results[key] = None if acc is None else (round_saturate(acc[0]), round_saturate(acc[1]))
    return results


def all_schedule_checks(run, read_latency, write_latency, bank_latency, result_latency):
    violations, smallest, _ = check_read_windows(run, read_latency, write_latency)
    violations += check_pipes(run)
    violations += check_bank(run, bank_latency)
    violations += check_result_port(run, result_latency)
    violations += check_frames_unmixed(run)
    violations += check_lanes(run)
    violations += check_completion(run)
    return violations, smallest


def freeze_frame(slot, phase, lane_latency, lead=1):
    """Sequencer frames after the slot's own whose plan can still see the freeze.

    The later checksum leaves 1 cycle after its result, and the freeze
    register is set 4 edges later. The next plan is fixed `lead` cycles
    before slot 0 of the next frame.
    """
    freeze = slot * SLOT_CYCLES + phase + lane_latency + 1 + 4
    boundary = SLOT_TIMES * SLOT_CYCLES - lead
    return 1 if freeze <= boundary else 2


# =============================================================================
# Output reorder buffer
# =============================================================================

def primary_write_times(run, latency):
    """{data frame: 64 cycles at which its primaries reach the buffer}."""
    times = {}
    for _, task, port_cycle in issued(run.slots):
        if task.role == PRIMARY:
            times.setdefault(task.frame, [None] * BRANCHES)[task.branch] = port_cycle + latency
    return {frame: cycles for frame, cycles in times.items() if None not in cycles}


def reorder_output(write_times, ready, buffers=REORDER_BUFFERS):
    """Transfers and dropped frames at the FFT link.

    A frame takes a buffer at its first write or is dropped whole when all
    are taken. Words leave in branch order once written, and word 63 frees
    the buffer for the next cycle. `ready` is fft_ready per cycle.
    """
    frames = sorted(write_times)
    need = {frame: min(write_times[frame]) for frame in frames}
    held = []
    dropped = []
    transfers = []
    pending = list(frames)
    word = 0
    for cycle in range(len(ready)):
        while pending and need[pending[0]] <= cycle:
            frame = pending.pop(0)
            if len(held) < buffers:
                held.append(frame)
            else:
                dropped.append(frame)
        if not held:
            continue
        frame = held[0]
        if ready[cycle] and write_times[frame][word] < cycle:
            transfers.append((cycle, frame, word))
            word += 1
            if word == BRANCHES:
                held.pop(0)
                word = 0
    return transfers, dropped


def check_fft_stream(transfers, expected_words, first_frame=FIRST_OUTPUT_FRAME):
    """Check (cycle, frame, branch, word, first) transfers against the frames.

    Frames must leave whole, in branch order and in rising order, with the
    expected data and fft_first on word 0. Returns the frames sent and the
    frames skipped, which count as dropped.
    """
    expected_words = np.asarray(expected_words)
    sent = []
    for start in range(0, len(transfers), BRANCHES):
        block = transfers[start:start + BRANCHES]
        if len(block) < BRANCHES:
            raise AssertionError("incomplete frame at the end of the stream")
        frame = block[0][1]
        if sent and frame <= sent[-1]:
            raise AssertionError(f"frame {frame} out of order")
        for branch, (_, word_frame, word_branch, word, first) in enumerate(block):
            if word_frame != frame or word_branch != branch:
                raise AssertionError(f"frame {frame} mixed or out of branch order")
            if bool(first) != (branch == 0):
                raise AssertionError(f"fft_first wrong on frame {frame} word {branch}")
            if int(word) != int(expected_words[frame - first_frame, branch]):
                raise AssertionError(f"frame {frame} word {branch} differs")
        sent.append(frame)
    skipped = [f for f in range(sent[0], sent[-1]) if f not in sent] if sent else []
    return sent, skipped


# =============================================================================
# Energy check
# =============================================================================

@dataclass
class Window:
    output_frames: range
    output: list
    expected: list
    lanes_out: set
    vote: int = None
    alarm: bool = False


def branch_energy(samples):
    """Per input frame and branch, sum of I^2+Q^2: int64 (frames, 64)."""
    x = sample_matrix(samples)
    frames = len(x) // BRANCHES
    x = x[:frames * BRANCHES].reshape(frames, BRANCHES, 2)
    return (x * x).sum(axis=2)


def output_energy(outputs):
    y = np.asarray(outputs, dtype=np.int64)
    return (y * y).sum(axis=2)


def lane_sums(per_branch, lanes=LANES):
    """(frames, 64) to (frames, 4) by the primary lane of each branch."""
    per_branch = np.asarray(per_branch, dtype=np.int64)
    sums = np.zeros((per_branch.shape[0], 4), dtype=np.int64)
    for branch in range(BRANCHES):
        sums[:, primary_lane(branch, lanes)] += per_branch[:, branch]
    return sums


def out_of_tolerance(measured, expected, tolerance):
    return abs(measured - expected) > (expected * tolerance) >> 6


def judge(lanes_out, lanes):
    """(vote, alarm) of one window."""
    if lanes_out and len(lanes_out) == len(lanes):
        return None, True
    if len(lanes_out) == 1:
        return next(iter(lanes_out)), False
    return None, False


def energy_windows(outputs, samples, lanes=LANES, group_delay=4, window=64,
                   gain=1 << 16, tolerance=16):
    """Judge each whole window of output frames 7 onwards.

    `outputs` are the rows of filter_frames (row 0 is frame 7); lane output
    energy sums the primaries of each lane. Input energy of lane L sums the
    samples of L's branches over the window `group_delay` frames earlier.
    """
    out_lanes = lane_sums(output_energy(outputs), lanes)
    in_lanes = lane_sums(branch_energy(samples), lanes)
    results = []
    first = FIRST_OUTPUT_FRAME
    while first - FIRST_OUTPUT_FRAME + window <= len(out_lanes):
        frames = range(first, first + window)
        out_rows = out_lanes[first - FIRST_OUTPUT_FRAME:first - FIRST_OUTPUT_FRAME + window]
        in_rows = in_lanes[first - group_delay:first - group_delay + window]
        output = [int(v) for v in out_rows.sum(axis=0)]
        expected = [(int(v) * gain) >> 16 for v in in_rows.sum(axis=0)]
        lanes_out = {lane for lane in lanes
                     if out_of_tolerance(output[lane], expected[lane], tolerance)}
        vote, alarm = judge(lanes_out, lanes)
        results.append(Window(frames, output, expected, lanes_out, vote, alarm))
        first += window
    return results


# =============================================================================
# Scrub passes
# =============================================================================

BANK_ROWS = 256
WINDOW_ROWS = 4
ROW_CYCLES = 2
IDLE_FIRST_ROW = 12
IDLE_COUNT_LEAD = 1
RING_REQUEST_EDGES = 2
CORE_ACCESS_EDGES = 3


def window_rows(run, lane):
    """Port cycles of the scrub writes to `lane`, at j = 0, 2, 4 and 6 of each window."""
    cycles = []
    for (_, window_lane), window in sorted(scrub_windows(run).items()):
        if window_lane == lane:
            cycles += window[0::ROW_CYCLES]
    return cycles


def window_pass_ends(run, rows_done=0):
    """Edges at which SCRUB_COUNT steps while the sequencer runs.

    Every scrub window writes four rows to each lane, and a pass is counted at
    the end of the window that writes its last row, where lane 3 takes the
    window's fourth row (S15 + 12). `rows_done` rows of the pass in progress
    were written before the first window.
    """
    last_lane = max(LANES)
    ends = []
    rows = rows_done
    for slot in run.slots:
        if slot.time != SCRUB_SLOT:
            continue
        rows += WINDOW_ROWS
        if rows >= BANK_ROWS:
            rows -= BANK_ROWS
            ends.append(slot.start + 2 * last_lane + ROW_CYCLES * (WINDOW_ROWS - 1))
    return ends


def window_pass_frames():
    """Sequencer frames a pass takes while the sequencer runs."""
    return BANK_ROWS // WINDOW_ROWS


def idle_pass_ends(passes, reset_end=0):
    """Edges at which SCRUB_COUNT steps while the filter is disabled.

    Row 0 reaches the lanes IDLE_FIRST_ROW cycles after the core reset ends,
    a row follows every 2 cycles, and a pass is counted as its last row
    leaves the spine, one cycle before it reaches the lanes.
    """
    last_row = IDLE_FIRST_ROW + ROW_CYCLES * (BANK_ROWS - 1)
    pass_cycles = ROW_CYCLES * BANK_ROWS
    return [reset_end + last_row - IDLE_COUNT_LEAD + pass_cycles * n for n in range(passes)]


def scrub_count(edge, ends):
    """SCRUB_COUNT as it stands after `edge`."""
    return sum(end <= edge for end in ends) & 0xFFFF


def access_edge(last_byte_ns, ring_period_ns, clk_first_ns, clk_period_ns):
    """Index of the clk edge at which the core does a register access.

    The request rises two ring_clk edges after the edge that samples its last
    byte, and the access is done at the third clk edge after that. Clk edge k
    lies at clk_first_ns + k * clk_period_ns, and no clk edge may coincide with
    the request's edge.
    """
    request = last_byte_ns + RING_REQUEST_EDGES * ring_period_ns
    position = (request - clk_first_ns) / clk_period_ns
    if abs(position - round(position)) < 1e-6:
        raise ValueError("request edge meets a clk edge")
    return int(np.floor(position)) + CORE_ACCESS_EDGES


# =============================================================================
# Hex files
# =============================================================================

def read_hex(path):
    """One hex value a line; // and # lines are comments."""
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith(("//", "#")):
            values.append(int(line.split()[0], 16))
    return np.array(values, dtype=np.int64)


def signed(values, bits):
    values = np.asarray(values, dtype=np.int64) & ((1 << bits) - 1)
    return values - ((values >> (bits - 1)) << bits)


def read_coefficients(path):
    return signed(read_hex(path), 16)


def read_samples(path):
    """{I[11:0], Q[11:0]} words to an (N, 2) array."""
    packed = read_hex(path)
    return np.stack([signed(packed >> 12, 12), signed(packed, 12)], axis=1)


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Write the expected {yI, yQ} words of output frames 7 onwards.")
    parser.add_argument("coefficients", help="golden store order, 16-bit hex a line")
    parser.add_argument("samples", help="{I[11:0], Q[11:0]} hex a line")
    parser.add_argument("output", nargs="?", help="file to write, else standard output")
    args = parser.parse_args(argv)
    outputs = filter_frames(read_coefficients(args.coefficients), read_samples(args.samples))
    text = "".join(f"{int(word):08x}\n" for word in frame_words(outputs).reshape(-1))
    if args.output:
        Path(args.output).write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
