"""Word-level reference of the lane's receive core: elastic buffer, deskew and comparator.

The classes follow the RTL decisions word by word, without the clock crossing. The elastic
buffer reader takes the fill that the core side sees as an argument, so a testbench can feed
it the RTL's own fill or the true queue length.
"""

from collections import deque
from dataclasses import dataclass

WORD_BITS = 40
COUNTER_BITS = 48
COUNTER_MAX = (1 << COUNTER_BITS) - 1
FAIL_LOST_MAX = (1 << 32) - 1
INDEX_BITS = 21
EXPECT_SLOTS = 8
DESKEW_SLOTS = 8
FAIL_SLOTS = 4
PAUSE_PERIOD = 65
PRBS_ORDER = 31
PRBS_TAP = 28
EB_DEPTH = 16
GAP_MAX = 7


@dataclass(frozen=True)
class LaneWord:
    """One lane word as it leaves the receive decoder or the elastic buffer."""

    data: int = 0
    skp: bool = False
    skp_point: bool = False
    marker: bool = False
    code_err: bool = False


SKP_WORD = LaneWord(skp=True)


def default_levels(depth):
    """Return the reset values (LOW, TARGET, HIGH) of EB_LEVELS for an elastic buffer depth."""
    return depth - 6, depth - 6, depth - 5


def cyclic_gray(count, length):
    """Encode count (0 <= count < length) in the cyclic Gray code of an even length.

    The code is the middle `length` codes of the reflected Gray code of the next power of
    two, so the last and the first code differ in the top bit only.
    """
    if length % 2:
        raise ValueError("the cyclic Gray code needs an even length")
    span = 1 << (length - 1).bit_length()
    shifted = count + (span - length) // 2
    return shifted ^ (shifted >> 1)


def cyclic_gray_decode(code, length):
    """Invert cyclic_gray."""
    span = 1 << (length - 1).bit_length()
    binary = 0
    while code:
        binary ^= code
        code >>= 1
    return binary - (span - length) // 2


class ElasticBufferReader:
    """Read side of the elastic buffer, one call of step() per core cycle.

    Words written by the receive side are appended with write(). step(fill) applies, in this
    order: the 128b/130b pause (one cycle in 65 outputs nothing), priming (nothing is read
    until the fill reaches TARGET, after reset and after an underflow), marker wait (a marker
    at the head waits there while the fill is below TARGET, and a bare SKP word is output in
    its place), add (the head is a SKP word or carries skp_point and the fill is below LOW: a
    bare SKP word is output and the head stays), underflow (a read is due, nothing was added
    and the fill is zero), drop (the head is a SKP word, the fill is above HIGH and at least
    two: the SKP word is discarded and the next word is output), and otherwise the head is
    output.

    A marker thus always leaves with TARGET words behind it. An add run goes on for the TARGET
    deficit seen at its first add. At a SKP word with a word behind it, the run is held to
    that word's write gap plus one, so the gaps of later sets are made up at their own add
    points.

    The RTL sees its fill a few cycles late and compares the three levels with the seen
    fill plus one; fill_lag=1 with the RTL's own EB_FILL as the fill reproduces that.
    """

    def __init__(self, depth=EB_DEPTH, levels=None, mode_130b=False, fill_lag=0):
        self.depth = depth
        self.low, self.target, self.high = levels or default_levels(depth)
        self.mode_130b = mode_130b
        self.fill_lag = fill_lag
        self.words = deque()
        self.gaps = deque()
        self.started = False
        self.adding = False
        self.adds_left = 0
        self.pause_count = 0
        self.underflows = 0
        self.adds = 0
        self.marker_waits = 0
        self.drops = 0

    def write(self, word, gap=0):
        """Append a word from the receive side (only valid words are written).

        gap is the number of receive cycles without a word since the previous one.
        """
        self.words.append(word)
        self.gaps.append(min(gap, GAP_MAX))

    def step(self, fill=None):
        """Advance one core cycle and return the output LaneWord or None.

        fill is the word count the decision uses; by default the true queue length.
        """
        if fill is None:
            fill = len(self.words)

        pause = self.mode_130b and self.pause_count == PAUSE_PERIOD - 1
        if not self.mode_130b or pause:
            self.pause_count = 0
        else:
            self.pause_count += 1

        level = fill + self.fill_lag
        if not self.started:
            self.started = level >= self.target
            return None
        if pause:
            return None

        if fill > 0 and self.words[0].marker and level < self.target:
            self.adding = False
            self.marker_waits += 1
            return SKP_WORD

        skp_head = fill > 0 and (self.words[0].skp or self.words[0].skp_point)
        if skp_head and (self.adds_left > 0 if self.adding else level < self.low):
            if self.adding:
                self.adds_left -= 1
            else:
                self.adds_left = max(self.target - level - 1, 0)
                if fill >= 2:
                    self.adds_left = min(self.adds_left, self.gaps[1])
            self.adding = True
            self.adds += 1
            return SKP_WORD
        self.adding = False

        # a SKP word with nothing behind it is output again while the fill is below LOW
        if fill == 1 and self.words[0].skp and level < self.low:
            self.adds += 1
            return SKP_WORD

        if fill == 0:
            self.started = False
            self.underflows += 1
            return None

        head = self.words[0]

        if head.skp and level > self.high and fill >= 2:
            self.words.popleft()
            self.gaps.popleft()
            self.drops += 1
        word = self.words.popleft()
        self.gaps.popleft()
        return LaneWord(word.data, word.skp, False, word.marker, word.code_err)


