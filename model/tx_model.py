"""Cycle reference of a lane's transmit path: sequencer, slot scheduler, encoder and TX port register.

Use::

    model = TxModel(program, mode=1, loop_program=False, skp_interval=32)
    for edge in range(2000):
        out = model.step(seq_start=(edge == 20))
        out.tx_data, out.exp_valid, out.exp_data, out.exp_mask, out.prog_rd_en, ...

TxModel(program, other=None, mode=0, loop_program=False, tx_enable=True,
skp_interval=46, drive_seed=0x7FFFFFFF, expect_seed=0x7FFFFFFF, masks=None)
takes the program of buffer 0 (and of buffer 1 in ``other``) as lists of
128-bit instruction words (ints, or objects with a pack() method such as
instruction() builds) and the lane's configuration, which stays fixed for the
life of the model. mode is 0 for 8b/10b and 1 for 128b/130b.

step(seq_start=False, seq_swap=False) is one rising edge of clk_core, with
the two inputs as they were in the cycle before it. Edges count from 0, the
first edge after core_rst_n is released. It returns an Outputs record of the
lane outputs as registered at that edge; exp_data and exp_mask mean something
only with exp_valid. exp_restart marks the start's slot in the expected stream,
behind the expected words of the vectors read before the start. run(cycles,
starts=(), swaps=()) steps a number of edges, with seq_start high before the
listed edges and seq_swap given as a set of edges or as a function of (edge,
model), and returns the list of Outputs,
entry n for edge n. The list reads holds (E0 edge, buffer, address) of every
program read.

Timing: a word read by the program buffer at edge E0 (prog_rd_en high after
edge E0 - 1) is in tx_data after edge E0 + READ_TO_TX, and its expected word
is on exp_* after the same edge. seq_start before edge S makes the slot issued
at edge S + START_TO_SLOT the first of the new play. That slot is a SKP word
(8b/10b) or asks for a SKP block at the next block boundary (128b/130b), and
the marker follows in the next slot or block. The SKP count runs on through
starts and counts the marker.

Loop and end fields take effect at the read of their word, which matches the
RTL for programs whose loops nest properly and whose arming words are read at
least two reads ahead of the loop's or program's last word.

The model forms the line its own way: 8b/10b from code tables, with the
running disparity counted from the bits sent, and 128b/130b by laying out
blocks bit by bit and scrambling only payload bits that reach the line. It
raises ModelError when the line would run short of payload or when a vector
would leave later than the fixed latency.
"""

from dataclasses import dataclass

WORD_BITS = 40
WORD_MASK = (1 << WORD_BITS) - 1
LOOP_LEVELS = 4
READ_TO_TX = 6
START_TO_SLOT = 2
ISSUE_TO_TX = READ_TO_TX + 1
SWAP_HOLD = 4

K28_0 = 0x1C
K28_3 = 0x7C
K28_5 = 0xBC
SKP_WORD = (0xF << 32) | (K28_0 << 24) | (K28_0 << 16) | (K28_0 << 8) | K28_5
MARKER_WORD = (0x1 << 32) | K28_3

DATA, SKP, MARKER = 0, 1, 2
SKP_OS = bytes([0xAA] * 12 + [0xE1, 0x00, 0x00, 0x00])
MARKER_OS = bytes([0x1E] * 16)

