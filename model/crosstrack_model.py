import argparse
from dataclasses import dataclass, field, replace
from pathlib import Path

MINUS, MAIN, PLUS = 0, 1, 2
READERS = 4
PHASES_PER_CYCLE = 4
TAPS = 8

SECTOR_MIN = 256
SECTOR_MAX = 32767
SAMPLE_DELAY_MAX = 1024
SKEW_MAX = 8163
FILL_MARGIN_MAX = 32
RESET_LEAD_MIN = 16
CHANGE_QUEUE_DEPTH = 8
CHANGE_RETENTION = 2048
DAMAGE_CYCLES = 4096
DAMAGE_MARGIN = 16

SCALED_BITS = 17
OFFSET_MAX = 32767
OFFSET_MIN = -32768
FRACTION_MAX = 65535

GRAM_TERMS = ((0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2))

# cycles from a sector end on the ports to servo_valid
ALIGNED_SECTOR_END = 9
GRAM_LAST_BEAT = 11
SOLVER_LAUNCH = 2
SOLVER_CYCLES = 88
OFFSET_LAUNCH = 1
SERVO_PORT = 1

TOP_REGISTERS = {
    "TAP_MINUS_LO": 0x000,
    "TAP_MINUS_HI": 0x004,
    "TAP_MAIN_LO": 0x008,
    "TAP_MAIN_HI": 0x00C,
    "TAP_PLUS_LO": 0x010,
    "TAP_PLUS_HI": 0x014,
    "SKEW_MINUS": 0x018,
    "SKEW_PLUS": 0x01C,
    "COMMIT": 0x020,
    "STATUS": 0x024,
}

READER_REGISTERS = {
    "SAMPLE_DELAY": 0x000,
    "FLOOR": 0x004,
    "RESULT": 0x008,
    "FLAGS": 0x00C,
    "FRACTION": 0x010,
    **{f"STAGE{word}": 0x020 + 4 * word for word in range(8)},
    "BANK_CMD": 0x040,
}

BANK_COMMIT = 0
BANK_LOAD = 1

# bank memories by form: words, and staging words in a memory word
BANK_FORMS = {"wide": (64, 8), "compact": (256, 2)}

STIMULUS_BITS = 144
WRITE_BITS = 80
EXPECT_BITS = 64


def register_address(name, reader=None):
    if reader is None:
        return TOP_REGISTERS[name]
    return ((reader + 1) << 12) | READER_REGISTERS[name]


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


def tap_word(taps):
    return sum((tap & 0xFF) << (8 * i) for i, tap in enumerate(taps))


def tap_values(word):
    return [to_signed(word >> (8 * i), 8) for i in range(4)]


@dataclass
class StreamCycle:
    smp_data: int = 0
    dec_main: int = 0
    dec_valid: int = 0
    dec_sector_start: int = 0
    dec_sector_end: int = 0
    dec_adj_minus: int = 0
    dec_adj_plus: int = 0
    dec_adj_valid: int = 0

    def sample(self, reader, phase):
        return to_signed(self.smp_data >> (32 * reader + 8 * phase), 8)

    def word(self):
        return (self.smp_data
                | self.dec_main << 128
                | self.dec_valid << 132
                | self.dec_sector_start << 133
                | self.dec_sector_end << 134
                | self.dec_adj_minus << 135
                | self.dec_adj_plus << 139
                | self.dec_adj_valid << 143)

    @classmethod
    def from_word(cls, word):
        return cls(smp_data=word & ((1 << 128) - 1),
                   dec_main=(word >> 128) & 0xF,
                   dec_valid=(word >> 132) & 1,
                   dec_sector_start=(word >> 133) & 1,
                   dec_sector_end=(word >> 134) & 1,
                   dec_adj_minus=(word >> 135) & 0xF,
                   dec_adj_plus=(word >> 139) & 0xF,
                   dec_adj_valid=(word >> 143) & 1)


@dataclass(frozen=True)
class RegisterWrite:
    cycle: int
    address: int
    data: int

    def word(self):
        return self.cycle << 48 | self.address << 32 | self.data

    @classmethod
    def from_word(cls, word):
        return cls(word >> 48, (word >> 32) & 0xFFFF, word & 0xFFFFFFFF)


def estimate_latency(reader):
    return (ALIGNED_SECTOR_END + GRAM_LAST_BEAT + SOLVER_LAUNCH + SOLVER_CYCLES
            + OFFSET_LAUNCH + (READERS - 1 - reader) + SERVO_PORT)


