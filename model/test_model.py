# -----------------------------------------------------------------------------
# test_model.py    Known answers and schedule invariants of the model
# -----------------------------------------------------------------------------

from collections import Counter
from pathlib import Path

import numpy as np
import pytest

import pfb_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

READ_WRITE_LATENCIES = [(1, 1), (4, 4), (4, 1), (7, 2)]
BANK_LATENCY = 3
RESULT_LATENCY = 17


# =============================================================================
# Helpers
# =============================================================================

def prototype_coefficients():
    """Windowed-sinc prototype, cutoff half a channel, unity branch gain."""
    n = np.arange(model.BRANCHES * model.TAPS) - 255.5
    h = np.sinc(n / model.BRANCHES) * np.blackman(len(n))
    h *= model.BRANCHES * 16384 / h.sum()
    h = np.round(h).astype(np.int64)
    return h.reshape(model.TAPS, model.BRANCHES).T.reshape(-1)


def grid_carriers(lane_amplitudes, bin_index, samples):
    """Four carriers on the channel grid whose envelope repeats every 4 samples."""
    weights = np.fft.fft(np.asarray(lane_amplitudes, dtype=float)) / 4
    n = np.arange(samples)
    x = sum(weights[m] * np.exp(2j * np.pi * (bin_index + 16 * m) * n / model.BRANCHES)
            for m in range(4))
    return np.round(x.real) + 1j * np.round(x.imag)


def four_then_three(rollover, failed):
    lanes = tuple(lane for lane in model.LANES if lane != failed)

    def maps(frame):
        rotation = frame - model.FIRST_OUTPUT_FRAME
        return model.FrameMap(rotation, model.LANES if frame < rollover else lanes)
    return maps


def crc_table():
    table = []
    for byte in range(256):
        value = byte << 8
        for _ in range(8):
            value = ((value << 1) ^ 0x1021) if value & 0x8000 else value << 1
        table.append(value & 0xFFFF)
    return table


TABLE = crc_table()


def crc_by_table(data):
    crc = 0xFFFF
    for byte in data:
        crc = ((crc << 8) & 0xFFFF) ^ TABLE[((crc >> 8) ^ byte) & 0xFF]
    return crc


def crc_by_bits(word):
    crc = 0xFFFF
    for bit in range(31, -1, -1):
        crc ^= ((word >> bit) & 1) << 15
        crc = ((crc << 1) ^ 0x1021) & 0xFFFF if crc & 0x8000 else (crc << 1) & 0xFFFF
    return crc


def faulty_checksums(tasks, faulty_lane, faulty_pipes=(0, 1)):
    table = {}
    for task in tasks:
        bad = task.lane == faulty_lane and task.pipe in faulty_pipes
        table.setdefault((task.frame, task.branch), {})[task.lane] = int(bad)
    return table


def plan_tasks(plans):
    return [task for plan in plans for slot in plan.slots for task in slot.tasks]


# =============================================================================
# Runs shared by the schedule tests
# =============================================================================

@pytest.fixture(scope="module")
def runs():
    rng = np.random.default_rng(7)
    samples = model.BRANCHES * 64
    full = model.full_rate_writes(samples, start=5)
    gapped = model.gapped_writes(samples, rng, start=3)
    rollover = four_then_three(30, 2)
    return {
        "four full rate": model.run_sequencer(full, 56),
        "four gapped": model.run_sequencer(gapped, 56),
        "three full rate": model.run_sequencer(full, 56, four_then_three(9, 1)),
        "three gapped": model.run_sequencer(gapped, 56, rollover),
    }


RUN_NAMES = ["four full rate", "four gapped", "three full rate", "three gapped"]


# =============================================================================
# Commutator and arithmetic
# =============================================================================

def test_commutator_and_addresses():
    assert [model.frame_of(n) for n in (0, 63, 64, 511, 512)] == [0, 0, 1, 7, 8]
    assert [model.branch_of(n) for n in (0, 63, 64, 130)] == [0, 63, 0, 2]
    assert model.delay_address(0, 0) == 0
    assert model.delay_address(7, 63) == 511
    assert model.delay_address(9, 5) == 69

    valid = [1, 0, 1, 1, 0, 1, 1, 1, 0, 1]
    enable = [1, 1, 1, 1, 1, 1, 1, 1, 0, 1]
    accepted, overruns = model.accept_samples(valid, enable)
    assert accepted == [0, 2, 5, 9]
    assert overruns == [3, 6, 7]


