# -----------------------------------------------------------------------------
# pfb_lane_model.py    Cycle model of the filter lane's ports
# -----------------------------------------------------------------------------

from dataclasses import dataclass, field

import pfb_model as model

WRITE_OFFSET = 3
READ_OFFSET = 3
BANK_OFFSET = 3
LANE_LATENCY = 15
LANE_ENERGY_LATENCY = 2
FLAG_OFFSET = 2
TARGET0_SAMPLE = 12
TARGET1_SAMPLE = 13

PIPES = 2
ROWS = 256
LINE_WORDS = model.DEPTH * model.BRANCHES
ENERGY_BITS = 36

INPUTS = {
    "rst_n": 1, "wr_valid": 1, "wr_addr": 9, "wr_data": 30,
    "slot_valid": 2, "slot_branch": 12, "slot_frame": 6, "slot_role": 4,
    "nrg_take": 1, "nrg_sel": 1,
    "cw_valid": 1, "cw_addr": 8, "cw_data": 39,
    "inj_en": 1, "inj_branch": 6, "inj_target": 2, "inj_mask": 32,
}

OUTPUTS = {
    "res_valid": 2, "res_data": 64, "res_branch": 12, "res_role": 4, "res_frame": 6,
    "chk_valid": 2, "chk_data": 32, "nrg_valid": 1, "nrg_data": 36,
    "ecc_corrected": 2, "ecc_uncorrected": 2, "inj_hit": 1,
}

ALWAYS_DEFINED = ("res_valid", "chk_valid", "nrg_valid", "ecc_corrected",
                  "ecc_uncorrected", "inj_hit")

LINE = 0
BANK = 1


class ContractError(ValueError):
    """Port traffic that the lane's contract rules out."""


# =============================================================================
# SEC-DED codes
# =============================================================================

@dataclass(frozen=True)
class Code:
    data_bits: int
    hamming_bits: int

    @property
    def width(self):
        return self.data_bits + self.hamming_bits + 1

    @property
    def positions(self):
        found = []
        candidate = 3
        while len(found) < self.data_bits:
            if candidate & (candidate - 1):
                found.append(candidate)
            candidate += 1
        return tuple(found)


DELAY_CODE = Code(24, 5)
BANK_CODE = Code(32, 6)
GOLDEN_CODE = Code(16, 5)

CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2


def parity(value):
    return bin(value).count("1") & 1


def hamming_bits(data, code):
    bits = 0
    for check in range(code.hamming_bits):
        covered = 0
        for index, position in enumerate(code.positions):
            if position >> check & 1:
                covered ^= data >> index & 1
        bits |= covered << check
    return bits


def encode(data, code):
    data &= (1 << code.data_bits) - 1
    checks = hamming_bits(data, code)
    overall = parity(data) ^ parity(checks)
    return data | (checks | overall << code.hamming_bits) << code.data_bits


def decode(word, code):
    """(data, status) of a code word, status CLEAN, CORRECTED or UNCORRECTABLE."""
    word &= (1 << code.width) - 1
    data = word & ((1 << code.data_bits) - 1)
    stored = (word >> code.data_bits) & ((1 << code.hamming_bits) - 1)
    syndrome = stored ^ hamming_bits(data, code)
    if not parity(word):
        return data, CLEAN if syndrome == 0 else UNCORRECTABLE
    if syndrome == 0 or syndrome & (syndrome - 1) == 0:
        return data, CORRECTED
    if syndrome in code.positions:
        return data ^ 1 << code.positions.index(syndrome), CORRECTED
    return data, UNCORRECTABLE


def delay_code(sample_i, sample_q):
    return encode(model.delay_word(sample_i, sample_q), DELAY_CODE)


def bank_code(row_word):
    return encode(row_word, BANK_CODE)


# =============================================================================
# Port fields
# =============================================================================

def field_of(value, index, width):
    return (value >> (index * width)) & ((1 << width) - 1)


def signed16(value):
    value &= 0xFFFF
    return value - ((value >> 15) << 16)


def word_energy(word):
    return model.result_energy(signed16(word >> 16), signed16(word))


def normalize(row):
    unknown = set(row) - set(INPUTS)
    if unknown:
        raise KeyError(f"not a lane input: {sorted(unknown)}")
    values = {}
    for name, width in INPUTS.items():
        value = int(row.get(name, 0))
        if value < 0 or value >> width:
            raise ValueError(f"{name} = {value:#x} does not fit {width} bits")
        values[name] = value
    return values


# =============================================================================
# Expected outputs
# =============================================================================

@dataclass
class Expected:
    values: dict = field(default_factory=lambda: {name: 0 for name in OUTPUTS})
    defined: dict = field(default_factory=lambda: {
        name: (1 << OUTPUTS[name]) - 1 if name in ALWAYS_DEFINED else 0 for name in OUTPUTS})

    def put(self, name, value, index=0, width=None):
        width = OUTPUTS[name] if width is None else width
        mask = ((1 << width) - 1) << (index * width)
        self.values[name] = (self.values[name] & ~mask) | ((value << (index * width)) & mask)
        self.defined[name] |= mask