def rebuild(taps, decisions):
    return saturate(sum(tap * decision for tap, decision in zip(taps, decisions)), 7)


@dataclass(frozen=True)
class Solution:
    offset: int
    fraction: int
    saturated: bool
    singular: bool
    nonpositive: bool
    below: bool

    @property
    def selected_set(self):
        return ((self.offset & 0xFFFF) >> 10) ^ 0x20


def normalising_shift(gram, energy):
    largest = max(gram[0], gram[3], gram[5], energy)
    return max(0, largest.bit_length() - 16)


def solve(gram, correlation, energy, floor):
    # normalise to 17 bits
    shift = normalising_shift(gram, energy)
    g00, g01, g02, g11, g12, g22 = (saturate(term >> shift, SCALED_BITS) for term in gram)
    c0, c1, c2 = (saturate(term >> shift, SCALED_BITS) for term in correlation)
    energy >>= shift

    # adjugate and determinant
    a00 = g11 * g22 - g12 * g12
    a11 = g00 * g22 - g02 * g02
    a22 = g00 * g11 - g01 * g01
    a01 = g02 * g12 - g01 * g22
    a02 = g01 * g12 - g02 * g11
    a12 = g01 * g02 - g00 * g12
    determinant = g00 * a00 + g01 * a01 + g02 * a02

    n0 = a00 * c0 + a01 * c1 + a02 * c2
    n1 = a01 * c0 + a11 * c1 + a12 * c2
    n2 = a02 * c0 + a12 * c1 + a22 * c2
    numerator = n2 - n0
    denominator = n0 + n1 + n2

    # offset, saturated at both ends
    if determinant <= 0 or denominator <= 0:
        offset = 0
    elif numerator >= denominator:
        offset = OFFSET_MAX
    elif -numerator >= denominator:
        offset = OFFSET_MIN
    else:
        quotient = (abs(numerator) << 15) // denominator
        offset = quotient if numerator >= 0 else -quotient

    # explained fraction
    explained = n0 * c0 + n1 * c1 + n2 * c2
    total = determinant * energy
    if determinant <= 0 or explained <= 0 or total <= 0:
        fraction = 0
    elif explained >= total:
        fraction = FRACTION_MAX
    else:
        fraction = (explained << 16) // total

    singular = determinant <= 0
    nonpositive = not singular and denominator <= 0
    judged = not singular and not nonpositive
    return Solution(offset=offset,
                    fraction=fraction,
                    saturated=judged and abs(numerator) >= denominator,
                    singular=singular,
                    nonpositive=nonpositive,
                    below=judged and fraction < floor)


@dataclass(frozen=True)
class Estimate:
    reader: int
    cycle: int
    solution: Solution
    top_hold: bool
    sample_hold: bool
    current_set: int
    gram: tuple = ()
    correlation: tuple = ()
    energy: int = 0

    @property
    def latency(self):
        return estimate_latency(self.reader)

    @property
    def keep(self):
        solution = self.solution
        return (solution.singular or solution.nonpositive or solution.below
                or self.top_hold or self.sample_hold)

    @property
    def flag(self):
        return self.keep or self.solution.saturated

    @property
    def flags(self):
        solution = self.solution
        bits = (solution.saturated, solution.singular, solution.nonpositive,
                solution.below, self.top_hold, self.sample_hold)
        return sum(int(bit) << position for position, bit in enumerate(bits))

    def word(self):
        return (self.reader
                | (self.solution.offset & 0xFFFF) << 2
                | int(self.flag) << 18
                | self.current_set << 19
                | self.solution.fraction << 25
                | self.flags << 41
                | int(not self.keep) << 47
                | self.latency << 48)


@dataclass(frozen=True)
class Selection:
    reader: int
    cycle: int
    set: int
    beats: tuple


@dataclass
class Sector:
    start: int
    top_hold: bool = False
    sample_hold: list = field(default_factory=lambda: [False] * READERS)
    fill_unknown: bool = False
    gram: list = field(default_factory=lambda: [0] * 6)
    correlation: list = field(default_factory=lambda: [[0] * 3 for _ in range(READERS)])
    energy: list = field(default_factory=lambda: [0] * READERS)