ROUNDING = [
    (0, 0), (8191, 0), (8192, 1), (-8192, 0), (-8193, -1),
    (24575, 1), (24576, 2), (-24576, -1), (-24577, -2),
    (32767 * 16384 + 8191, 32767), (32767 * 16384 + 8192, 32767),
    (536870912, 32767), (-32768 * 16384 - 8192, -32768),
    (-32768 * 16384 - 8193, -32768), (-(1 << 29), -32768),
]


@pytest.mark.parametrize("acc, expected", ROUNDING)
def test_round_saturate_corners(acc, expected):
    assert model.round_saturate(acc) == expected


def test_saturation_corner_of_real_taps():
    taps = [-32768] * 8
    assert model.branch_output(taps, [-2048] * 8) == 32767
    assert model.branch_output(taps, [2047] * 8) == -32752
    assert model.branch_output([32767] * 8, [2047] * 8) == 32751
    assert model.branch_output([-32768] * 7 + [0], [-2048] * 8) == 28672


def test_filter_frames_against_definition():
    rng = np.random.default_rng(3)
    coefficients = rng.integers(-32768, 32768, size=512)
    samples = rng.integers(-2048, 2048, size=(64 * 11, 2))
    outputs = model.filter_frames(coefficients, samples)
    assert outputs.shape == (4, 64, 2)
    for frame in (7, 10):
        for branch in (0, 17, 63):
            taps = coefficients[8 * branch:8 * branch + 8]
            for part in (0, 1):
                history = [samples[64 * (frame - k) + branch, part] for k in range(8)]
                assert outputs[frame - 7, branch, part] == model.branch_output(taps, history)


def test_result_word_and_energy():
    assert model.result_word(-1, 1) == 0xFFFF0001
    assert model.result_word(0x1234, -32768) == 0x12348000
    words = model.frame_words(np.array([[[-1, 1], [0x1234, -32768]]]))
    assert list(words[0]) == [0xFFFF0001, 0x12348000]
    assert model.result_energy(32767, 32767) == 2147352578
    assert model.result_energy(32767, 32767) < 1 << 31
    assert model.result_energy(-3, 4) == 25


# =============================================================================
# Checksum
# =============================================================================

CRC_ANSWERS = [(0x00000000, 0x84C0), (0xFFFFFFFF, 0x1D0F), (0x12345678, 0x30EC)]


def test_crc_methods_agree_with_catalogue():
    assert crc_by_table(b"123456789") == 0x29B1


@pytest.mark.parametrize("word, expected", CRC_ANSWERS)
def test_crc_known_answers(word, expected):
    assert crc_by_bits(word) == expected
    assert crc_by_table(word.to_bytes(4, "big")) == expected
    assert model.crc16(word) == expected


def test_crc_random_words():
    rng = np.random.default_rng(11)
    for word in rng.integers(0, 1 << 32, size=300, dtype=np.int64):
        word = int(word)
        assert model.crc16(word) == crc_by_table(word.to_bytes(4, "big"))


# =============================================================================
# Schedule invariants
# =============================================================================

@pytest.mark.parametrize("name", RUN_NAMES)
@pytest.mark.parametrize("read_latency, write_latency", READ_WRITE_LATENCIES)
def test_read_windows(runs, name, read_latency, write_latency):
    violations, smallest, by_position = model.check_read_windows(
        runs[name], read_latency, write_latency)
    assert violations == []
    assert smallest["war"] >= 1
    tightest = 3 + read_latency - write_latency
    if "gapped" in name:
        assert smallest["raw"] == tightest
    else:
        assert smallest["raw"] >= tightest
    positions = {key[1] for key in by_position if key[0] == name.split()[0]}
    expected = model.RULES.rotation if name.startswith("four") else model.RULES.wide_slots
    assert positions == set(expected)