class Deskew:
    """Deskew FIFO and bond release decision of one lane.

    Before a release, words ahead of a marker are dropped, the marker is held at the head
    and up to seven words queue behind it; an eighth word is an overflow, which empties the
    FIFO until the next marker. release() returns "start", "late" or "overflow". After a
    failed release the lane ignores words until the next start. PRBS mode bonds the same
    way, so the checker seeds on the first data word after the marker. The elastic buffer
    adds no SKP word behind a marker, so the first data word is compared one cycle after
    the release if a word arrives then.

    release() is called at the edge where the lane acts on bond_release, which
    ReleaseTiming gives.
    """

    def __init__(self):
        self.start()

    def start(self):
        """seq_start or an elastic buffer restart: back to hunting for the marker."""
        self.fifo = deque()
        self.overflowed = False
        self.comparing = False
        self.parked = False

    restart = start

    @property
    def bond_ready(self):
        """Marker at the head and no overflow until the release, its judgement after it."""
        if self.comparing or self.parked:
            return self.comparing
        return bool(self.fifo) and not self.overflowed

    def push(self, word):
        """Take one valid word from the elastic buffer; returns True on an overflow."""
        if self.comparing:
            self.fifo.append(word)
            return False
        if self.parked:
            return False
        if word.marker:
            self.fifo = deque([word])
            self.overflowed = False
            return False
        if not self.fifo:
            return False
        if len(self.fifo) == DESKEW_SLOTS:
            self.fifo.clear()
            self.overflowed = True
            return True
        self.fifo.append(word)
        return False

    def release(self):
        """Apply bond_release and return the outcome, or None while already comparing."""
        if self.comparing or self.parked:
            return None
        if self.bond_ready:
            self.fifo.popleft()
            self.comparing = True
            return "start"
        outcome = "overflow" if self.overflowed else "late"
        self.fifo.clear()
        self.parked = True
        return outcome

    def pop(self):
        """Next word toward the comparator while comparing (one a cycle), or None."""
        if self.comparing and self.fifo:
            return self.fifo.popleft()
        return None


# The port register loads a start's marker word (8b/10b) or marker slot's word no earlier than
# S + 9, where S is the edge that samples seq_start
MARKER_EDGE_MIN = 9
RELEASE_DELAY_MAX = 6

# The first expected word enters the expect queue so that the first compare finds this many
# words queued, 8b/10b first; its vector's expected word reaches the queue READ_TO_QUEUE edges
# after the read
EXPECT_QUEUED = (7, 12)
READ_TO_QUEUE = 7


class ReleaseTiming:
    """Edge at which a lane acts on bond_release, from the starts and markers it has seen.

    start(S) is a seq_start sampled at edge S. marker(P) is a marker word (8b/10b) or marker
    slot's word in the TX port register at edge P. A marker at S + 9 + d with d >= 0 belongs
    to the last start and sets the release delay d (0 or 1 in 8b/10b, 0 to 6 in 128b/130b);
    an earlier one belongs to an earlier start. release(R) returns R + d, or R when the
    start's marker had not left the encoder by R (it does so two edges before the port
    register takes it).
    """

    def __init__(self):
        self.start_edge = None
        self.delay = None
        self.marker_edge = None

    def start(self, edge):
        self.start_edge = edge
        self.delay = None
        self.marker_edge = None

    def marker(self, edge):
        if self.start_edge is None or edge < self.start_edge + MARKER_EDGE_MIN:
            return
        delay = edge - self.start_edge - MARKER_EDGE_MIN
        if delay > RELEASE_DELAY_MAX:
            raise ValueError(f"marker {delay} cycles later than a start allows")
        self.delay = delay
        self.marker_edge = edge

    def release(self, edge):
        if self.delay is None or edge < self.marker_edge - 1:
            return edge
        return edge + self.delay


def first_expected_read(act_edge, mode_130b):
    """Edge E0 of the read of the vector with a start's first expected word, for a lane that
    acts on the release at act_edge: R + d - 13 in 8b/10b, R + d - 18 in 128b/130b."""
    return act_edge + 1 - EXPECT_QUEUED[int(mode_130b)] - READ_TO_QUEUE


def fail_record(lane_id, index, diff):
    """Pack a 64-bit fail record: error bits, compared-word index, lane number."""
    return (lane_id << 61) | ((index & ((1 << INDEX_BITS) - 1)) << 40) | diff


