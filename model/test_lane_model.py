# -----------------------------------------------------------------------------
# test_lane_model.py    Port timing, codes and energy of the lane model
# -----------------------------------------------------------------------------

import importlib.util
import itertools
import random
from pathlib import Path

import numpy as np
import pytest

import pfb_lane_model as lane
import pfb_model as model

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

FIRST = 3
CODES = (lane.DELAY_CODE, lane.BANK_CODE, lane.GOLDEN_CODE)

# Port timing, kept here apart from the model's own constants
LATENCY = 15
ENERGY_LATENCY = 2
READ_OFFSET = 3
BANK_OFFSET = 3
FLAG_DELAY = 2
TARGET0_CYCLE = 12
TARGET1_CYCLE = 13


# =============================================================================
# Helpers
# =============================================================================

def quiet(cycles, low=2):
    rows = [{"rst_n": 1} for _ in range(cycles)]
    for cycle in range(low):
        rows[cycle]["rst_n"] = 0
    return rows


def write(rows, cycle, address, word):
    rows[cycle].update(wr_valid=1, wr_addr=address, wr_data=word)


def put_field(row, name, value, index, width):
    mask = ((1 << width) - 1) << (index * width)
    row[name] = (row.get(name, 0) & ~mask) | (value << (index * width))


def slot(rows, cycle, pipe, branch, frame, role=model.PRIMARY):
    row = rows[cycle]
    put_field(row, "slot_valid", 1, pipe, 1)
    put_field(row, "slot_branch", branch, pipe, 6)
    put_field(row, "slot_frame", frame % 8, pipe, 3)
    put_field(row, "slot_role", role, pipe, 2)


def bank_row(rows, cycle, address, word):
    rows[cycle].update(cw_valid=1, cw_addr=address, cw_data=word)


def take(rows, cycle, parity):
    rows[cycle].update(nrg_take=1, nrg_sel=parity)


def inject(rows, cycle, target, branch, mask, enable=1):
    rows[cycle].update(inj_en=enable, inj_target=target, inj_branch=branch, inj_mask=mask)


def load(rows, start, samples, coefficients, branches, line_flips=None, row_flips=None):
    """Writes frames 0..7 of the branches and their rows, one of each a cycle."""
    line_flips = line_flips or {}
    row_flips = row_flips or {}
    words = model.bank_rows(coefficients.reshape(-1))
    cycle = start
    for branch in branches:
        for frame in range(model.DEPTH):
            n = model.BRANCHES * frame + branch
            word = lane.delay_code(*samples[n]) ^ line_flips.get((frame, branch), 0)
            write(rows, cycle, model.delay_address(frame, branch), word)
            cycle += 1
    row_cycle = start
    for branch in branches:
        for j in range(4):
            address = 4 * branch + j
            bank_row(rows, row_cycle, address, lane.bank_code(words[address]) ^ row_flips.get(address, 0))
            row_cycle += 1
    return max(cycle, row_cycle) + 2


def random_filter(seed):
    rng = np.random.default_rng(seed)
    coefficients = rng.integers(-32768, 32768, size=(model.BRANCHES, model.TAPS))
    samples = rng.integers(-2048, 2048, size=(model.DEPTH * model.BRANCHES, 2))
    return coefficients, samples


def pipe_word(expected, pipe):
    return lane.field_of(expected.values["res_data"], pipe, 32)


def signed16(value):
    value &= 0xFFFF
    return value - ((value >> 15) << 16)


def energy(word):
    return signed16(word >> 16) ** 2 + signed16(word) ** 2


def filter_word(coefficients, samples, branch, frame=7):
    outputs = model.filter_frames(coefficients.reshape(-1), samples[:model.BRANCHES * (frame + 1)])
    return model.result_word(*outputs[frame - model.FIRST_OUTPUT_FRAME, branch])


def cycles_with(out, name, bit=0):
    return [cycle for cycle, expected in enumerate(out) if expected.values[name] >> bit & 1]