@pytest.mark.parametrize("name", ["four gapped", "three gapped"])
@pytest.mark.parametrize("read_latency, write_latency", [(1, 1), (7, 2)])
def test_execution_matches_filter(runs, name, read_latency, write_latency):
    rng = np.random.default_rng(13)
    coefficients = rng.integers(-32768, 32768, size=512)
    samples = rng.integers(-2048, 2048, size=(64 * 64, 2))
    reference = model.filter_frames(coefficients, samples)
    results = model.execute(runs[name], coefficients, samples, read_latency, write_latency)
    assert len(results) > 5000
    for (frame, branch, _, _), value in results.items():
        assert value == tuple(reference[frame - 7, branch])


def test_memory_formats():
    assert model.delay_word(-1, 5) == 0xFFF005
    assert model.unpack_delay_word(0x8007FF) == (-2048, 2047)
    coefficients = np.arange(512) - 256
    rows = model.bank_rows(coefficients)
    assert len(rows) == 256
    assert model.row_taps(rows[4 * 3 + 2]) == (8 * 3 + 4 - 256, 8 * 3 + 5 - 256)
    assert rows[0] == ((-255 & 0xFFFF) << 16) | (-256 & 0xFFFF)


def test_read_margin_is_tight_when_the_input_leads(runs):
    _, smallest, _ = model.check_read_windows(runs["four gapped"], 4, 4)
    assert smallest["raw"] == 3


@pytest.mark.parametrize("name", RUN_NAMES)
def test_sequencer_only_waits(runs, name):
    run = runs[name]
    assert run.waiting is None
    assert model.check_sequencer_waits(run) == []
    for slot in run.slots:
        for group in slot.groups:
            assert slot.start >= model.group_complete(run.write_times, group) + 2


@pytest.mark.parametrize("name", RUN_NAMES)
def test_pipes_bank_and_scrub(runs, name):
    run = runs[name]
    assert model.check_pipes(run) == []
    assert model.check_bank(run, BANK_LATENCY) == []
    free = model.free_bank_cycles(run, BANK_LATENCY)
    for lane in model.LANES:
        assert min(free[lane]) >= 8
    windows = model.scrub_windows(run)
    assert len(windows) == 4 * 56


def test_bank_is_full_between_scrub_windows(runs):
    free = model.free_bank_cycles(runs["four full rate"], BANK_LATENCY)
    assert all(count == 8 for lane in model.LANES for count in free[lane][1:])


@pytest.mark.parametrize("name", RUN_NAMES)
def test_one_primary_a_cycle(runs, name):
    assert model.check_result_port(runs[name], RESULT_LATENCY) == []


@pytest.mark.parametrize("name", RUN_NAMES)
def test_slot_contents(runs, name):
    run = runs[name]
    assert model.check_frames_unmixed(run) == []
    assert model.check_lanes(run) == []
    assert model.check_completion(run) == []


def test_four_lane_counts(runs):
    counts = model.role_counts(runs["four full rate"])
    frames = sorted(counts)[1:]
    assert {tuple(counts[f]) for f in frames} == {(64, 56, 0)}
    per_data = model.duplicated_sets(runs["four full rate"])
    rotation = range(8, 8 + 14)
    assert sum(len(per_data[f]) for f in rotation) == 56 * 14
    assert sorted({len(per_data[f]) for f in rotation}) == [48, 56, 64]


def test_three_lane_counts(runs):
    run = runs["three full rate"]
    counts = model.role_counts(run)
    assert {tuple(counts[f]) for f in counts if f >= 9} == {(64, 26, 0)}
    per_data = model.duplicated_sets(run)
    assert {len(per_data[f]) for f in range(9, 60)} == {26}


def test_four_lane_duplicate_gap(runs):
    for by in ("data", "sequencer"):
        sets = model.duplicated_sets(runs["four full rate"], by)
        assert model.longest_gap(sets, range(8, 60)) == 2


def test_three_lane_coverage(runs):
    for name, first in (("three full rate", 10), ("three gapped", 31)):
        for by in ("data", "sequencer"):
            sets = model.duplicated_sets(runs[name], by)
            assert model.longest_gap(sets, range(first, 60)) <= 2


def test_duplicate_lanes_rotate(runs):
    pairs = Counter()
    for _, task, _ in model.issued(runs["four full rate"].slots):
        if task.role == model.DUPLICATE:
            pairs[(task.branch % 4, task.lane)] += 1
    assert len(pairs) == 12


# =============================================================================
# Input stop after a complete frame
# =============================================================================