@dataclass
class SlotRun:
    cycle: int
    pipe: int
    branch: int
    frame: int
    role: int
    taps: list = field(default_factory=list)
    coefficients: list = field(default_factory=list)
    known: bool = True


class LaneModel:
    """Expected lane outputs for a list of per-cycle port inputs.

    A memory word of None is unknown: never written, written by an access
    that a reset may have stopped, or a delay-line word from before a reset.
    A result that reads one has undefined data, and so has the energy report
    it would reach. Traffic that breaks the contract raises ContractError.
    """

    def __init__(self, inputs):
        self.rows = [normalize(row) for row in inputs]
        self.cycles = len(self.rows)
        if not self.rows or self.rows[0]["rst_n"]:
            raise ContractError("a trace must start with rst_n low")
        self.last_low = []
        low = -1
        for cycle, row in enumerate(self.rows):
            if not row["rst_n"]:
                low = cycle
            self.last_low.append(low)
        self.out = [Expected() for _ in range(self.cycles)]
        self.hits = {}
        self.unknown_flags = set()

    # The input of cycle t is taken when rst_n was high in t-1 and t, and
    # acts in cycle u when rst_n stayed high up to u.
    def taken(self, cycle):
        return cycle >= 1 and self.last_low[cycle] < cycle - 1

    def alive(self, cycle, later):
        return later < self.cycles and self.last_low[later] < cycle - 1

    # =========================================================================
    # Collect taken inputs
    # =========================================================================

    def collect(self):
        self.writes = {}
        self.row_writes = {}
        self.slots = []
        self.takes = []
        for cycle, row in enumerate(self.rows):
            if not self.taken(cycle):
                continue
            if row["wr_valid"]:
                self.writes.setdefault(cycle + WRITE_OFFSET, []).append(
                    (cycle, row["wr_addr"], row["wr_data"]))
            if row["cw_valid"]:
                self.row_writes.setdefault(cycle + BANK_OFFSET, []).append(
                    (cycle, row["cw_addr"], row["cw_data"]))
            for pipe in range(PIPES):
                if row["slot_valid"] >> pipe & 1:
                    role = field_of(row["slot_role"], pipe, 2)
                    if role > model.THIRD:
                        raise ContractError(f"cycle {cycle}: role {role} on pipe {pipe}")
                    self.slots.append(SlotRun(cycle, pipe, field_of(row["slot_branch"], pipe, 6),
                                              field_of(row["slot_frame"], pipe, 3), role))
            if row["nrg_take"]:
                self.takes.append((cycle, row["nrg_sel"]))

    def check_contract(self):
        last = {}
        for slot in self.slots:
            previous = last.get(slot.pipe)
            if previous is not None and self.alive(previous.cycle, slot.cycle) \
                    and slot.cycle - previous.cycle < model.SLOT_CYCLES:
                raise ContractError(f"cycle {slot.cycle}: pipe {slot.pipe} still busy")
            last[slot.pipe] = slot
        for first in self.slots:
            for second in self.slots:
                apart = second.cycle - first.cycle
                if first.pipe == 0 and second.pipe == 1 and abs(apart) < model.SLOT_CYCLES \
                        and apart % 2 == 0 \
                        and self.alive(min(first.cycle, second.cycle), max(first.cycle, second.cycle)):
                    raise ContractError(f"cycles {first.cycle}, {second.cycle}: "
                                        "slots of the two pipes an even number of cycles apart")
        for edge, entries in self.row_writes.items():
            for cycle, _, _ in entries:
                for slot in self.slots:
                    j, odd = divmod(cycle - slot.cycle, 2)
                    if not odd and 0 <= j < 4 and self.alive(slot.cycle, cycle):
                        raise ContractError(f"cycle {cycle}: bank write meets a read of the "
                                            f"slot of cycle {slot.cycle}")

    # =========================================================================
    # Memories
    # =========================================================================

    def read_memories(self):
        reads = {}
        for index, slot in enumerate(self.slots):
            for k in range(model.TAPS):
                address = model.delay_address(slot.frame - k, slot.branch)
                reads.setdefault(slot.cycle + READ_OFFSET + k, []).append((index, LINE, k, address))
            for j in range(model.TAPS // 2):
                row = 4 * slot.branch + j
                reads.setdefault(slot.cycle + BANK_OFFSET + 2 * j, []).append((index, BANK, j, row))

        line = [None] * LINE_WORDS
        bank = [None] * ROWS
        last_edge = self.cycles + LANE_LATENCY
        for edge in range(last_edge + 1):
            stored = {LINE: {}, BANK: {}}
            for memory, writes in ((LINE, self.writes), (BANK, self.row_writes)):
                for cycle, address, word in writes.get(edge, ()):
                    certain = self.alive(cycle, edge - 1)
                    stored[memory][address] = word if certain else None

            for index, memory, tap, address in reads.get(edge, ()):
                slot = self.slots[index]
                flag_cycle = edge + FLAG_OFFSET
                if not self.alive(slot.cycle, flag_cycle):
                    continue
                if address in stored[memory]:
                    raise ContractError(f"edge {edge}: {'bank' if memory else 'delay line'} "
                                        f"address {address} written and read together")
                word = (bank if memory else line)[address]
                if word is None:
                    slot.known = False
                    self.unknown_flags.add((flag_cycle, memory))
                    continue
                data, status = decode(word, BANK_CODE if memory else DELAY_CODE)
                if memory == LINE:
                    slot.taps.append(model.unpack_delay_word(data))
                else:
                    slot.coefficients.extend(model.row_taps(data))
                if status == CORRECTED:
                    self.raise_bit("ecc_corrected", flag_cycle, memory)
                elif status == UNCORRECTABLE:
                    self.raise_bit("ecc_uncorrected", flag_cycle, memory)

            for address, word in stored[LINE].items():
                line[address] = word
            for address, word in stored[BANK].items():
                bank[address] = word
            if edge < self.cycles and not self.rows[edge]["rst_n"]:
                line = [None] * LINE_WORDS

    def raise_bit(self, name, cycle, index):
        self.out[cycle].values[name] |= 1 << index

    # A read of an unknown word leaves its flags undefined, unless another
    # pipe's read raises the same flag in that cycle.
    def settle_unknown_flags(self):
        for cycle, memory in self.unknown_flags:
            for name in ("ecc_corrected", "ecc_uncorrected"):
                expected = self.out[cycle]
                if not expected.values[name] >> memory & 1:
                    expected.defined[name] &= ~(1 << memory)

    def hit(self, cycle, what):
        if cycle in self.hits:
            raise ContractError(f"cycle {cycle}: two injections act together "
                                f"({self.hits[cycle]}, {what})")
        self.hits[cycle] = what
        self.out[cycle].values["inj_hit"] = 1

    # =========================================================================
    # Results, checksums and injection
    # =========================================================================

    def injection(self, cycle, target, branch=None, role=None):
        row = self.rows[cycle]
        if not row["inj_en"] or row["inj_mask"] == 0 or row["inj_target"] != target:
            return 0
        if branch is not None and row["inj_branch"] != branch:
            return 0
        if role is not None and role != model.PRIMARY:
            return 0
        return row["inj_mask"]

    def results(self):
        energy = {}
        for slot in self.slots:
            done = slot.cycle + LANE_LATENCY
            if not self.alive(slot.cycle, done - 1):
                continue
            word = None
            if slot.known:
                acc_i = sum(c * x[0] for c, x in zip(slot.coefficients, slot.taps))
                acc_q = sum(c * x[1] for c, x in zip(slot.coefficients, slot.taps))
                word = model.result_word(model.round_saturate(acc_i),
                                         model.round_saturate(acc_q))

            mask = self.injection(slot.cycle + TARGET0_SAMPLE, 0, slot.branch)
            if mask:
                word = None if word is None else word ^ mask
                self.hit(done - 1, f"target 0, slot of cycle {slot.cycle}")
            if not self.alive(slot.cycle, done):
                continue
            port_mask = self.injection(slot.cycle + TARGET1_SAMPLE, 1, slot.branch, slot.role)
            if port_mask:
                self.hit(done, f"target 1, slot of cycle {slot.cycle}")

            expected = self.out[done]
            p = slot.pipe
            expected.values["res_valid"] |= 1 << p
            if word is not None:
                expected.put("res_data", word ^ port_mask, p, 32)
            expected.put("res_branch", slot.branch, p, 6)
            expected.put("res_role", slot.role, p, 2)
            expected.put("res_frame", slot.frame, p, 3)
            if self.alive(slot.cycle, done + 1):
                expected = self.out[done + 1]
                expected.values["chk_valid"] |= 1 << p
                if word is not None:
                    expected.put("chk_data", model.crc16(word), p, 16)
            if slot.role == model.PRIMARY:
                value = None if word is None else word_energy(word)
                energy.setdefault(done, []).append((slot.frame & 1, value))
        return energy

    def reports(self, energy):
        takes = dict(self.takes)
        sums = [0, 0]
        for cycle in range(self.cycles):
            if not self.rows[cycle]["rst_n"]:
                sums = [0, 0]
                continue
            for parity_bit, value in energy.get(cycle, ()):
                if value is None or sums[parity_bit] is None:
                    sums[parity_bit] = None
                else:
                    sums[parity_bit] += value
            if cycle not in takes:
                continue
            selected = takes[cycle]
            value = sums[selected]
            sums[selected] = 0
            done = cycle + LANE_ENERGY_LATENCY
            if not self.alive(cycle, done):
                continue
            mask = self.injection(cycle, 2)
            if mask:
                self.hit(done, f"target 2, take of cycle {cycle}")
            self.out[done].values["nrg_valid"] = 1
            if value is not None:
                self.out[done].put("nrg_data", (value % (1 << ENERGY_BITS)) ^ mask)

    def run(self):
        self.collect()
        self.check_contract()
        self.read_memories()
        self.settle_unknown_flags()
        self.reports(self.results())
        return self.out


def lane_outputs(inputs):
    """Per-cycle Expected values and defined masks of the lane's outputs."""
    return LaneModel(inputs).run()