class Estimator:
    def __init__(self, phases=4, *, skew_reset, sample_delay_reset,
                 reset_lead=RESET_LEAD_MIN, fill_margin=None, bank_form="wide"):
        if not 2 <= phases <= 4:
            raise ValueError(f"CORRELATED_PHASES {phases} is outside 2 to 4")
        if bank_form not in BANK_FORMS:
            raise ValueError(f"bank form {bank_form} is neither wide nor compact")
        self.bank_form = bank_form
        self.phases = phases
        self.skew_reset = skew_reset
        self.sample_delay_reset = sample_delay_reset
        self.reset_lead = reset_lead
        self.fill_margin = fill_margin

        # registers after a core reset
        self.shadow_taps = [[0] * TAPS for _ in range(3)]
        self.shadow_skew = [skew_reset, skew_reset]
        self.shadow_delay = [sample_delay_reset] * READERS
        self.taps = [[0] * TAPS for _ in range(3)]
        self.skew = [skew_reset, skew_reset]
        self.delay = [sample_delay_reset] * READERS
        self.commit_pending = False
        self.floor = [0] * READERS
        self.current_set = [0] * READERS
        depth, halves = BANK_FORMS[bank_form]
        self.bank = [[[None] * halves for _ in range(depth)] for _ in range(READERS)]
        self.staging = [[0] * 8 for _ in range(READERS)]
        self.staging_valid = [[False] * 8 for _ in range(READERS)]

        # stream history
        self.cycle = 0
        self.adjacent_bits = ([], [])
        self.adjacent_valid = []
        self.queued_changes = []
        self.queued_valid = 0
        self.overflows = []
        self.overflowed = False
        self.last_sector_end = None
        self.decisions = ([], [], [])
        self.rebuilt = ([], [], [])
        self.samples = [[] for _ in range(READERS)]
        self.delays = [[] for _ in range(READERS)]
        self.sector = None

        self.estimates = []
        self.selections = []
        self.responses = []

    def write(self, address, data):
        okay = self._write(address & 0xFFFF, data & 0xFFFFFFFF)
        self.responses.append((self.cycle, address, data, okay))
        return okay

    def _write(self, address, data):
        window = address >> 12
        offset = address & 0xFFF
        if address & 3 or window > READERS:
            return False
        if window == 0:
            return self._write_top(offset, data)
        return self._write_reader(window - 1, offset, data)

    def _write_top(self, offset, data):
        if offset <= TOP_REGISTERS["TAP_PLUS_HI"]:
            if self.commit_pending:
                return False
            track, half = divmod(offset >> 2, 2)
            self.shadow_taps[track][4 * half:4 * half + 4] = tap_values(data)
            return True
        if offset in (TOP_REGISTERS["SKEW_MINUS"], TOP_REGISTERS["SKEW_PLUS"]):
            if self.commit_pending:
                return False
            skew = data & 0x1FFF
            if not self.skew_reset <= skew <= SKEW_MAX:
                return False
            self.shadow_skew[offset == TOP_REGISTERS["SKEW_PLUS"]] = skew
            return True
        if offset == TOP_REGISTERS["COMMIT"]:
            if data & 1:
                self.commit_pending = True
            return True
        if offset == TOP_REGISTERS["STATUS"]:
            # the writes of a cycle come before its step, so an overflow in the same
            # cycle sets bit 1 again
            if data & 2:
                self.overflowed = False
            return True
        return False

    def _write_reader(self, reader, offset, data):
        if offset == READER_REGISTERS["SAMPLE_DELAY"]:
            if self.commit_pending:
                return False
            delay = data & 0x7FF
            if not self.sample_delay_reset <= delay <= SAMPLE_DELAY_MAX:
                raise ValueError(f"sample delay {delay} is outside "
                                 f"{self.sample_delay_reset} to {SAMPLE_DELAY_MAX}")
            self.shadow_delay[reader] = delay
            return True
        if offset == READER_REGISTERS["FLOOR"]:
            self.floor[reader] = data & 0xFFFF
            return True
        if READER_REGISTERS["STAGE0"] <= offset <= READER_REGISTERS["STAGE7"]:
            word = (offset - READER_REGISTERS["STAGE0"]) >> 2
            self.staging[reader][word] = data
            self.staging_valid[reader][word] = True
            return True
        if offset == READER_REGISTERS["BANK_CMD"]:
            self._bank_command(reader, data & 0x3F, (data >> 8) & 1)
            return True
        return False

    def bank_location(self, index, word):
        # the wide bank holds a set in one word, the compact one beat b of
        # set s in word 4s + b
        if self.bank_form == "compact":
            return 4 * index + word // 2, word % 2
        return index, word

    def _bank_command(self, reader, index, operation):
        for word in range(8):
            address, half = self.bank_location(index, word)
            stored = self.bank[reader][address]
            if operation == BANK_LOAD:
                self.staging[reader][word] = stored[half]
            elif self.staging_valid[reader][word]:
                stored[half] = self.staging[reader][word]
        self.staging_valid[reader] = [False] * 8

    def _apply_shadows(self):
        self.taps = [list(taps) for taps in self.shadow_taps]
        self.skew = list(self.shadow_skew)
        self.delay = list(self.shadow_delay)
        self.commit_pending = False

    def _filled(self, delay, cycle):
        # a stream does not record how long after reset it starts, only that it is at least
        # RESET_LEAD_MIN cycles, so without a known margin only a sure answer is given
        since_reset = cycle + self.reset_lead
        if self.fill_margin is not None:
            return since_reset >= ceil_div(delay, 4) + self.fill_margin
        if since_reset >= ceil_div(delay, 4) + FILL_MARGIN_MAX:
            return True
        return None

    def _adjacent(self, track, index):
        if index < 0:
            return 0, False
        valid = self.adjacent_valid[index >> 2]
        if not valid:
            return 0, False
        return (1 if self.adjacent_bits[track][index] else -1), True

    def _queue_change(self, valid):
        u = self.cycle
        if valid == self.queued_valid:
            return

        # a change made exactly CHANGE_RETENTION cycles before this one still counts
        self.queued_changes = [t for t in self.queued_changes if u - t <= CHANGE_RETENTION]
        if len(self.queued_changes) < CHANGE_QUEUE_DEPTH:
            self.queued_changes.append(u)
            self.queued_valid = valid
            return

        # refused, so the queued value stays and the next cycle that differs is refused too
        if self.last_sector_end is not None and u - self.last_sector_end <= DAMAGE_MARGIN:
            raise ValueError(f"adjacent change queue overflow at cycle {u} is too close to "
                             f"the sector end at cycle {self.last_sector_end}")
        self.overflows.append(u)
        self.overflowed = True

    def step(self, stimulus):
        u = self.cycle
        start = bool(stimulus.dec_valid and stimulus.dec_sector_start)
        end = bool(stimulus.dec_valid and stimulus.dec_sector_end)

        # port history
        for phase in range(PHASES_PER_CYCLE):
            self.adjacent_bits[0].append((stimulus.dec_adj_minus >> phase) & 1)
            self.adjacent_bits[1].append((stimulus.dec_adj_plus >> phase) & 1)
            for reader in range(READERS):
                self.samples[reader].append(stimulus.sample(reader, phase))
        self._queue_change(stimulus.dec_adj_valid)
        self.adjacent_valid.append(stimulus.dec_adj_valid)

        if start and self.commit_pending:
            self._apply_shadows()
        for reader in range(READERS):
            self.delays[reader].append(self.delay[reader])

        # decisions and rebuilt streams
        adjacent_invalid = False
        for phase in range(PHASES_PER_CYCLE):
            m = PHASES_PER_CYCLE * u + phase
            main = ((1 if (stimulus.dec_main >> phase) & 1 else -1)
                    if stimulus.dec_valid else 0)
            minus, minus_valid = self._adjacent(0, m - self.skew[0])
            plus, plus_valid = self._adjacent(1, m - self.skew[1])
            adjacent_invalid |= not (minus_valid and plus_valid)
            for track, decision in ((MINUS, minus), (MAIN, main), (PLUS, plus)):
                history = self.decisions[track]
                history.append(decision)
                window = history[-1:-TAPS - 1:-1]
                self.rebuilt[track].append(rebuild(self.taps[track], window))

        # sector bookkeeping
        if start:
            self.sector = self._open_sector(u)
        sector = self.sector
        if sector is not None:
            sector.top_hold |= adjacent_invalid
            if stimulus.dec_valid:
                self._accumulate(sector, u)
        if end and sector is not None:
            self._close_sector(sector, u)
            self.sector = None

        self.cycle += 1

    def _open_sector(self, u):
        sector = Sector(start=u)
        for skew in self.skew:
            filled = self._filled(skew, u)
            sector.fill_unknown |= filled is None
            sector.top_hold |= filled is False
        for reader in range(READERS):
            filled = self._filled(self.delay[reader], u)
            sector.fill_unknown |= filled is None
            sector.sample_hold[reader] = filled is False
        return sector

    def _accumulate(self, sector, u):
        for phase in range(self.phases):
            m = PHASES_PER_CYCLE * u + phase
            streams = [self.rebuilt[track][m] for track in range(3)]
            for k, (t, v) in enumerate(GRAM_TERMS):
                sector.gram[k] += streams[t] * streams[v]
            for reader in range(READERS):
                index = m - self.delay[reader]
                if index < 0:
                    raise ValueError(f"reader {reader} pairs decision {m} with a sample "
                                     "before the stream")
                sample = self.samples[reader][index]
                for track in range(3):
                    sector.correlation[reader][track] += sample * streams[track]
                sector.energy[reader] += sample * sample

    def _close_sector(self, sector, u):
        length = u - sector.start + 1
        if not SECTOR_MIN <= length <= SECTOR_MAX:
            raise ValueError(f"sector ending at cycle {u} is {length} cycles long")
        if sector.fill_unknown:
            raise ValueError(f"sector starting at cycle {sector.start} may start before "
                             "the buffers have filled")

        # a refused change leaves the delayed adjacent valid wrong, which the model
        # does not follow
        if any(p + DAMAGE_CYCLES + DAMAGE_MARGIN >= sector.start for p in self.overflows):
            raise ValueError(f"sector starting at cycle {sector.start} is within reach of an "
                             "adjacent change queue overflow")
        self.last_sector_end = u
        for reader in range(READERS):
            solution = solve(sector.gram, sector.correlation[reader],
                             sector.energy[reader], self.floor[reader])
            estimate = Estimate(reader=reader,
                                cycle=u,
                                solution=solution,
                                top_hold=sector.top_hold,
                                sample_hold=sector.sample_hold[reader],
                                current_set=self.current_set[reader],
                                gram=tuple(sector.gram),
                                correlation=tuple(sector.correlation[reader]),
                                energy=sector.energy[reader])
            if not estimate.keep:
                selected = solution.selected_set
                self.current_set[reader] = selected
                estimate = replace(estimate, current_set=selected)
                self.selections.append(Selection(reader, u, selected,
                                                 self._beats(reader, selected)))
            self.estimates.append(estimate)

    def _beats(self, reader, index):
        words = []
        for word in range(8):
            address, half = self.bank_location(index, word)
            words.append(self.bank[reader][address][half])
        beats = []
        for beat in range(4):
            low, high = words[2 * beat], words[2 * beat + 1]
            beats.append(None if low is None or high is None else high << 32 | low)
        return tuple(beats)