@pytest.mark.parametrize("mode", ["four", "three"])
def test_stop_after_frame_at_every_rotation(mode):
    positions = set()
    for frames in range(8, 8 + 42):
        maps = model.default_map if mode == "four" else four_then_three(8, 3)
        run = model.run_sequencer(model.full_rate_writes(64 * frames), frames + 4, maps)
        assert run.waiting is not None and run.waiting[0] == frames
        assert model.check_completion(run) == []
        done = model.computed(run)[frames - 1]
        assert sorted(done[model.PRIMARY]) == list(range(64))
        assert frames not in model.computed(run)
        rotation = maps(frames).rotation
        if mode == "four":
            positions.add((model.double_position(rotation), model.duplicate_offset(rotation)))
        else:
            positions.add((model.wide_position(rotation), rotation % 2))
    assert len(positions) == (42 if mode == "four" else 6)


def test_rotation_may_jump():
    rng = np.random.default_rng(5)
    rotations = rng.integers(0, 42, size=80)
    lanes = [model.LANES if rng.random() < 0.5 else (0, 1, 3) for _ in range(80)]

    def maps(frame):
        index = frame - model.FIRST_OUTPUT_FRAME
        return model.FrameMap(int(rotations[index]), lanes[index])

    run = model.run_sequencer(model.full_rate_writes(64 * 50), 42, maps)
    violations, _ = model.all_schedule_checks(run, 4, 2, BANK_LATENCY, RESULT_LATENCY)
    assert violations == []
    assert model.check_frames_unmixed(run) == []


# =============================================================================
# Votes and arbitration
# =============================================================================

def test_vote_rule():
    assert model.lost_votes({0: 5, 1: 5}) == set()
    assert model.lost_votes({0: 5, 1: 6}) == set()
    assert model.mismatch({0: 5, 1: 6})
    assert model.lost_votes({0: 5, 1: 6, 2: 5}) == {1}
    assert model.lost_votes({0: 6, 1: 5, 3: 5}) == {0}
    assert model.lost_votes({0: 4, 1: 5, 2: 6}) == {0, 1, 2}
    assert model.lost_votes({0: 4, 1: 4, 2: 4}) == set()
    word = model.result_word(100, -7)
    assert not model.path_vote(word, model.crc16(word))
    assert model.path_vote(word ^ 1, model.crc16(word))


def test_arbitration_lane():
    for primary in model.LANES:
        for offset in (1, 2, 3):
            duplicate = (primary + offset) % 4
            lane = model.arbitration_lane(primary, duplicate)
            assert lane not in (primary, duplicate)
    assert model.arbitration_lane(0, 2, (0, 2, 3)) == 3


MAPS = [(model.LANES, range(42)), ((0, 1, 2), range(6)), ((0, 1, 3), range(6)),
        ((0, 2, 3), range(6)), ((1, 2, 3), range(6))]


def duplicated(plan):
    for slot in plan.slots:
        for task in slot.tasks:
            if task.role == model.DUPLICATE:
                primary = next(t.lane for t in slot.tasks
                               if t.branch == task.branch and t.role == model.PRIMARY)
                yield task, primary


@pytest.mark.parametrize("lanes, rotations", MAPS)
def test_arbitration_of_one_branch(lanes, rotations):
    for rotation in rotations:
        for task, primary in duplicated(model.plan_frame(20, rotation, lanes)):
            frozen = model.plan_frame(21, model.frozen_rotation(rotation), lanes,
                                      thirds=(task.branch,))
            assert frozen.unplaced == []
            tasks = plan_tasks([frozen])
            same = [t for t in tasks if t.branch == task.branch and t.frame == task.frame + 1]
            third = model.arbitration_lane(primary, task.lane, lanes)
            assert sorted((t.lane, t.role) for t in same) == sorted(
                [(primary, model.PRIMARY), (task.lane, model.DUPLICATE), (third, model.THIRD)])
            primaries = Counter((t.frame, t.branch) for t in tasks if t.role == model.PRIMARY)
            assert set(primaries.values()) == {1}
            for faulty in (primary, task.lane, third):
                sums = {t.lane: int(t.lane == faulty) for t in same}
                assert model.lost_votes(sums) == {faulty}


