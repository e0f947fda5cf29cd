"""Reference model of the lane receive path on rx_clk (rx_align and rx_dec).

RxModel.step() takes the 40-bit rx_data word of one rx_clk cycle and returns the
lane word that the RTL writes toward the elastic buffer for it, LATENCY cycles
later in the RTL, or None. The loops that close through the pipeline (comma lock
against code errors, bit slip against the block parser) keep the RTL's cycle
counts, so the two streams agree word for word, tags included.

The module also holds the 8b/10b tables with an encoder, and the 128b/130b line
constants, for use by the far-end model and the benches.
"""

from collections import namedtuple

MASK40 = (1 << 40) - 1

# 8b/10b

K28_0 = 0x1C
K28_3 = 0x7C
K28_5 = 0xBC

# abcdei at negative and positive running disparity, index EDCBA
_SIX = [
    ("100111", "011000"), ("011101", "100010"), ("101101", "010010"), ("110001", "110001"),
    ("110101", "001010"), ("101001", "101001"), ("011001", "011001"), ("111000", "000111"),
    ("111001", "000110"), ("100101", "100101"), ("010101", "010101"), ("110100", "110100"),
    ("001101", "001101"), ("101100", "101100"), ("011100", "011100"), ("010111", "101000"),
    ("011011", "100100"), ("100011", "100011"), ("010011", "010011"), ("110010", "110010"),
    ("001011", "001011"), ("101010", "101010"), ("011010", "011010"), ("111010", "000101"),
    ("110011", "001100"), ("100110", "100110"), ("010110", "010110"), ("110110", "001001"),
    ("001110", "001110"), ("101110", "010001"), ("011110", "100001"), ("101011", "010100"),
]
_SIX_K28 = ("001111", "110000")