def prbs31_bits(seed, count):
    """Return `count` bits of the sequence x[n] = x[n-28] ^ x[n-31] after 31 seed bits.

    seed bit 0 is the oldest bit; the seed bits themselves are the first 31 returned.
    """
    bits = [(seed >> i) & 1 for i in range(PRBS_ORDER)]
    while len(bits) < count:
        n = len(bits)
        bits.append(bits[n - PRBS_TAP] ^ bits[n - PRBS_ORDER])
    return bits[:count]


def popcount(value):
    return bin(value).count("1")


class Comparator:
    """Comparator of one lane: expect queue or PRBS31 check, counters and fail FIFO.

    Counters are bits compared, bit errors and word errors. When an increment would take
    any of them past 2**48 - 1, none of the three changes and the overflow bit sets; they
    stay stopped until clear(). A failing word leaves a record in a 4-deep FIFO; a record
    that finds four held is dropped and counted in fail_lost (32 bits, saturating).
    """

    def __init__(self, lane_id=0, mode_130b=False, prbs=False):
        self.lane_id = lane_id
        self.mode_130b = mode_130b
        self.prbs = prbs
        self.bits = 0
        self.bit_errors = 0
        self.word_errors = 0
        self.overflow = False
        self.fail_lost = 0
        self.fails = deque()
        self.expect = deque()
        self.collecting = False
        self.overruns = 0
        self.underruns = 0
        self.index = 0
        self.history = None

    def seq_start(self):
        """Empty the expect queue and take no expected words until the restart mark.

        Expected words of vectors read before the start still arrive after it, and are dropped.
        """
        self.expect.clear()
        self.collecting = False

    def expect_restart(self):
        """Restart mark from the sequencer: empty the queue and take expected words again.

        The queue keeps taking them until the next start, also while nothing is compared
        (before the release, after a failed one or after a restart), so it can overrun.
        """
        self.expect.clear()
        self.collecting = True

    def compare_start(self):
        """A good release: index restarts at zero and the PRBS checker seeds again."""
        self.index = 0
        self.history = None

    def push_expected(self, data, mask):
        """Expected word from the sequencer (mask bit set = not compared)."""
        if not self.collecting or self.prbs:
            return
        if len(self.expect) == EXPECT_SLOTS:
            self.overruns += 1
            return
        self.expect.append((data, mask))

    def _expected_prbs(self, data):
        width = WORD_BITS if self.mode_130b else 32
        ignored = 0 if self.mode_130b else 0xFF << 32
        if self.history is None:
            sequence = [(data >> i) & 1 for i in range(PRBS_ORDER)]
            word_bits = list(sequence)
            ignored |= (1 << PRBS_ORDER) - 1
        else:
            sequence = list(self.history)
            word_bits = []
        while len(word_bits) < width:
            n = len(sequence)
            bit = sequence[n - PRBS_TAP] ^ sequence[n - PRBS_ORDER]
            sequence.append(bit)
            word_bits.append(bit)
        self.history = sequence[-PRBS_ORDER:]
        expected = sum(bit << i for i, bit in enumerate(word_bits))
        return expected, ignored

    def compare(self, data):
        """Compare one received data word (SKP and marker words never get here)."""
        if self.prbs:
            expected, ignored = self._expected_prbs(data)
        else:
            if not self.expect:
                self.underruns += 1
                return
            expected, ignored = self.expect.popleft()
        care = ~ignored & ((1 << WORD_BITS) - 1)
        diff = (data ^ expected) & care
        index = self.index
        self.index += 1
        self._count(popcount(care), popcount(diff), 1 if diff else 0)
        if diff:
            if len(self.fails) == FAIL_SLOTS:
                self.fail_lost = min(self.fail_lost + 1, FAIL_LOST_MAX)
            else:
                self.fails.append(fail_record(self.lane_id, index, diff))

    def _count(self, bits, bit_errors, word_errors):
        if self.overflow:
            return
        if (self.bits + bits > COUNTER_MAX or self.bit_errors + bit_errors > COUNTER_MAX
                or self.word_errors + word_errors > COUNTER_MAX):
            self.overflow = True
            return
        self.bits += bits
        self.bit_errors += bit_errors
        self.word_errors += word_errors

    def clear(self):
        """cnt_clear: the three counters, the overflow bit and fail_lost go to zero."""
        self.bits = self.bit_errors = self.word_errors = 0
        self.overflow = False
        self.fail_lost = 0

    def load(self, counter, value):
        """Preset a counter ("bits", "bit_errors" or "word_errors") as a register write does."""
        setattr(self, counter, value & COUNTER_MAX)

    def snapshot(self):
        """Values that cnt_snap copies: (bits, bit_errors, word_errors, overflow)."""
        return self.bits, self.bit_errors, self.word_errors, self.overflow

    def take_record(self):
        """The top takes the head record; returns it or None."""
        return self.fails.popleft() if self.fails else None