@pytest.mark.parametrize("faulty_pipes", [(0,), (1,), (0, 1)])
@pytest.mark.parametrize("lanes, rotations", MAPS)
def test_lane_faults_vote_the_lane(lanes, rotations, faulty_pipes):
    for rotation in rotations:
        for faulty in lanes:
            base = model.plan_frame(20, rotation, lanes)
            table = faulty_checksums(plan_tasks([base]), faulty, faulty_pipes)
            order = [t.branch for slot in base.slots for t in slot.tasks]
            latest = [b for b in order if model.mismatch(table[(slot_frame(base, b), b)])]
            assert latest
            frozen = model.plan_frame(21, model.frozen_rotation(rotation), lanes,
                                      thirds=(latest[-1],))
            results = faulty_checksums(plan_tasks([frozen]), faulty, faulty_pipes)
            sums = results[(slot_frame(frozen, latest[-1]), latest[-1])]
            assert len(sums) == 3
            assert model.lost_votes(sums) == {faulty}


def slot_frame(plan, branch):
    return next(t.frame for slot in plan.slots for t in slot.tasks if t.branch == branch)


def test_thirds_keep_the_read_windows():
    for lanes in (model.LANES, (0, 1, 2), (1, 2, 3)):
        candidates = sorted(t.branch for t, _ in duplicated(model.plan_frame(20, 5, lanes)))
        for branch in candidates[::7] + candidates[-1:]:
            def maps(frame):
                if frame < 12:
                    return model.FrameMap(frame - 7, lanes)
                return model.FrameMap(5, lanes, (branch,))

            run = model.run_sequencer(model.full_rate_writes(64 * 24), 14, maps)
            violations, _ = model.all_schedule_checks(run, 4, 1, BANK_LATENCY, RESULT_LATENCY)
            assert violations == []
            assert model.check_result_port(run, RESULT_LATENCY) == []
            thirds = [t for _, t, _ in model.issued(run.slots) if t.role == model.THIRD]
            assert run.unplaced == {}
            assert len(thirds) == 9 and all(t.branch == branch for t in thirds)


def test_late_freeze_slots():
    late = [slot for slot in range(15) if model.freeze_frame(slot, 7, 16) == 2]
    assert late == [13, 14]
    assert model.freeze_frame(14, 7, 3) == 1
    assert model.freeze_frame(13, 2, 16) == 1
    assert model.freeze_frame(13, 3, 16) == 2


# =============================================================================
# Energy check
# =============================================================================

def test_tolerance_edges():
    assert not model.out_of_tolerance(1250, 1000, 16)
    assert model.out_of_tolerance(1251, 1000, 16)
    assert not model.out_of_tolerance(750, 1000, 16)
    assert model.out_of_tolerance(749, 1000, 16)
    assert model.out_of_tolerance(1, 0, 16)


def test_judge_rule():
    assert model.judge(set(), model.LANES) == (None, False)
    assert model.judge({2}, model.LANES) == (2, False)
    assert model.judge({0, 1, 2, 3}, model.LANES) == (None, True)
    assert model.judge({0, 3}, model.LANES) == (None, False)
    assert model.judge({0, 1, 3}, (0, 1, 3)) == (None, True)


def test_lane_sums_follow_the_map():
    per_branch = np.arange(64)[None, :].repeat(2, axis=0)
    four = model.lane_sums(per_branch)
    assert list(four[0]) == [sum(range(lane, 64, 4)) for lane in range(4)]
    three = model.lane_sums(per_branch, (0, 2, 3))
    assert list(three[1]) == [sum(range(0, 64, 3)), 0,
                              sum(range(1, 64, 3)), sum(range(2, 64, 3))]