# fghj at negative and positive running disparity, index HGF
_FOUR_D = [
    ("1011", "0100"), ("1001", "1001"), ("0101", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("1010", "1010"), ("0110", "0110"), ("1110", "0001"),
]
_FOUR_A7 = ("0111", "1000")
_FOUR_K = [
    ("1011", "0100"), ("0110", "1001"), ("1010", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("0101", "1010"), ("1001", "0110"), ("0111", "1000"),
]

K_CODES = [0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE]


def _sub_disparity(bits, rd):
    """Running disparity after a sub-block, with the 000111/111000 and 0011/1100 rules."""
    ones = bits.count("1")
    half = len(bits) // 2
    if ones > half or bits in ("000111", "0011"):
        return 1
    if ones < half or bits in ("111000", "1100"):
        return 0
    return rd


def _to_code(bits):
    return sum(1 << i for i, c in enumerate(bits) if c == "1")


def _to_bits(code, width):
    return "".join("1" if (code >> i) & 1 else "0" for i in range(width))


def encode_symbol(byte, k, rd):
    """Encode one byte; returns (10-bit code with bit 0 = a, running disparity after).

    rd is 0 for negative and 1 for positive running disparity.
    """
    x = byte & 31
    y = byte >> 5
    if k:
        if byte not in K_CODES:
            raise ValueError("no such control symbol: 0x%02X" % byte)
        six = _SIX_K28[rd] if x == 28 else _SIX[x][rd]
    else:
        six = _SIX[x][rd]
    rd_mid = _sub_disparity(six, rd)
    if k:
        four = _FOUR_K[y][rd_mid]
    elif y == 7 and ((rd_mid == 0 and x in (17, 18, 20)) or (rd_mid == 1 and x in (11, 13, 14))):
        four = _FOUR_A7[rd_mid]
    else:
        four = _FOUR_D[y][rd_mid]
    return _to_code(six + four), _sub_disparity(four, rd_mid)


def code_table():
    """All legal codes: {(code, rd): (byte, k, rd_after)}."""
    table = {}
    for rd in (0, 1):
        for byte in range(256):
            code, rd_after = encode_symbol(byte, 0, rd)
            table[(code, rd)] = (byte, 0, rd_after)
        for byte in K_CODES:
            code, rd_after = encode_symbol(byte, 1, rd)
            table[(code, rd)] = (byte, 1, rd_after)
    return table


def encode_word(data, rd):
    """Encode a 36-bit lane-word data field (bytes in [31:0], K flags in [35:32]).

    Returns (40-bit PHY word, running disparity after).
    """
    word = 0
    for i in range(4):
        code, rd = encode_symbol((data >> (8 * i)) & 0xFF, (data >> (32 + i)) & 1, rd)
        word |= code << (10 * i)
    return word, rd


SKP_DATA = (0xF << 32) | (K28_0 << 24) | (K28_0 << 16) | (K28_0 << 8) | K28_5
MARKER_DATA = (0x1 << 32) | K28_3

_SIX_VALUE = {}
for _x, _pair in enumerate(_SIX):
    for _bits in _pair:
        _SIX_VALUE[_bits] = _x
for _bits in _SIX_K28:
    _SIX_VALUE[_bits] = 28
_FOUR_VALUE = {}
for _y, _pair in enumerate(_FOUR_D):
    for _bits in _pair:
        _FOUR_VALUE[_bits] = _y
for _bits in _FOUR_A7:
    _FOUR_VALUE[_bits] = 7

_ALT7_AFTER = {
    "0111": {"100011", "010011", "001011", "110000", "000101", "001001", "010001", "100001"},
    "1000": {"110100", "101100", "011100", "001111", "111010", "110110", "101110", "011110"},
}
_KX7_SIX = {"111010", "000101", "110110", "001001", "101110", "010001", "011110", "100001"}


def decode_symbol(code, rd, known):
    """Decode one 10-bit code the way the RTL does, sub-block by sub-block.

    rd is the running disparity before the symbol and known says whether it has
    been fixed since lock; disparity is only checked when known. Returns
    (byte, k, error, rd_after, known_after). A symbol in error decodes as D0.0.
    """
    bits = _to_bits(code, 10)
    six = bits[:6]
    four = bits[6:]
    ones6 = six.count("1")
    ones4 = four.count("1")

    six_legal = 2 <= ones6 <= 4 and six not in ("111100", "000011")
    four_legal = 1 <= ones4 <= 3
    is_k28 = six in _SIX_K28
    alt7 = four in _FOUR_A7
    primary7 = four in ("1110", "0001")
    alt7_legal = alt7 and six in _ALT7_AFTER[four]
    primary7_illegal = primary7 and (
        is_k28
        or (four == "1110" and six in ("100011", "010011", "001011"))
        or (four == "0001" and six in ("110100", "101100", "011100")))
    error = (not six_legal) or (not four_legal) or (alt7 and not alt7_legal) or primary7_illegal

    # running disparity
    if known and ((rd == 1 and (ones6 > 3 or six == "111000")) or (rd == 0 and (ones6 < 3 or six == "000111"))):
        error = True
    six_pos = ones6 > 3 or six == "000111"
    six_neg = ones6 < 3 or six == "111000"
    if six_pos:
        rd = 1
    elif six_neg:
        rd = 0
    known = known or six_pos or six_neg
    if known and ((rd == 1 and (ones4 > 2 or four == "1100")) or (rd == 0 and (ones4 < 2 or four == "0011"))):
        error = True
    four_pos = ones4 > 2 or four == "0011"
    four_neg = ones4 < 2 or four == "1100"
    if four_pos:
        rd = 1
    elif four_neg:
        rd = 0
    known = known or four_pos or four_neg

    if error:
        return 0, 0, True, rd, known
    four_value = _to_bits(~_to_code(four) & 0xF, 4) if six == "110000" else four
    byte = (_FOUR_VALUE.get(four_value, 0) << 5) | _SIX_VALUE.get(six, 0)
    k = is_k28 or (six in _KX7_SIX and alt7)
    return byte, int(k), False, rd, known


_COMMA_CODES = (encode_symbol(K28_5, 1, 0)[0], encode_symbol(K28_5, 1, 1)[0])

# 128b/130b

OS_SKP = 0xAA
OS_SKP_END = 0xE1
OS_MARKER = 0x1E


def descramble(word, history):
    """Feed-forward descramble of one 40-bit word; history holds the 80 bits before it."""
    line = (word << 80) | history
    out = 0
    for j in range(40):
        bit = ((line >> (80 + j)) ^ (line >> (41 + j)) ^ (line >> (22 + j))) & 1
        out |= bit << j
    return out


LaneWord = namedtuple("LaneWord", "data skp skp_point marker code_err")
LaneWord.__doc__ = "One lane word as written to the elastic buffer (valid words only)."


def pack_lane_word(word):
    """45-bit value of lane_word_t: {data, valid, skp, skp_point, marker, code_err}."""
    return ((word.data << 5) | (1 << 4) | (int(word.skp) << 3) | (int(word.skp_point) << 2)
            | (int(word.marker) << 1) | int(word.code_err))


class _Item:
    """What a decoder path hands to the write stage in one cycle."""

    def __init__(self, valid=False, data=0, err=False, marker=False, skp=False):
        self.valid = valid
        self.data = data
        self.err = err
        self.marker = marker
        self.skp = skp


class RxModel:
    """Cycle model of rx_align and rx_dec for one lane.

    mode is 0 for 8b/10b and 1 for 128b/130b. Call step(rx_word) once per rx_clk
    cycle with the word at the RX pins, starting with the first cycle out of reset
    (the RTL must have seen zero words while in reset). step() returns a LaneWord
    or None; the RTL writes the same word LATENCY[mode] cycles later. locked and
    code_errors follow the RTL's status outputs.
    """

    LATENCY = (7, 9)

    # 8b/10b lock rule
    LOCK_COMMAS = 3
    UNLOCK_ERRORS = 4
    UNLOCK_WINDOW = 16
    # cycles from the shifter window to the comma hit reaching the lock logic
    COMMA_DELAY = 2
    # cycles from the shifter window to its code error reaching the lock logic
    ERROR_DELAY = 6

    # 128b/130b lock rule
    LOCK_GOOD = 16
    UNLOCK_BAD = 4
    UNLOCK_HEADERS = 64
    SEARCH_WORDS = 64
    FRAME_PAIRS = 65
    # cycles from the search of a word to the first shifter window that is slipped
    SLIP_DELAY = 4
    # the search resumes HOLDOFF + 1 cycles after it asks for a slip, and HOLDOFF - 4 after reset
    HOLDOFF = 11

    def __init__(self, mode):
        self.mode = mode
        self.cycle = 0
        self.code_errors = 0
        self._last_rx = 0
        self._pending = False
        # 8b/10b aligner
        self._phase = 0
        self._comma_count = 0
        self._comma_lock = False
        self._hits = [0] * self.COMMA_DELAY
        self._errors = [0] * self.ERROR_DELAY
        self._error_history = 0
        self._error_count = 0
        # 8b/10b decoder
        self._rd = 0
        self._rd_known = False
        self._set_carry = False
        self._held = []
        self._framed = False
        # 128b/130b aligner
        self._offset = 0
        self._slip_at = set()
        # 128b/130b parser
        self._window = [0] * 6
        self._count = 0
        self._position = 0
        self._current_data = False
        self._current_err = False
        self._block_lock = False
        self._holdoff_until = self.HOLDOFF - 4
        # 128b/130b search: header counts by frame slot, SKP carries, lock as the search sees it
        self._scores = [0] * self.FRAME_PAIRS
        self._carries = [None, None]
        self._search_count = 0
        self._take = None
        self._lock_seen = [False, False]
        self._bad_history = 0
        self._bad_count = 0
        # 128b/130b payload
        self._fill = 0
        self._partial = 0
        self._partial_err = False
        self._marker_pending = False
        self._marker_phase = 0
        self._history = 0
        self._previous = 0
        self._previous_err = False
        self._cut_phase = 0
        # The 128b/130b shifter already passes the zero word of the last reset cycle.
        if mode:
            self.cycle = -1
            self._step_128b130b(0)
            self.cycle = 0

    @property
    def locked(self):
        """Receive-side lock: comma lock (8b/10b) or sync-header lock (128b/130b)."""
        return self._block_lock if self.mode else self._comma_lock

    def run(self, words):
        """Feed a whole list of rx_data words; returns the list of LaneWords written."""
        out = []
        for word in words:
            lane_word = self.step(word)
            if lane_word is not None:
                out.append(lane_word)
        return out

    def step(self, rx_word):
        """Advance one rx_clk cycle; returns the LaneWord written for it, or None."""
        window = (rx_word << 40) | self._last_rx
        self._last_rx = rx_word
        if self.mode:
            item = self._step_128b130b(window)
        else:
            item = self._step_8b10b(window)
        self.cycle += 1
        return self._write(item)

    # write stage

    def _write(self, item):
        if item.valid:
            word = LaneWord(item.data, False, self._pending and not item.marker, item.marker, item.err)
            self._pending = item.skp or (self._pending and item.marker)
            return word
        if self._pending or item.skp:
            self._pending = False
            return LaneWord(0, True, False, False, False)
        return None

    # 8b/10b

    def _step_8b10b(self, window):
        self._comma_update(self._hits[-1], self._errors[-1])
        hits = 0
        for i in range(40):
            if ((window >> i) & 0x3FF) in _COMMA_CODES:
                hits |= 1 << (i % 10)
        self._hits = [hits] + self._hits[:-1]

        valid = self._comma_lock
        aligned = (window >> self._phase) & MASK40
        error = 0
        item = _Item()
        if not valid:
            self._rd = 0
            self._rd_known = False
            self._set_carry = False
            self._held = []
            self._framed = False
        else:
            symbols = []
            for i in range(4):
                byte, k, err, self._rd, self._rd_known = decode_symbol(
                    (aligned >> (10 * i)) & 0x3FF, self._rd, self._rd_known)
                symbols.append((byte, k, err))
                error |= err
            item = self._repack(symbols)
        if error:
            self.code_errors += 1
        self._errors = [int(error)] + self._errors[:-1]
        return item

    def _comma_update(self, hits, error):
        if not self._comma_lock:
            other = hits & ~(1 << self._phase)
            if other:
                self._phase = (other & -other).bit_length() - 1
                self._comma_count = 1
            elif hits:
                if self._comma_count == self.LOCK_COMMAS - 1:
                    self._comma_lock = True
                    self._comma_count = 0
                else:
                    self._comma_count += 1
        else:
            oldest = (self._error_history >> (self.UNLOCK_WINDOW - 1)) & 1
            count = self._error_count + error - oldest
            if count >= self.UNLOCK_ERRORS:
                self._comma_lock = False
                self._error_history = 0
                self._error_count = 0
            else:
                self._error_history = ((self._error_history << 1) | error) & ((1 << self.UNLOCK_WINDOW) - 1)
                self._error_count = count

    def _repack(self, symbols):
        com = [s[1] and s[0] == K28_5 for s in symbols]
        skp = [s[1] and s[0] == K28_0 for s in symbols]
        in_set = []
        last = self._set_carry
        for i in range(4):
            last = com[i] or (skp[i] and last)
            in_set.append(last)
        self._set_carry = last

        has_com = any(com)
        first_com = com.index(True) if has_com else 4
        lead = 0
        while lead < first_com and in_set[lead]:
            lead += 1
        after_set = max([i + 1 for i in range(4) if in_set[i]], default=0)
        head = symbols[lead:first_com]
        tail = symbols[after_set:]

        item = _Item(skp=has_com)
        total = len(self._held) + len(head)
        if total >= 4:
            entries = (self._held + head)[:4]
            if self._framed:
                data = 0
                for i, (byte, k, _) in enumerate(entries):
                    data |= (byte << (8 * i)) | (k << (32 + i))
                err = any(e[2] for e in entries)
                item.valid = True
                item.data = data
                item.err = err
                item.marker = (not err) and data == MARKER_DATA
            rest = (self._held + head)[4:]
        else:
            rest = self._held + head
        self._held = tail if has_com else rest
        self._framed = self._framed or has_com
        return item

    # 128b/130b

    def _step_128b130b(self, window):
        gap = False
        if self.cycle in self._slip_at:
            self._slip_at.discard(self.cycle)
            if self._offset == 39:
                self._offset = 0
                gap = True
            else:
                self._offset += 1
        aligned = (window >> self._offset) & MASK40
        clear = self._lock_seen[0] or self.cycle < self._holdoff_until
        held = self._lock_seen[1]
        self._lock_seen = [self._block_lock, self._lock_seen[0]]
        if clear:
            self._clear_search()
        elif held or gap:
            self._take = None
        if gap:
            return self._payload(None)

        stream = 0
        for i, word in enumerate(self._window):
            stream |= word << (40 * i)
        if not clear and not held:
            self._search(stream)
        parse_word = self._window[0]
        self._window = self._window[1:] + [aligned]
        return self._payload(self._parse(parse_word, stream, self._take))

    def _clear_search(self):
        self._scores = [0] * self.FRAME_PAIRS
        self._carries = [None, None]
        self._search_count = 0
        self._take = None

    def _search(self, stream):
        """Count headers in a row at every even position of the oldest word, and pick a lock.

        Slot s of the scores is pair s of the oldest word, so the slots turn by twenty a word.
        A carry is [words to its header, header pair, count] of a SKP block.
        """
        top = self.LOCK_GOOD - 1
        hits = [carry if carry is not None and carry[0] == 1 else None for carry in self._carries]
        carry_up = [min(hit[2] + 1, top) if hit else 0 for hit in hits]
        candidates = []
        kept = []
        skp_ends = []
        for b in range(20):
            ok, data, skp, marker, words, nxt = self._block_code(stream, b)
            valid = data or skp or marker
            skp_end = skp and any((stream >> (2 * b + 34 + 32 * n)) & 0xFF == OS_SKP_END
                                  for n in range(5))
            own_up = min(self._scores[b] + 1, top)
            carried = [carry_up[k] for k in range(2) if hits[k] and hits[k][1] == b]
            reached = [hit for hit in hits if hit and hit[1] == b]
            if valid and (self._scores[b] == top or any(hit[2] == top for hit in reached)):
                candidates.append(b)
            score = max([own_up] + carried) if valid else 0
            kept.append(0 if skp_end else score)
            if skp_end:
                # a carry that reaches a SKP header goes on in place of the header's own count
                up = carried[0] if carried else own_up
                skp_ends.append([words, nxt, up])

        if skp_ends:
            self._carries = [list(skp_ends[0]), list(skp_ends[-1])]
        else:
            self._carries = [[carry[0] - 1, carry[1], carry[2]] if carry and carry[0] > 1 else None
                             for carry in self._carries]
        self._scores = self._scores[20:] + kept

        taken = self._take is not None
        done = not taken and self._search_count == self.SEARCH_WORDS - 1
        self._search_count += 1
        self._take = candidates[0] if not taken and not done and candidates else None
        if done:
            self._slip_at.add(self.cycle + self.SLIP_DELAY)
            self._holdoff_until = self.cycle + self.HOLDOFF + 1

    @staticmethod
    def _block_code(stream, position):
        x = 2 * position
        ok = ((stream >> x) ^ (stream >> (x + 1))) & 1 == 1
        data = ok and (stream >> x) & 1 == 0
        first = (stream >> (x + 2)) & 0xFF
        skp = ok and not data and first == OS_SKP
        marker = ok and not data and first == OS_MARKER
        length = 130
        if skp:
            for n in range(1, 6):
                if (stream >> (x + 2 + 32 * n)) & 0xFF == OS_SKP_END:
                    length = 34 + 32 * n
                    break
        return ok, data, skp, marker, (x + length) // 40, ((x + length) % 40) // 2

    def _parse(self, word, stream, take):
        if take is not None:
            self._count = 0
            self._position = take
        info = {"word": word, "valid": self._block_lock, "header": False, "position": self._position,
                "keep_low": self._current_data, "err_low": self._current_err,
                "keep_high": False, "err_high": False, "skp": False, "marker": False}
        if self._count != 0:
            self._count -= 1
            return info

        ok, data, skp, marker, words, nxt = self._block_code(stream, self._position)
        info.update(header=True, keep_high=data or not ok, err_high=not ok,
                    skp=self._block_lock and skp, marker=self._block_lock and marker)
        self._count = words - 1
        self._position = nxt
        self._current_data = data or not ok
        self._current_err = not ok

        if not self._block_lock:
            self._block_lock = take is not None
        else:
            bad = int(not ok)
            if bad:
                self.code_errors += 1
            oldest = (self._bad_history >> (self.UNLOCK_HEADERS - 1)) & 1
            count = self._bad_count + bad - oldest
            if count >= self.UNLOCK_BAD:
                self._block_lock = False
                self._bad_history = 0
                self._bad_count = 0
            else:
                self._bad_history = ((self._bad_history << 1) | bad) & ((1 << self.UNLOCK_HEADERS) - 1)
                self._bad_count = count
        return info

    def _payload(self, info):
        # squeeze
        pairs = 0
        chunk = 0
        chunk_err = False
        skp = marker = False
        valid = info is not None and info["valid"]
        if valid:
            word = info["word"]
            p = info["position"]
            skp = info["skp"]
            marker = info["marker"]
            if not info["header"]:
                chunk = word
                pairs = 20 if info["keep_low"] else 0
            else:
                if info["keep_low"]:
                    low = word & ((1 << (2 * p)) - 1)
                    chunk = low | ((word >> (2 * p + 2)) << (2 * p))
                    pairs += p
                else:
                    chunk = word >> (2 * p + 2)
                if info["keep_high"]:
                    pairs += 19 - p
            chunk_err = ((info["keep_low"] and info["err_low"] and (not info["header"] or p != 0))
                         or (info["header"] and info["keep_high"] and info["err_high"]))

        # pack
        item = _Item()
        if not valid:
            self._fill = 0
            self._partial_err = False
            self._marker_pending = False
            self._marker_phase = 0
        else:
            fill_bits = 2 * self._fill
            chunk &= MASK40
            rotated = ((chunk << fill_bits) | (chunk >> (40 - fill_bits))) & MASK40 if fill_bits else chunk
            low_mask = (1 << fill_bits) - 1
            total = self._fill + pairs
            complete = total >= 20
            fill_next = total - 20 if complete else total
            word_out = (self._partial & low_mask) | (rotated & ~low_mask & MASK40)
            if complete:
                self._partial = rotated
            else:
                self._partial = word_out
            payload = _Item(valid=complete, data=word_out, err=self._partial_err or chunk_err,
                            marker=complete and self._marker_pending, skp=skp)
            phase = self._marker_phase
            if complete:
                self._partial_err = chunk_err and fill_next != 0
            else:
                self._partial_err = self._partial_err or chunk_err
            if marker:
                self._marker_pending = True
                self._marker_phase = fill_next
            elif complete:
                self._marker_pending = False
            self._fill = fill_next
            item = self._cut(payload, phase)
        return item

    def _cut(self, payload, phase):
        item = _Item(skp=payload.skp)
        if not payload.valid:
            return item
        clear = descramble(payload.data, self._history)
        self._history = ((self._history >> 40) | (payload.data << 40)) & ((1 << 80) - 1)
        if payload.marker:
            item.valid = True
            item.marker = True
        else:
            pair = (clear << 40) | self._previous
            item.valid = True
            item.data = (pair >> (2 * self._cut_phase)) & MASK40
            item.err = self._previous_err or (payload.err and self._cut_phase != 0)
        self._previous = clear
        self._previous_err = payload.err
        if payload.marker:
            self._cut_phase = phase
        return item