# 5b/6b and 3b/4b codes as in the standard tables, abcdei and fghj, for RD -1 then RD +1
SIX = [
    ("100111", "011000"), ("011101", "100010"), ("101101", "010010"), ("110001", "110001"),
    ("110101", "001010"), ("101001", "101001"), ("011001", "011001"), ("111000", "000111"),
    ("111001", "000110"), ("100101", "100101"), ("010101", "010101"), ("110100", "110100"),
    ("001101", "001101"), ("101100", "101100"), ("011100", "011100"), ("010111", "101000"),
    ("011011", "100100"), ("100011", "100011"), ("010011", "010011"), ("110010", "110010"),
    ("001011", "001011"), ("101010", "101010"), ("011010", "011010"), ("111010", "000101"),
    ("110011", "001100"), ("100110", "100110"), ("010110", "010110"), ("110110", "001001"),
    ("001110", "001110"), ("101110", "010001"), ("011110", "100001"), ("101011", "010100"),
]
FOUR = [
    ("1011", "0100"), ("1001", "1001"), ("0101", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("1010", "1010"), ("0110", "0110"), ("1110", "0001"),
]
FOUR_ALT7 = ("0111", "1000")
# Control codes, whole symbol for RD -1; RD +1 is the complement
CONTROL = {
    0x1C: "0011110100", 0x3C: "0011111001", 0x5C: "0011110101", 0x7C: "0011110011",
    0x9C: "0011110010", 0xBC: "0011111010", 0xDC: "0011110110", 0xFC: "0011111000",
    0xF7: "1110101000", 0xFB: "1101101000", 0xFD: "1011101000", 0xFE: "0111101000",
}


class ModelError(Exception):
    """The model found a line that breaks its own rules."""


@dataclass
class Outputs:
    tx_data: int = 0
    exp_valid: bool = False
    exp_data: int = 0
    exp_mask: int = 0
    exp_restart: bool = False
    marker: bool = False
    prog_rd_en: bool = False
    prog_buf: int = 0
    prog_addr: int = 0
    stat_running: bool = False


def instruction(drive=0, expect=0, mask_sel=0, expect_valid=False, drive_prbs=False,
                expect_prbs=False, loop=None, last_addr=None):
    """Pack one 128-bit program word; loop is (level, start, end, count)."""
    value = (drive & WORD_MASK) | ((expect & WORD_MASK) << 40) | ((mask_sel & 7) << 80)
    value |= int(expect_valid) << 83 | int(drive_prbs) << 84 | int(expect_prbs) << 85
    if loop is not None:
        level, start, end, count = loop
        value |= 1 << 86 | (level & 3) << 87 | (start & 0xFF) << 89 | (end & 0xFF) << 97
        value |= (count & 0xFFF) << 105
    if last_addr is not None:
        value |= 1 << 117 | (last_addr & 0xFF) << 118
    return value


def _field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def encode_symbol(byte, control, rd):
    """10-bit code of one symbol (bit a at index 0) and the running disparity after it."""
    if control and byte in CONTROL:
        text = CONTROL[byte]
        if rd > 0:
            text = "".join("1" if c == "0" else "0" for c in text)
    else:
        x = byte & 0x1F
        y = byte >> 5
        six = SIX[x][0 if rd < 0 else 1]
        rd6 = -rd if six.count("1") != 3 else rd
        if y == 7 and ((rd6 < 0 and x in (17, 18, 20)) or (rd6 > 0 and x in (11, 13, 14))):
            four = FOUR_ALT7[0 if rd6 < 0 else 1]
        else:
            four = FOUR[y][0 if rd6 < 0 else 1]
        text = six + four
    ones = text.count("1")
    if ones == 5:
        rd_out = rd
    elif ones == 6 and rd < 0:
        rd_out = 1
    elif ones == 4 and rd > 0:
        rd_out = -1
    else:
        raise ModelError(f"symbol {byte:#x} breaks the running disparity")
    code = 0
    for index, char in enumerate(text):
        code |= int(char) << index
    return code, rd_out


def _prbs_bits(history, count):
    """Advance a PRBS31 history (oldest first, 31 bits) by count bits; returns the new bits."""
    out = []
    for _ in range(count):
        bit = history[-28] ^ history[-31]
        history.append(bit)
        out.append(bit)
    del history[:-31]
    return out


def _seed_history(seed):
    return [(seed >> i) & 1 for i in range(31)]


def _bits_to_int(bits):
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    return value


class TxModel:
    """Transmit path of one lane; see the module text for the interface."""

    def __init__(self, program, other=None, mode=0, loop_program=False, tx_enable=True,
                 skp_interval=46, drive_seed=0x7FFFFFFF, expect_seed=0x7FFFFFFF, masks=None):
        self.buffers = [self._words(program), self._words(other or [])]
        self.mode = mode
        self.loop_program = loop_program
        self.tx_enable = tx_enable
        self.skp_interval = skp_interval
        self.drive_seed = drive_seed
        self.expect_seed = expect_seed
        self.masks = list(masks) if masks is not None else [0] * 8
        self.cycle = 0
        self.reads = []
        # input registers
        self._start_q = False
        self._swap_q = False
        # scheduler: slot decided for the next edge
        self._next_slot = None
        self._word_count = 0
        self._code_marker = False
        self._skp_wait = False
        self._marker_wait = False
        self._data_blocks = 1
        self._block_types = {0: DATA}
        # fetch unit
        self._state = "idle"
        self._restart = False
        self._swap_hold = 0
        self._rd_en = False
        self._addr = 0
        self._buf = 0
        self._armed = [False] * LOOP_LEVELS
        self._loop = [(0, 0, 0)] * LOOP_LEVELS
        self._count = [0] * LOOP_LEVELS
        self._last = None
        # vector expansion
        self._drive_prbs = _seed_history(0x7FFFFFFF)
        self._expect_prbs = _seed_history(0x7FFFFFFF)
        # line
        self._rd = -1
        self._window = 0
        self._payload = []
        self._scrambler = [1] * 58
        # words on their way to the TX port register
        self._pipe = [Outputs() for _ in range(ISSUE_TO_TX)]

    @staticmethod
    def _words(program):
        words = [w.pack() if hasattr(w, "pack") else int(w) for w in program]
        return words + [0] * (256 - len(words))

    def run(self, cycles, starts=(), swaps=()):
        out = []
        for _ in range(cycles):
            if callable(swaps):
                swap = swaps(self.cycle, self)
            else:
                swap = self.cycle in swaps
            out.append(self.step(self.cycle in starts, swap))
        return out

    def step(self, seq_start=False, seq_swap=False):
        slot = self._next_slot
        issued = self._issue(slot) if slot is not None else None
        self._next_slot = self._schedule(self._start_q)
        self._start_q = bool(seq_start)
        self._swap_q = bool(seq_swap)
        self.cycle += 1

        self._pipe.append(issued if issued is not None else Outputs())
        ready = self._pipe.pop(0)
        return Outputs(
            tx_data=ready.tx_data if self.tx_enable else 0,
            exp_valid=ready.exp_valid,
            exp_data=ready.exp_data,
            exp_mask=ready.exp_mask,
            exp_restart=ready.exp_restart,
            marker=ready.marker,
            prog_rd_en=self._rd_en,
            prog_buf=self._buf,
            prog_addr=self._addr,
            stat_running=self._state != "idle",
        )

    # Scheduler

    def _schedule(self, start):
        if self.mode == 0:
            # A start in the marker slot shares that marker
            marker = self._code_marker
            if marker:
                kind, self._word_count = "marker", self._word_count + 1
            elif start or self._word_count >= self.skp_interval:
                kind, self._word_count = "skp", 0
            else:
                kind, self._word_count = "feed", self._word_count + 1
            self._code_marker = start and not marker
            return {"start": start, "feed": kind == "feed", "kind": kind, "marker": marker}

        # The window of the next slot, and the type of a block it reaches into
        begin = self._window * WORD_BITS
        block = begin // 130
        offset = begin % 130
        marker = False
        # A start asks for a SKP block and then the marker block, and shares any still waiting
        skp_request = self._skp_wait or start
        if offset >= 90:
            if self._marker_wait:
                new_type = MARKER
                marker = True
            elif skp_request or self._data_blocks >= self.skp_interval:
                new_type = SKP
            else:
                new_type = DATA
            self._block_types[block + 1] = new_type
            self._data_blocks = 0 if new_type == SKP else self._data_blocks + 1
            self._marker_wait = not self._marker_wait and skp_request
            self._skp_wait = False
        else:
            self._skp_wait = not self._marker_wait and skp_request
        need = sum(1 for p in range(begin, begin + WORD_BITS)
                   if p % 130 >= 2 and self._block_types[p // 130] == DATA)
        feed = len(self._payload) < need
        kind = "feed" if feed else "other"
        return {"start": start, "feed": feed, "kind": kind, "marker": marker}

    # Fetch unit

    def _follow(self, address):
        jump = None
        drops = []
        for level in reversed(range(LOOP_LEVELS)):
            if not self._armed[level]:
                continue
            if self._loop[level][1] != address:
                break
            if self._count[level] > 0:
                jump = level
                break
            drops.append(level)
        at_last = jump is None and self._last == address
        return jump, drops, at_last

    def _clear_program(self):
        self._armed = [False] * LOOP_LEVELS
        self._last = None

    def _issue(self, slot):
        start = slot["start"]
        can_read = self._state == "run" and slot["feed"] and not start
        follow = can_read and not self._restart
        jump, drops, at_last = self._follow(self._addr) if follow else (None, [], False)
        program_end = follow and at_last
        wrap = program_end and self.loop_program
        do_read = can_read and not (program_end and not self.loop_program)
        toggle = (start or wrap) and self._swap_q and self._swap_hold == 0

        if self._swap_hold:
            self._swap_hold -= 1
        if toggle:
            self._buf ^= 1
            self._swap_hold = SWAP_HOLD

        if start or program_end:
            self._clear_program()
        elif follow:
            for level in drops:
                self._armed[level] = False
            if jump is not None:
                self._count[jump] -= 1

        if start:
            self._state = "run" if slot["marker"] else "wait"
            self._restart = True
        elif self._state == "wait" and slot["marker"]:
            self._state = "run"
        elif program_end and not self.loop_program:
            self._state = "idle"

        if start:
            self._drive_prbs = _seed_history(self.drive_seed)
            self._expect_prbs = _seed_history(self.expect_seed)

        self._rd_en = do_read
        vector = None
        if do_read:
            if self._restart or wrap:
                self._addr = 0
            elif jump is not None:
                self._addr = self._loop[jump][0]
            else:
                self._addr = (self._addr + 1) & 0xFF
            self._restart = False
            word = self.buffers[self._buf][self._addr]
            self.reads.append((self.cycle + 1, self._buf, self._addr))
            if _field(word, 86, 1):
                level = _field(word, 87, 2)
                self._armed[level] = True
                self._loop[level] = (_field(word, 89, 8), _field(word, 97, 8))
                self._count[level] = _field(word, 105, 12)
            if _field(word, 117, 1):
                self._last = _field(word, 118, 8)
            vector = self._expand(word)

        out = Outputs(exp_restart=start, marker=slot["marker"])
        if vector is not None:
            drive, out.exp_valid, out.exp_data, out.exp_mask = vector
        else:
            drive = None
        if self.mode == 0:
            if drive is not None:
                lane_word = drive
            elif slot["kind"] == "marker":
                lane_word = MARKER_WORD
            else:
                lane_word = SKP_WORD
            out.tx_data = self._encode_word(lane_word)
        else:
            payload = None
            if slot["feed"]:
                payload = drive if drive is not None else 0
            out.tx_data = self._block_window(payload, slot["marker"])
        return out

    def _expand(self, word):
        keep = WORD_MASK if self.mode else 0xFFFFFFFF
        if _field(word, 84, 1):
            drive = _bits_to_int(_prbs_bits(self._drive_prbs, WORD_BITS)) & keep
        else:
            drive = _field(word, 0, WORD_BITS)
        if _field(word, 85, 1):
            expect = _bits_to_int(_prbs_bits(self._expect_prbs, WORD_BITS)) & keep
        else:
            expect = _field(word, 40, WORD_BITS)
        valid = bool(_field(word, 83, 1))
        mask = self.masks[_field(word, 80, 3)] if valid else 0
        return drive, valid, expect if valid else 0, mask

    # Line formation

    def _encode_word(self, lane_word):
        value = 0
        for i in range(4):
            code, self._rd = encode_symbol((lane_word >> (8 * i)) & 0xFF, (lane_word >> (32 + i)) & 1, self._rd)
            value |= code << (10 * i)
        return value

    def _block_window(self, payload, marker):
        """40 line bits of the next window; payload is the word fed in this slot, if any."""
        if payload is not None:
            self._payload.extend((payload >> i) & 1 for i in range(WORD_BITS))
        begin = self._window * WORD_BITS
        value = 0
        for index in range(WORD_BITS):
            position = begin + index
            block = position // 130
            offset = position % 130
            kind = self._block_types[block]
            if offset < 2:
                bit = offset if kind == DATA else 1 - offset
            elif kind == DATA:
                if not self._payload:
                    raise ModelError(f"line ran out of payload at bit {position}")
                data = self._payload.pop(0)
                bit = data ^ self._scrambler[38] ^ self._scrambler[57]
                self._scrambler.insert(0, bit)
                del self._scrambler[58:]
            else:
                body = offset - 2
                pattern = SKP_OS if kind == SKP else MARKER_OS
                bit = (pattern[body // 8] >> (body % 8)) & 1
            value |= bit << index
        if payload is not None and len(self._payload) >= WORD_BITS:
            raise ModelError(f"word fed at window {self._window} does not start on the line in it")
        if marker:
            self._payload.clear()
        self._window += 1
        return value
