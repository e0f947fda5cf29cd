"""Reference for the top of the pattern engine: program words, fill beats, compare counts, bonding and the fail log."""

from dataclasses import dataclass

LANES = 8
WORD_BITS = 40
WORD_MASK = (1 << WORD_BITS) - 1
LOOP_LEVELS = 4
DESKEW_DEPTH = 8
LOG_DEPTH = 256


# Program words

@dataclass
class Loop:
    level: int
    start: int
    end: int
    count: int


@dataclass
class Word:
    drive: int = 0
    expect: int = 0
    mask_sel: int = 0
    expect_valid: bool = False
    loop: Loop | None = None
    last_addr: int | None = None

    def pack(self) -> int:
        value = self.drive & WORD_MASK
        value |= (self.expect & WORD_MASK) << 40
        value |= (self.mask_sel & 7) << 80
        value |= int(self.expect_valid) << 83
        if self.loop is not None:
            value |= 1 << 86
            value |= (self.loop.level & 3) << 87
            value |= (self.loop.start & 0xFF) << 89
            value |= (self.loop.end & 0xFF) << 97
            value |= (self.loop.count & 0xFFF) << 105
        if self.last_addr is not None:
            value |= 1 << 117
            value |= (self.last_addr & 0xFF) << 118
        return value


def expand(words: list[Word]) -> list[int]:
    """Addresses read by the sequencer for one play of a program, one per vector."""
    armed = [False] * LOOP_LEVELS
    start = [0] * LOOP_LEVELS
    end = [0] * LOOP_LEVELS
    count = [0] * LOOP_LEVELS
    last_addr = None
    address = 0
    order = []
    while True:
        order.append(address)
        if len(order) > 100000:
            raise ValueError("program does not end")
        word = words[address]
        if word.loop is not None:
            level = word.loop.level
            armed[level] = True
            start[level] = word.loop.start
            end[level] = word.loop.end
            count[level] = word.loop.count
        if word.last_addr is not None:
            last_addr = word.last_addr

        # Only the innermost armed level is looked at. A level whose count has run
        # out disarms at its end, and the next enclosing level is looked at in the
        # same read.
        jump = None
        for level in reversed(range(LOOP_LEVELS)):
            if not armed[level]:
                continue
            if address != end[level]:
                break
            if count[level] > 0:
                count[level] -= 1
                jump = start[level]
                break
            armed[level] = False
        if jump is not None:
            address = jump
        elif address == last_addr:
            return order
        else:
            address += 1


def check_rules(words: list[Word]) -> None:
    """Raise if a loop or the program end is armed less than two reads before its last word."""
    order = expand(words)
    for index, address in enumerate(order):
        word = words[address]
        targets = []
        if word.loop is not None:
            targets.append(word.loop.end)
        if word.last_addr is not None:
            targets.append(word.last_addr)
        for target in targets:
            if target == address or target in order[index + 1:index + 2]:
                raise ValueError(f"word {address} arms address {target} too late")


def fill_beats(words: list[Word]) -> list[int]:
    """256-bit fill beats: word 2i in the low half, word 2i+1 in the high half."""
    packed = [word.pack() for word in words]
    if len(packed) % 2:
        packed.append(0)
    return [packed[2 * i] | (packed[2 * i + 1] << 128) for i in range(len(packed) // 2)]


# Vector compare

@dataclass
class CompareCounts:
    bits: int = 0
    bit_errors: int = 0
    word_errors: int = 0
    underrun: bool = False


def compare(vectors: list[Word], masks: list[int]) -> CompareCounts:
    """Loopback compare from a release: the n-th received vector meets the n-th expected word."""
    expected = [word for word in vectors if word.expect_valid]
    counts = CompareCounts()
    for index, received in enumerate(vectors):
        if index >= len(expected):
            counts.underrun = True
            break
        entry = expected[index]
        mask = masks[entry.mask_sel] & WORD_MASK
        errors = (received.drive ^ entry.expect) & ~mask & WORD_MASK
        counts.bits += WORD_BITS - bin(mask).count("1")
        counts.bit_errors += bin(errors).count("1")
        counts.word_errors += int(errors != 0)
    return counts


def fail_record(lane: int, index: int, errors: int) -> int:
    return (errors & WORD_MASK) | ((index & 0x1FFFFF) << 40) | ((lane & 7) << 61)


# Bonding

def bond_outcome(arrival: list[int], release: int) -> list[str]:
    """State of each lane's deskew FIFO at the release, from the cycle its marker reached the head."""
    outcome = []
    for cycle in arrival:
        behind = release - cycle
        if behind < 0:
            outcome.append("late")
        elif behind >= DESKEW_DEPTH:
            outcome.append("overflow")
        else:
            outcome.append("ready")
    return outcome


def bond_status(arrival: list[int], release: int) -> int:
    outcome = bond_outcome(arrival, release)
    ready = sum(1 << lane for lane, state in enumerate(outcome) if state == "ready")
    return ready | 1 << 8


# Fail log

class FailLog:
    """Round-robin collection into two logs, one collecting while the other drains.

    A record taken while the collecting log is full is lost, and the logs swap
    once the draining one is empty and the collecting one is not.
    """

    def __init__(self):
        self.pointer = 0
        self.collect: list[int] = []
        self.drain: list[int] = []
        self.kept = 0
        self.lost = 0

    def cycle(self, pending: list[list[int]], ready: bool) -> int | None:
        if not self.drain and self.collect:
            self.collect, self.drain = self.drain, self.collect
        for step in range(LANES):
            lane = (self.pointer + step) % LANES
            if pending[lane]:
                record = pending[lane].pop(0)
                self.pointer = (lane + 1) % LANES
                if len(self.collect) < LOG_DEPTH:
                    self.collect.append(record)
                    self.kept += 1
                else:
                    self.lost += 1
                break
        if ready and self.drain:
            return self.drain.pop(0)
        return None


def first_records(count: int) -> list[int]:
    """Lane order of the first records when every lane fails from the same cycle on."""
    log = FailLog()
    pending = [[fail_record(lane, index, 1) for index in range(count)] for lane in range(LANES)]
    order = []
    while len(order) < count:
        record = log.cycle(pending, ready=True)
        if record is not None:
            order.append(record >> 61)
    return order