def run(stimulus, writes, phases=4, **settings):
    estimator = Estimator(phases, **settings)
    pending = sorted(writes, key=lambda write: write.cycle)
    position = 0
    for u, cycle in enumerate(stimulus):
        while position < len(pending) and pending[position].cycle <= u:
            estimator.write(pending[position].address, pending[position].data)
            position += 1
        estimator.step(cycle)
    for write in pending[position:]:
        estimator.write(write.address, write.data)
    return estimator


def read_mem(path, bits):
    terminator = (1 << bits) - 1
    words = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if not text:
            continue
        word = int(text, 16)
        if word == terminator:
            return words
        words.append(word)
    raise ValueError(f"{path} has no terminating word")


def read_case(folder, name):
    folder = Path(folder)
    stimulus = [StreamCycle.from_word(word)
                for word in read_mem(folder / f"{name}.stim.mem", STIMULUS_BITS)]
    writes = [RegisterWrite.from_word(word)
              for word in read_mem(folder / f"{name}.regs.mem", WRITE_BITS)]
    expected = read_mem(folder / f"{name}.expect.mem", EXPECT_BITS)
    return stimulus, writes, expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", type=Path, help="tests/cases/NAME")
    parser.add_argument("--phases", type=int, default=4)
    parser.add_argument("--sample-delay-reset", type=int, default=0)
    arguments = parser.parse_args()
    stimulus, writes, expected = read_case(arguments.case.parent, arguments.case.name)
    estimator = run(stimulus, writes, arguments.phases, skew_reset=0,
                    sample_delay_reset=arguments.sample_delay_reset)
    print("reader  end  servo  offset  fraction  flags  set  stream  energy  correlation  gram")
    for index, estimate in enumerate(estimator.estimates):
        mark = "" if index < len(expected) and expected[index] == estimate.word() else "  differs"
        print(f"{estimate.reader:>6} {estimate.cycle:>5} {estimate.cycle + estimate.latency:>6} "
              f"{estimate.solution.offset:>7} {estimate.solution.fraction:>9} {estimate.flags:>6x} "
              f"{estimate.current_set:>4} {int(not estimate.keep):>7} {estimate.energy:>7} "
              f"{estimate.correlation} {estimate.gram}{mark}")
    if len(expected) != len(estimator.estimates):
        print(f"{len(expected)} expected, {len(estimator.estimates)} estimated")


if __name__ == "__main__":
    main()