def test_carrier_grid_keeps_weak_lane_in_tolerance():
    amplitude = 1600
    coefficients = prototype_coefficients()
    c = model.coefficient_matrix(coefficients)
    gain = int(round((c.sum(axis=1) ** 2).mean() / (1 << 28) * (1 << 16)))
    samples = grid_carriers([amplitude / 2] + [amplitude] * 3, 5, 64 * 80)
    pattern = np.abs(samples[:8])
    assert np.allclose(pattern, [800, 1600, 1600, 1600] * 2, atol=1)

    outputs = model.filter_frames(coefficients, samples)
    windows = model.energy_windows(outputs, samples, window=64, gain=gain)
    assert len(windows) == 1
    window = windows[0]
    assert window.lanes_out == set() and window.vote is None and not window.alarm

    total = sum(window.expected)
    quarter = [total // 4] * 4
    out = {lane for lane in model.LANES
           if model.out_of_tolerance(window.output[lane], quarter[lane], 16)}
    assert out == {0}


def test_power_step_never_votes():
    rng = np.random.default_rng(9)
    coefficients = prototype_coefficients()
    c = model.coefficient_matrix(coefficients)
    gain = int(round((c ** 2).sum(axis=1).mean() / (1 << 28) * (1 << 16)))
    frames = 7 + 16 * 8
    scale = np.where(np.arange(64 * frames) < 64 * (7 + 16 * 4 + 8), 250, 500)
    noise = rng.normal(size=(64 * frames, 2)) * scale[:, None]
    samples = np.clip(np.round(noise), -2048, 2047)
    outputs = model.filter_frames(coefficients, samples)
    windows = model.energy_windows(outputs, samples, window=16, gain=gain)
    assert len(windows) == 8
    for window in windows:
        assert window.lanes_out == set()
    undelayed = model.energy_windows(outputs, samples, group_delay=0, window=16, gain=gain)
    assert any(window.lanes_out for window in undelayed)


def test_energy_fault_on_one_lane_votes():
    coefficients = prototype_coefficients()
    c = model.coefficient_matrix(coefficients)
    gain = int(round((c.sum(axis=1) ** 2).mean() / (1 << 28) * (1 << 16)))
    samples = grid_carriers([1200] * 4, 3, 64 * 80)
    outputs = model.filter_frames(coefficients, samples).copy()
    outputs[:, 2::4, :] //= 2
    windows = model.energy_windows(outputs, samples, window=64, gain=gain)
    assert windows[0].vote == 2 and not windows[0].alarm
    outputs[:, :, :] //= 2
    windows = model.energy_windows(outputs, samples, window=64, gain=gain)
    assert windows[0].alarm and windows[0].vote is None


# =============================================================================
# Output reorder buffer
# =============================================================================

@pytest.fixture(scope="module")
def write_times(runs):
    return model.primary_write_times(runs["four full rate"], RESULT_LATENCY)


def stream_of(transfers, outputs_by_frame):
    return [(cycle, frame, branch, outputs_by_frame[frame][branch], branch == 0)
            for cycle, frame, branch in transfers]


def test_reorder_full_rate(write_times):
    end = max(max(times) for times in write_times.values()) + 200
    transfers, dropped = model.reorder_output(write_times, [1] * end)
    assert dropped == []
    firsts = [cycle for cycle, _, branch in transfers if branch == 0]
    frames = [frame for _, frame, branch in transfers if branch == 0]
    assert frames == sorted(write_times)
    assert {firsts[k + 14] - firsts[k] for k in range(1, len(firsts) - 14)} == {14 * 128}


def held_at(cycle, transfers, need):
    last = {}
    for when, frame, _ in transfers:
        last[frame] = when
    return sum(1 for frame, when in last.items() if need[frame] <= cycle <= when)


def test_reorder_drops_whole_frames(write_times):
    end = max(max(times) for times in write_times.values()) + 2000
    ready = [1] * end
    stall = min(write_times[12])
    ready[stall:stall + 700] = [0] * 700
    transfers, dropped = model.reorder_output(write_times, ready)
    need = {frame: min(times) for frame, times in write_times.items()}
    assert dropped == [16, 17]
    sent = [frame for _, frame, branch in transfers if branch == 0]
    assert sorted(sent + dropped) == sorted(write_times)
    for frame in dropped:
        assert held_at(need[frame], transfers, need) == model.REORDER_BUFFERS
    for frame in sent:
        assert held_at(need[frame] - 1, transfers, need) < model.REORDER_BUFFERS

    words = {frame: [frame * 1000 + b for b in range(64)] for frame in write_times}
    expected = np.array([words.get(f, [0] * 64) for f in range(7, max(words) + 1)])
    sent_frames, skipped = model.check_fft_stream(stream_of(transfers, words), expected)
    assert skipped == dropped


def test_fft_stream_checker_rejects():
    words = {7: list(range(64)), 8: list(range(100, 164))}
    expected = np.array([words[7], words[8]])
    transfers = [(c, 7 + c // 64, c % 64) for c in range(128)]
    good = stream_of(transfers, words)
    assert model.check_fft_stream(good, expected) == ([7, 8], [])
    swapped = good[:]
    swapped[3], swapped[4] = swapped[4], swapped[3]
    bad_data = good[:]
    bad_data[70] = bad_data[70][:3] + (0,) + bad_data[70][4:]
    no_first = good[:]
    no_first[64] = no_first[64][:4] + (False,)
    for stream in (swapped, bad_data, no_first, good[::-1]):
        with pytest.raises(AssertionError):
            model.check_fft_stream(stream, expected)


# =============================================================================
# Testbench cases
# =============================================================================

def test_testbench_noise_case():
    coefficients = model.read_coefficients(CASES / "prototype.hex")
    samples = model.read_samples(CASES / "noise.hex")
    assert len(coefficients) == 512 and len(samples) == 64 * 64
    assert samples.min() < -2000 and samples.max() > 2000

    outputs = model.filter_frames(coefficients, samples)
    assert outputs.shape == (57, 64, 2)
    assert np.abs(outputs).max() < 32767

    gain = round(int((coefficients ** 2).sum()) / (1 << 18))
    windows = model.energy_windows(outputs, samples, window=8, gain=gain)
    assert len(windows) == 7
    for window in windows:
        assert window.vote is None and not window.alarm


# =============================================================================
# Scrub passes
# =============================================================================

def test_idle_passes_take_512_cycles():
    ends = model.idle_pass_ends(3, reset_end=100)
    assert ends == [621, 1133, 1645]
    assert model.scrub_count(620, ends) == 0
    assert model.scrub_count(621, ends) == 1
    assert model.scrub_count(1644, ends) == 2
    assert model.scrub_count(5000, ends) == 3


def test_scrub_rows_follow_the_windows():
    run = model.run_sequencer(model.full_rate_writes(model.BRANCHES * 12), 4)
    starts = [slot.start for slot in run.slots if slot.time == model.SCRUB_SLOT]
    for lane in model.LANES:
        rows = model.window_rows(run, lane)
        assert rows == [start + 2 * lane + j for start in starts for j in (0, 2, 4, 6)]


def test_window_passes_take_64_frames():
    frames = 140
    run = model.run_sequencer(model.full_rate_writes(model.BRANCHES * (frames + 8)), frames)
    starts = [slot.start for slot in run.slots if slot.time == model.SCRUB_SLOT]
    ends = model.window_pass_ends(run)
    assert model.window_pass_frames() == 64
    assert len(ends) == 2
    assert ends[0] == starts[63] + 12
    assert np.all(np.diff(ends) == 64 * model.SLOT_TIMES * model.SLOT_CYCLES)


def test_window_pass_ends_count_rows_already_written():
    run = model.run_sequencer(model.full_rate_writes(model.BRANCHES * 20), 10)
    starts = [slot.start for slot in run.slots if slot.time == model.SCRUB_SLOT]
    assert model.window_pass_ends(run, rows_done=252) == [starts[0] + 12]
    assert model.window_pass_ends(run, rows_done=250) == [starts[1] + 12]
    assert model.window_pass_ends(run, rows_done=0) == []


def test_window_pass_waits_with_the_sequencer():
    rng = np.random.default_rng(7)
    writes = model.gapped_writes(model.BRANCHES * 150, rng, gap_chance=0.05)
    run = model.run_sequencer(writes, 140)
    starts = [slot.start for slot in run.slots if slot.time == model.SCRUB_SLOT]
    ends = model.window_pass_ends(run, rows_done=8)
    assert ends == [starts[61] + 12, starts[125] + 12]
    assert ends[1] - ends[0] > 64 * model.SLOT_TIMES * model.SLOT_CYCLES


def test_access_edge():
    # last byte at 1000 ns, request at 1100 ns, clk edges at 3 + 10 k ns
    assert model.access_edge(1000.0, 50.0, 3.0, 10.0) == 109 + 3
    assert model.access_edge(1000.0, 50.0, 0.5, 10.0) == 109 + 3
    with pytest.raises(ValueError):
        model.access_edge(1000.0, 50.0, 0.0, 10.0)