def taps_of(samples, coefficients, branch, frame, line_data=None, row_data=None):
    """Result word from explicit tap values, for words read as they are."""
    acc = [0, 0]
    for k in range(model.TAPS):
        data = (line_data or {}).get(k)
        if data is None:
            x = samples[model.BRANCHES * (frame - k) + branch]
        else:
            x = model.unpack_delay_word(data)
        row = (row_data or {}).get(k // 2)
        if row is None:
            c = coefficients[branch, k]
        else:
            c = model.row_taps(row)[k % 2]
        acc = [acc[0] + c * x[0], acc[1] + c * x[1]]
    return model.result_word(model.round_saturate(acc[0]), model.round_saturate(acc[1]))


# =============================================================================
# SEC-DED codes
# =============================================================================

@pytest.mark.parametrize("code, data, word", [
    (lane.DELAY_CODE, 0xABCDEF, 0x26ABCDEF),
    (lane.BANK_CODE, 0x12345678, 0x6D12345678),
    (lane.GOLDEN_CODE, 0x8000, 0x158000),
])
def test_code_examples(code, data, word):
    assert lane.encode(data, code) == word
    assert lane.decode(word, code) == (data, lane.CLEAN)


@pytest.mark.parametrize("code", CODES)
def test_single_errors_corrected(code):
    rng = random.Random(code.width)
    for bit in range(code.width):
        data = rng.getrandbits(code.data_bits)
        assert lane.decode(lane.encode(data, code) ^ 1 << bit, code) == (data, lane.CORRECTED)


@pytest.mark.parametrize("code", CODES)
def test_double_errors_give_data_as_read(code):
    rng = random.Random(code.width)
    for first, second in itertools.combinations(range(code.width), 2):
        word = lane.encode(rng.getrandbits(code.data_bits), code) ^ 1 << first ^ 1 << second
        mask = (1 << code.data_bits) - 1
        assert lane.decode(word, code) == (word & mask, lane.UNCORRECTABLE)


@pytest.mark.parametrize("code", CODES)
def test_syndrome_outside_the_word(code):
    highest = code.positions[-1]
    checks = [1 << i for i in range(code.hamming_bits)]
    found = 0
    for bits in itertools.combinations(range(code.data_bits + code.hamming_bits), 3):
        syndrome = 0
        for bit in bits:
            syndrome ^= code.positions[bit] if bit < code.data_bits else checks[bit - code.data_bits]
        if syndrome > highest:
            word = lane.encode(0, code) ^ sum(1 << bit for bit in bits)
            assert lane.decode(word, code) == (word & ((1 << code.data_bits) - 1),
                                               lane.UNCORRECTABLE)
            found += 1
    assert found > 0


def test_code_positions():
    assert lane.DELAY_CODE.positions[:6] == (3, 5, 6, 7, 9, 10)
    assert lane.DELAY_CODE.positions[-1] == 29
    assert lane.BANK_CODE.positions[-1] == 38
    assert lane.GOLDEN_CODE.positions[-1] == 21


# =============================================================================
# Results
# =============================================================================

def test_slots_match_the_filter():
    coefficients, samples = random_filter(1)
    branches = range(model.BRANCHES)
    rows = quiet(1400)
    start = load(rows, FIRST, samples, coefficients, branches)
    cycles = {}
    for index, branch in enumerate(branches):
        pipe = index % 2
        cycle = start + 8 * (index // 2) + pipe
        slot(rows, cycle, pipe, branch, 7, index % 3)
        cycles[branch] = (cycle, pipe, index % 3)
    out = lane.lane_outputs(rows)
    for branch, (cycle, pipe, role) in cycles.items():
        done = out[cycle + LATENCY]
        word = filter_word(coefficients, samples, branch)
        assert done.values["res_valid"] >> pipe & 1
        assert pipe_word(done, pipe) == word
        assert lane.field_of(done.values["res_branch"], pipe, 6) == branch
        assert lane.field_of(done.values["res_role"], pipe, 2) == role
        assert lane.field_of(done.values["res_frame"], pipe, 3) == 7
        following = out[cycle + LATENCY + 1]
        assert following.values["chk_valid"] >> pipe & 1
        assert lane.field_of(following.values["chk_data"], pipe, 16) == model.crc16(word)
    assert len(cycles_with(out, "res_valid", 0)) + len(cycles_with(out, "res_valid", 1)) == 64
    assert not any(e.values["ecc_corrected"] or e.values["ecc_uncorrected"] for e in out)


def test_saturation():
    coefficients = np.full((model.BRANCHES, model.TAPS), -32768)
    samples = np.full((model.DEPTH * model.BRANCHES, 2), -2048)
    samples[:, 1] = 2047
    rows = quiet(80)
    start = load(rows, FIRST, samples, coefficients, [9])
    slot(rows, start, 0, 9, 7)
    out = lane.lane_outputs(rows)
    word = pipe_word(out[start + LATENCY], 0)
    assert signed16(word >> 16) == 32767
    assert word == filter_word(coefficients, samples, 9)


def test_frame_selects_the_taps():
    coefficients, samples = random_filter(2)
    rows = quiet(120)
    start = load(rows, FIRST, samples, coefficients, [20])
    slot(rows, start, 1, 20, 3)
    out = lane.lane_outputs(rows)
    expected = taps_of(samples, coefficients, 20, 3, {
        k: model.delay_word(*samples[model.BRANCHES * ((3 - k) % 8) + 20]) for k in range(8)})
    assert pipe_word(out[start + LATENCY], 1) == expected


def test_reads_see_writes_of_earlier_edges():
    coefficients, samples = random_filter(3)
    rows = quiet(120)
    start = load(rows, FIRST, samples, coefficients, [4]) + 4
    slot(rows, start, 0, 4, 7)
    # tap 2 is read at edge s+5: a write stored at s+4 is seen
    new = (1000, -1000)
    write(rows, start + 1, model.delay_address(5, 4), lane.delay_code(*new))
    out = lane.lane_outputs(rows)
    line = {2: model.delay_word(*new)}
    assert pipe_word(out[start + LATENCY], 0) == taps_of(samples, coefficients, 4, 7, line)

    rows[start + 1]["wr_valid"] = 0
    write(rows, start + 2, model.delay_address(5, 4), lane.delay_code(*new))
    with pytest.raises(lane.ContractError):
        lane.lane_outputs(rows)


def test_row_written_before_the_read():
    coefficients, samples = random_filter(4)
    rows = quiet(120)
    start = load(rows, FIRST, samples, coefficients, [30]) + 4
    slot(rows, start, 0, 30, 7)
    # row j = 3 is read at edge s+9, a write presented at s+5 lands at s+8
    bank_row(rows, start + 5, 4 * 30 + 3, lane.bank_code(0x00020001))
    out = lane.lane_outputs(rows)
    expected = taps_of(samples, coefficients, 30, 7, row_data={3: 0x00020001})
    assert pipe_word(out[start + LATENCY], 0) == expected


# =============================================================================
# Error flags
# =============================================================================

@pytest.mark.parametrize("pipe", (0, 1))
def test_delay_line_errors(pipe):
    coefficients, samples = random_filter(5)
    flips = {(7, 12): 1 << 3, (6, 12): 1 << 29, (5, 12): 1 << 26,
             (4, 12): 1 << 1 | 1 << 20, (2, 12): 1 << 27 | 1 << 29}
    rows = quiet(160)
    start = load(rows, FIRST, samples, coefficients, [12], line_flips=flips)
    slot(rows, start, pipe, 12, 7)
    out = lane.lane_outputs(rows)
    flag = start + READ_OFFSET + FLAG_DELAY
    assert cycles_with(out, "ecc_corrected", 0) == [flag, flag + 1, flag + 2]
    assert cycles_with(out, "ecc_uncorrected", 0) == [flag + 3, flag + 5]
    assert not cycles_with(out, "ecc_corrected", 1) and not cycles_with(out, "ecc_uncorrected", 1)
    clean = {k: model.delay_word(*samples[model.BRANCHES * (7 - k) + 12]) for k in range(8)}
    as_read = {3: clean[3] ^ (1 << 1 | 1 << 20), 5: clean[5]}
    expected = taps_of(samples, coefficients, 12, 7, as_read)
    assert pipe_word(out[start + LATENCY], pipe) == expected


def test_delay_line_flags_of_both_pipes():
    coefficients, samples = random_filter(6)
    rows = quiet(160)
    start = load(rows, FIRST, samples, coefficients, [1, 2],
                 line_flips={(7, 1): 1 << 4, (7, 2): 1 << 5 | 1 << 6})
    slot(rows, start, 0, 1, 7)
    slot(rows, start + 1, 1, 2, 0)
    out = lane.lane_outputs(rows)
    flag = READ_OFFSET + FLAG_DELAY
    assert cycles_with(out, "ecc_corrected", 0) == [start + flag]
    assert cycles_with(out, "ecc_uncorrected", 0) == [start + 1 + flag + 1]


@pytest.mark.parametrize("pipe", (0, 1))
def test_bank_errors(pipe):
    coefficients, samples = random_filter(7)
    branch = 50
    flips = {4 * branch: 1 << 38, 4 * branch + 1: 1 << 0 | 1 << 33, 4 * branch + 3: 1 << 17}
    rows = quiet(160)
    start = load(rows, FIRST, samples, coefficients, [branch], row_flips=flips)
    slot(rows, start, pipe, branch, 7, model.DUPLICATE)
    out = lane.lane_outputs(rows)
    flag = start + BANK_OFFSET + FLAG_DELAY
    assert cycles_with(out, "ecc_corrected", 1) == [flag, flag + 6]
    assert cycles_with(out, "ecc_uncorrected", 1) == [flag + 2]
    assert not cycles_with(out, "ecc_corrected", 0)
    words = model.bank_rows(coefficients.reshape(-1))
    expected = taps_of(samples, coefficients, branch, 7, row_data={1: words[4 * branch + 1] ^ 1})
    assert pipe_word(out[start + LATENCY], pipe) == expected


def test_unknown_word_leaves_data_undefined():
    coefficients, samples = random_filter(8)
    rows = quiet(100)
    start = load(rows, FIRST, samples, coefficients, [3])
    rows[FIRST + 2]["wr_valid"] = 0
    slot(rows, start, 0, 3, 7)
    out = lane.lane_outputs(rows)
    done = out[start + LATENCY]
    assert done.values["res_valid"] == 1
    assert done.defined["res_data"] & 0xFFFFFFFF == 0
    assert done.defined["res_branch"] & 0x3F == 0x3F
    flag = out[start + READ_OFFSET + FLAG_DELAY + 5]
    assert not flag.defined["ecc_corrected"] & 1


# =============================================================================
# Energy
# =============================================================================

def energy_run(seed, parities, take_cycles):
    coefficients, samples = random_filter(seed)
    rows = quiet(400)
    branches = [10, 11]
    start = load(rows, FIRST, samples, coefficients, branches)
    done = []
    for index, frame in enumerate(parities):
        pipe = index % 2
        cycle = start + 9 * index
        slot(rows, cycle, pipe, branches[pipe], frame)
        word = taps_of(samples, coefficients, branches[pipe], frame, {
            k: model.delay_word(*samples[model.BRANCHES * ((frame - k) % 8) + branches[pipe]])
            for k in range(8)})
        done.append((cycle + LATENCY, frame & 1, energy(word)))
    for cycle, parity in take_cycles(done):
        take(rows, cycle, parity)
    return lane.lane_outputs(rows), done


def test_energy_window_edges():
    def takes(done):
        return [(done[1][0], 1), (done[3][0] - 1, 1), (done[5][0] + 20, 1), (done[5][0] + 21, 0)]
    out, done = energy_run(9, [7, 5, 6, 3, 2, 4], takes)
    reports = [(c, e.values["nrg_data"]) for c, e in enumerate(out) if e.values["nrg_valid"]]
    assert [c for c, _ in reports] == [done[1][0] + 2, done[3][0] + 1,
                                       done[5][0] + 22, done[5][0] + 23]
    odd = [value for _, parity, value in done if parity == 1]
    even = [value for _, parity, value in done if parity == 0]
    # a result in the take's own cycle is reported, one in the next cycle waits
    assert reports[0][1] == odd[0] + odd[1]
    assert reports[1][1] == 0
    assert reports[2][1] == odd[2]
    assert reports[3][1] == sum(even)


def test_energy_parities_and_roles():
    coefficients, samples = random_filter(10)
    rows = quiet(300)
    start = load(rows, FIRST, samples, coefficients, [40])
    energies = []
    for index, (frame, role) in enumerate([(2, 0), (4, 1), (6, 2), (1, 0), (0, 0)]):
        slot(rows, start + 9 * index, index % 2, 40, frame, role)
        word = taps_of(samples, coefficients, 40, frame, {
            k: model.delay_word(*samples[model.BRANCHES * ((frame - k) % 8) + 40]) for k in range(8)})
        energies.append((frame & 1, role, energy(word)))
    take(rows, start + 80, 0)
    take(rows, start + 81, 1)
    take(rows, start + 82, 0)
    out = lane.lane_outputs(rows)
    reports = [e.values["nrg_data"] for e in out if e.values["nrg_valid"]]
    even = sum(value for parity, role, value in energies if parity == 0 and role == 0)
    odd = sum(value for parity, role, value in energies if parity == 1 and role == 0)
    assert reports == [even, odd, 0]
    assert cycles_with(out, "nrg_valid") == [start + 82, start + 83, start + 84]


def test_energy_wraps_at_36_bits():
    coefficients = np.full((model.BRANCHES, model.TAPS), -32768)
    samples = np.full((model.DEPTH * model.BRANCHES, 2), -2048)
    rows = quiet(600)
    start = load(rows, FIRST, samples, coefficients, [0])
    count = 40
    for index in range(count):
        slot(rows, start + 9 * index, index % 2, 0, 2)
    take(rows, start + 9 * count + 20, 0)
    out = lane.lane_outputs(rows)
    value = 2 * 32767 * 32767 * count
    assert value >> 36
    assert [e.values["nrg_data"] for e in out if e.values["nrg_valid"]] == [value % (1 << 36)]


# =============================================================================
# Injection
# =============================================================================

def injection_run(role, target, branch_offset=0, enable=1, mask=0x00010080, when=None):
    """One slot of branch 33 on pipe 1, with one injection setting in one cycle."""
    coefficients, samples = random_filter(11)
    rows = quiet(120)
    start = load(rows, FIRST, samples, coefficients, [33])
    slot(rows, start, 1, 33, 7, role)
    sample = {0: TARGET0_CYCLE, 1: TARGET1_CYCLE}.get(target, 12)
    inject(rows, start + (sample if when is None else when), target, 33 + branch_offset, mask, enable)
    if target == 3:
        for cycle in (TARGET1_CYCLE, 20):
            inject(rows, start + cycle, target, 33 + branch_offset, mask, enable)
    take(rows, start + 20, 1)
    out = lane.lane_outputs(rows)
    clean = filter_word(coefficients, samples, 33)
    return out, start, clean


@pytest.mark.parametrize("role", (0, 1, 2))
def test_target_0_before_the_checksum(role):
    mask = 0x00010080
    out, start, clean = injection_run(role, 0, mask=mask)
    done = start + LATENCY
    assert pipe_word(out[done], 1) == clean ^ mask
    assert lane.field_of(out[done + 1].values["chk_data"], 1, 16) == model.crc16(clean ^ mask)
    assert cycles_with(out, "inj_hit") == [done - 1]
    reports = [e.values["nrg_data"] for e in out if e.values["nrg_valid"]]
    assert reports == [energy(clean ^ mask) if role == 0 else 0]


@pytest.mark.parametrize("role", (0, 1, 2))
def test_target_1_on_primaries_at_the_port(role):
    mask = 0x80000001
    out, start, clean = injection_run(role, 1, mask=mask)
    done = start + LATENCY
    assert pipe_word(out[done], 1) == (clean ^ mask if role == 0 else clean)
    assert lane.field_of(out[done + 1].values["chk_data"], 1, 16) == model.crc16(clean)
    assert cycles_with(out, "inj_hit") == ([done] if role == 0 else [])
    reports = [e.values["nrg_data"] for e in out if e.values["nrg_valid"]]
    assert reports == [energy(clean) if role == 0 else 0]


def test_target_2_on_the_report():
    mask = 0xF000000F
    coefficients, samples = random_filter(12)
    rows = quiet(120)
    start = load(rows, FIRST, samples, coefficients, [33])
    slot(rows, start, 0, 33, 7)
    take(rows, start + 30, 1)
    inject(rows, start + 30, 2, 0, mask)
    out = lane.lane_outputs(rows)
    value = energy(filter_word(coefficients, samples, 33))
    assert [e.values["nrg_data"] for e in out if e.values["nrg_valid"]] == [value ^ mask]
    assert cycles_with(out, "inj_hit") == [start + 32]


@pytest.mark.parametrize("target, offset, enable, mask, when", [
    (3, 0, 1, 0xFFFF, None),
    (0, 1, 1, 0xFFFF, None),
    (1, 1, 1, 0xFFFF, None),
    (0, 0, 0, 0xFFFF, None),
    (0, 0, 1, 0, None),
    (0, 0, 1, 0xFFFF, TARGET0_CYCLE - 1),
    (0, 0, 1, 0xFFFF, TARGET0_CYCLE + 1),
    (1, 0, 1, 0xFFFF, TARGET1_CYCLE - 1),
    (1, 0, 1, 0xFFFF, TARGET1_CYCLE + 1),
])
def test_injections_that_do_not_act(target, offset, enable, mask, when):
    out, start, clean = injection_run(0, target, offset, enable, mask, when)
    done = start + LATENCY
    assert pipe_word(out[done], 1) == clean
    assert [e.values["nrg_data"] for e in out if e.values["nrg_valid"]] == [energy(clean)]
    assert lane.field_of(out[done + 1].values["chk_data"], 1, 16) == model.crc16(clean)
    assert not cycles_with(out, "inj_hit")


def test_injection_sampled_in_its_cycle_only():
    coefficients, samples = random_filter(13)
    rows = quiet(120)
    start = load(rows, FIRST, samples, coefficients, [33])
    slot(rows, start, 0, 33, 7)
    inject(rows, start + TARGET0_CYCLE - 1, 0, 33, 0xFF)
    inject(rows, start + TARGET0_CYCLE, 3, 33, 0xFF)
    inject(rows, start + TARGET1_CYCLE, 0, 33, 0xFF)
    out = lane.lane_outputs(rows)
    assert pipe_word(out[start + LATENCY], 0) == filter_word(coefficients, samples, 33)
    assert not cycles_with(out, "inj_hit")


# =============================================================================
# Reset
# =============================================================================

def test_reset_ends_work_in_flight_and_drops_the_first_cycle():
    coefficients, samples = random_filter(14)
    rows = quiet(200)
    start = load(rows, FIRST, samples, coefficients, [8, 9])
    take(rows, start - 1, 0)
    slot(rows, start, 0, 8, 6)
    slot(rows, start + 5, 1, 9, 7)
    take(rows, start + 14, 1)
    low = start + LATENCY + 1
    for cycle in (low, low + 1):
        rows[cycle]["rst_n"] = 0
    first = low + 2
    slot(rows, first, 0, 8, 7)
    take(rows, first, 1)
    take(rows, first + 1, 0)
    out = lane.lane_outputs(rows)

    # the pipe-0 result leaves just before the reset, its checksum never
    assert cycles_with(out, "res_valid", 0) == [start + LATENCY]
    assert not cycles_with(out, "res_valid", 1)
    assert not cycles_with(out, "chk_valid", 0)
    assert cycles_with(out, "nrg_valid") == [start + 1, first + 1 + ENERGY_LATENCY]
    assert out[first + 3].values["nrg_data"] == 0
    for cycle in (low, low + 1, first, first + 1, first + 2):
        assert not any(out[cycle].values[name] for name in lane.ALWAYS_DEFINED)
    assert out[first + 3].values["nrg_valid"] == 1


def test_reset_keeps_the_bank_and_forgets_the_line():
    coefficients, samples = random_filter(15)
    rows = quiet(300)
    start = load(rows, FIRST, samples, coefficients, [8])
    rows[start]["rst_n"] = 0
    first = start + 1
    bank_row(rows, first, 4 * 8, lane.bank_code(0x12345678))
    cycle = first + 1
    for frame in range(model.DEPTH):
        write(rows, cycle, model.delay_address(frame, 8),
              lane.delay_code(*samples[model.BRANCHES * frame + 8]))
        cycle += 1
    slot(rows, cycle + 2, 0, 8, 7)
    slot(rows, first + 1, 1, 8, 7, model.DUPLICATE)
    out = lane.lane_outputs(rows)
    assert pipe_word(out[cycle + 2 + LATENCY], 0) == filter_word(coefficients, samples, 8)
    early = out[first + 1 + LATENCY]
    assert early.values["res_valid"] == 2 and not early.defined["res_data"] >> 32


def test_write_stopped_by_a_reset_is_unknown():
    coefficients, samples = random_filter(16)
    for gap, known in ((1, False), (2, False), (3, True)):
        rows = quiet(200)
        start = load(rows, FIRST, samples, coefficients, [8])
        bank_row(rows, start, 4 * 8 + 1, lane.bank_code(0x11112222))
        rows[start + gap]["rst_n"] = 0
        cycle = start + gap + 2
        for frame in range(model.DEPTH):
            write(rows, cycle, model.delay_address(frame, 8),
                  lane.delay_code(*samples[model.BRANCHES * frame + 8]))
            cycle += 1
        slot(rows, cycle + 2, 0, 8, 7)
        out = lane.lane_outputs(rows)
        done = out[cycle + 2 + LATENCY]
        assert done.values["res_valid"] == 1
        assert bool(done.defined["res_data"]) == known
        if known:
            expected = taps_of(samples, coefficients, 8, 7, row_data={1: 0x11112222})
            assert pipe_word(done, 0) == expected


# =============================================================================
# Contract
# =============================================================================

def contract_rows():
    coefficients, samples = random_filter(17)
    rows = quiet(100)
    start = load(rows, FIRST, samples, coefficients, [6, 7])
    return rows, start


@pytest.mark.parametrize("case", ["busy pipe", "even apart", "bank write", "role 3", "no reset"])
def test_contract_breaches_raise(case):
    rows, start = contract_rows()
    slot(rows, start, 0, 6, 7)
    if case == "busy pipe":
        slot(rows, start + 7, 0, 7, 7)
    elif case == "even apart":
        slot(rows, start + 4, 1, 7, 7)
    elif case == "bank write":
        bank_row(rows, start + 6, 9, lane.bank_code(1))
    elif case == "role 3":
        slot(rows, start + 9, 1, 7, 7, 3)
    else:
        rows[0]["rst_n"] = 1
        rows[1]["rst_n"] = 1
    with pytest.raises(lane.ContractError):
        lane.lane_outputs(rows)


def test_contract_limits_are_allowed():
    rows, start = contract_rows()
    slot(rows, start, 0, 6, 7)
    slot(rows, start + 8, 0, 7, 7)
    slot(rows, start + 1, 1, 7, 7)
    bank_row(rows, start + 9, 9, lane.bank_code(1))
    out = lane.lane_outputs(rows)
    assert len(cycles_with(out, "res_valid", 0)) == 2
    assert len(cycles_with(out, "res_valid", 1)) == 1


# =============================================================================
# Generated traces
# =============================================================================

def test_traces_are_current(tmp_path, monkeypatch):
    spec = importlib.util.spec_from_file_location("make_lane_cases", CASES / "make_lane_cases.py")
    generator = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generator)
    monkeypatch.setattr(generator, "HERE", tmp_path)
    for name in ("prototype.hex", "noise.hex"):
        (tmp_path / name).write_bytes((CASES / name).read_bytes())
    generator.main()
    spec = importlib.util.spec_from_file_location("make_lane_hold_case", CASES / "make_lane_hold_case.py")
    hold = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(hold)
    monkeypatch.setattr(hold, "HERE", tmp_path)
    hold.case_hold()
    made = sorted(path.name for path in tmp_path.glob("lane_*.hex"))
    kept = sorted(path.name for path in CASES.glob("lane_*.hex"))
    assert made == kept
    for name in made:
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), name
