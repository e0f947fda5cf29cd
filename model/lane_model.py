"""Reference model of one lane: fetch order, transmitted stream, compared words, counters, fail records."""

from dataclasses import dataclass, field

from program import decode

WORD_MASK = (1 << 40) - 1
COUNTER_MAX = (1 << 48) - 1
FAIL_FIFO_DEPTH = 4

MODE_8B10B = 0
MODE_128B130B = 1

# 8b/10b: 5b/6b and 3b/4b codes (abcdei, fghj), for running disparity minus and plus
CODE_6B = {
    0: ("100111", "011000"), 1: ("011101", "100010"), 2: ("101101", "010010"),
    3: ("110001", "110001"), 4: ("110101", "001010"), 5: ("101001", "101001"),
    6: ("011001", "011001"), 7: ("111000", "000111"), 8: ("111001", "000110"),
    9: ("100101", "100101"), 10: ("010101", "010101"), 11: ("110100", "110100"),
    12: ("001101", "001101"), 13: ("101100", "101100"), 14: ("011100", "011100"),
    15: ("010111", "101000"), 16: ("011011", "100100"), 17: ("100011", "100011"),
    18: ("010011", "010011"), 19: ("110010", "110010"), 20: ("001011", "001011"),
    21: ("101010", "101010"), 22: ("011010", "011010"), 23: ("111010", "000101"),
    24: ("110011", "001100"), 25: ("100110", "100110"), 26: ("010110", "010110"),
    27: ("110110", "001001"), 28: ("001110", "001110"), 29: ("101110", "010001"),
    30: ("011110", "100001"), 31: ("101011", "010100"),
}
CODE_6B_K28 = ("001111", "110000")
CODE_4B_DATA = {
    0: ("1011", "0100"), 1: ("1001", "1001"), 2: ("0101", "0101"), 3: ("1100", "0011"),
    4: ("1101", "0010"), 5: ("1010", "1010"), 6: ("0110", "0110"), 7: ("1110", "0001"),
}
CODE_4B_DATA_A7 = ("0111", "1000")
CODE_4B_CONTROL = {
    0: ("1011", "0100"), 1: ("0110", "1001"), 2: ("1010", "0101"), 3: ("1100", "0011"),
    4: ("1101", "0010"), 5: ("0101", "1010"), 6: ("1001", "0110"), 7: ("0111", "1000"),
}
CONTROL_BYTES = {0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE}

K28_0 = 0x1C
K28_3 = 0x7C
K28_5 = 0xBC

# lane words of the 8b/10b ordered sets: data[31:0] bytes, data[35:32] control flags
SKP_WORD_8B = K28_5 | K28_0 << 8 | K28_0 << 16 | K28_0 << 24 | 0xF << 32
MARKER_WORD_8B = K28_3 | 1 << 32

# 128b/130b ordered-set payloads, byte 0 first
SKP_OS_BYTES = [0xAA] * 12 + [0xE1, 0x00, 0x00, 0x00]
MARKER_OS_BYTES = [0x1E] * 16

SLOT_MARKER = 1
SLOT_VECTOR = 2
SLOT_SKP = 3

BLOCK_DATA = 0
BLOCK_SKP = 1
BLOCK_MARKER = 2


def _bits(text):
    value = 0
    for index, char in enumerate(text):
        if char == "1":
            value |= 1 << index
    return value


def _unbalanced(text):
    return text.count("1") != text.count("0")


def encode_symbol(byte, control, rd_plus):
    """One 10-bit symbol (bit 0 = code bit a) and the running disparity after it."""
    x = byte & 0x1F
    y = byte >> 5
    if control:
        if byte not in CONTROL_BYTES:
            raise ValueError(f"K{x}.{y} is not a control character")
        six = CODE_6B_K28[rd_plus] if x == 28 else CODE_6B[x][rd_plus]
    else:
        six = CODE_6B[x][rd_plus]
    if _unbalanced(six):
        rd_plus = not rd_plus
    if control:
        four = CODE_4B_CONTROL[y][rd_plus]
    elif y == 7 and ((not rd_plus and x in (17, 18, 20)) or (rd_plus and x in (11, 13, 14))):
        four = CODE_4B_DATA_A7[rd_plus]
    else:
        four = CODE_4B_DATA[y][rd_plus]
    if _unbalanced(four):
        rd_plus = not rd_plus
    return _bits(six + four), rd_plus


def encode_word_8b(lane_word, rd_plus):
    """40-bit PHY word of one lane word, symbol 0 in bits 9:0."""
    phy = 0
    for index in range(4):
        byte = (lane_word >> (8 * index)) & 0xFF
        control = (lane_word >> (32 + index)) & 1
        symbol, rd_plus = encode_symbol(byte, control, rd_plus)
        phy |= symbol << (10 * index)
    return phy, rd_plus


def swap_error_applies(byte, control):
    """A far end turns D.x.1 into D.x.5 and D.x.2 into D.x.6 (and back) by inverting code bits
    h and j: the code stays legal and balanced, and the decoded byte differs in bit 7 alone."""
    return not control and (byte >> 5) in (1, 2, 5, 6)


class Prbs31:
    """PRBS31, 1 + x^28 + x^31. The state holds the last 31 bits, bit 0 the oldest; a seed
    is taken as the 31 bits that precede the first generated bit."""

    def __init__(self, seed):
        self.state = seed & 0x7FFFFFFF

    def bit(self):
        new = (self.state ^ (self.state >> 3)) & 1
        self.state = (self.state >> 1) | (new << 30)
        return new

    def word(self, width=40):
        value = 0
        for index in range(width):
            value |= self.bit() << index
        return value


@dataclass
class Registers:
    mode: int = MODE_8B10B
    skp_interval: int = 46
    drive_seed: int = 0x7FFFFFFF
    expect_seed: int = 0x7FFFFFFF
    masks: list = field(default_factory=lambda: [0] * 8)
    lane_id: int = 0


@dataclass
class VectorOut:
    buffer: int
    address: int
    drive: int
    expect: int
    mask: int
    expect_valid: bool


class Sequencer:
    """Fetch unit and vector expansion of one seq_start.

    segments: list of (buffer, image words, passes). The first segment's image plays its
    passes with CTRL.loop_program set, then the sequencer toggles to the next buffer at a program
    end while seq_swap is high, and the last pass of the last segment ends the program.
    """

    def __init__(self, registers):
        self.registers = registers

    def run(self, segments, read_limit=1 << 20):
        regs = self.registers
        drive_gen = Prbs31(regs.drive_seed)
        expect_gen = Prbs31(regs.expect_seed)
        data_mask = 0xFFFFFFFF if regs.mode == MODE_8B10B else WORD_MASK
        vectors = []
        loops = [None] * 4
        last_addr = None
        for segment_index, (buffer, image, passes) in enumerate(segments):
            for _ in range(passes):
                address = 0
                while True:
                    if len(vectors) >= read_limit:
                        raise RuntimeError("program does not end")
                    fields = decode(image[address])
                    if fields["loop_arm"]:
                        loops[fields["loop_level"]] = [
                            fields["loop_start"], fields["loop_end"], fields["loop_count"]]
                    if fields["last"]:
                        last_addr = fields["last_addr"]
                    if fields["drive_prbs"]:
                        drive = drive_gen.word() & data_mask
                    else:
                        drive = fields["drive"]
                    expect = 0
                    if fields["expect_valid"]:
                        expect = expect_gen.word() & data_mask if fields["expect_prbs"] else fields["expect"]
                    vectors.append(VectorOut(buffer, address, drive, expect,
                                             regs.masks[fields["mask_sel"]], bool(fields["expect_valid"])))
                    following = None
                    for level in (3, 2, 1, 0):
                        loop = loops[level]
                        if loop is None:
                            continue
                        if address != loop[1]:
                            break
                        if loop[2] > 0:
                            loop[2] -= 1
                            following = loop[0]
                            break
                        loops[level] = None
                    if following is None:
                        if address == last_addr:
                            break
                        following = address + 1
                    address = following
        return vectors


def tx_slots_8b(vector_count, skp_interval, tail):
    """Slot types from seq_start: the marker, then one SKP every skp_interval+1 slots."""
    slots = [SLOT_MARKER]
    sent = 0
    position = 1
    while sent < vector_count:
        if position % (skp_interval + 1) == skp_interval:
            slots.append(SLOT_SKP)
        else:
            slots.append(SLOT_VECTOR)
            sent += 1
        position += 1
    slots.extend([SLOT_SKP] * tail)
    return slots


def tx_stream_8b(vectors, skp_interval, tail):
    """Lane words and PHY words (starting at disparity minus and at plus) from the marker on."""
    slots = tx_slots_8b(len(vectors), skp_interval, tail)
    words = []
    index = 0
    for slot in slots:
        if slot == SLOT_MARKER:
            words.append((slot, MARKER_WORD_8B))
        elif slot == SLOT_SKP:
            words.append((slot, SKP_WORD_8B))
        else:
            words.append((slot, vectors[index].drive))
            index += 1
    encoded = []
    rd_minus, rd_plus = False, True
    for slot, lane_word in words:
        low, rd_minus = encode_word_8b(lane_word, rd_minus)
        high, rd_plus = encode_word_8b(lane_word, rd_plus)
        encoded.append((slot, lane_word, low, high))
    return encoded


def _bytes_to_bits(values):
    bits = []
    for value in values:
        bits.extend((value >> index) & 1 for index in range(8))
    return bits


def tx_blocks_130(vectors, skp_interval, tail_blocks):
    """Blocks from the marker on: kind and the 128 payload bits before scrambling.

    Payload is the vector stream, 40 bits a vector, bit 0 first; the block that holds the end of
    the last vector is filled with zeros, and idle data blocks of zero payload follow. A SKP block
    follows every skp_interval data blocks, counted from the marker.
    """
    payload = []
    for vector in vectors:
        payload.extend((vector.drive >> index) & 1 for index in range(40))
    blocks = [(BLOCK_MARKER, _bytes_to_bits(MARKER_OS_BYTES))]
    position = 0
    data_blocks = 1
    idle = 0
    while idle < tail_blocks:
        chunk = payload[position:position + 128]
        if len(chunk) < 128:
            chunk = chunk + [0] * (128 - len(chunk))
        if position >= len(payload):
            idle += 1
        blocks.append((BLOCK_DATA, chunk))
        position += 128
        data_blocks += 1
        if data_blocks == skp_interval:
            blocks.append((BLOCK_SKP, _bytes_to_bits(SKP_OS_BYTES)))
            data_blocks = 0
    return blocks


@dataclass
class Comparison:
    bits: int
    bit_errors: int
    word_errors: int
    overflow: bool
    records: list
    kept: list
    lost: int
    compared_words: int
    underrun: bool
    # received word that first finds the expect queue empty, or None
    first_underrun: object = None


def compare(received, expected, registers, presets=(0, 0, 0), fail_ready=True,
            underrun_after=False):
    """Received data words against the expect stream, in order, from the release on.

    expected: list of (word, mask). With fail_ready False the top takes no record until the
    end, so the fail FIFO keeps the first four records and counts the others lost. Every
    received word past the last expected one finds the queue empty, and so does the first idle
    word after the program with underrun_after.
    """
    bits, bit_errors, word_errors = presets
    overflow = False
    records = []
    pairs = min(len(received), len(expected))
    for index in range(pairs):
        word, mask = expected[index]
        difference = (received[index] ^ word) & ~mask & WORD_MASK
        compared = 40 - bin(mask & WORD_MASK).count("1")
        errors = bin(difference).count("1")
        if not overflow:
            if (bits + compared > COUNTER_MAX or bit_errors + errors > COUNTER_MAX
                    or word_errors + (difference != 0) > COUNTER_MAX):
                overflow = True
            else:
                bits += compared
                bit_errors += errors
                word_errors += difference != 0
        if difference:
            records.append(difference | (index & 0x1FFFFF) << 40 | (registers.lane_id & 7) << 61)
    kept = records if fail_ready else records[:FAIL_FIFO_DEPTH]
    lost = len(records) - len(kept)
    first_underrun = None
    if len(received) > len(expected):
        first_underrun = len(expected)
    elif underrun_after:
        first_underrun = len(received)
    return Comparison(bits, bit_errors, word_errors, overflow, records, kept, lost, pairs,
                      first_underrun is not None, first_underrun)


def compare_prbs(word_count, errors, registers):
    """Self-seeding PRBS31 check of a far end's own stream with injected errors.

    errors: {data word index after the marker: inverted bits}. The first 31 received bits
    seed the checker and are not counted as compared.
    """
    width = 32 if registers.mode == MODE_8B10B else 40
    data_mask = (1 << width) - 1
    bits = width * word_count - 31 if word_count else 0
    bit_errors = 0
    word_errors = 0
    records = []
    for index in sorted(errors):
        flipped = errors[index] & data_mask
        if not flipped:
            continue
        bit_errors += bin(flipped).count("1")
        word_errors += 1
        records.append(flipped | (index & 0x1FFFFF) << 40 | (registers.lane_id & 7) << 61)
    return Comparison(bits, bit_errors, word_errors, False, records, records, 0, word_count, False)


class LaneModel:
    def __init__(self, registers):
        self.registers = registers

    def play(self, segments):
        return Sequencer(self.registers).run(segments)

    def received_words(self, vectors, injections):
        """Data words the far end returns after the marker, with its line errors applied.

        8b/10b injections are (vector index, symbol) code swaps; 128b/130b injections are
        payload bit indices, inverted on the line after the scrambler, which the descrambler
        turns into three inverted bits (n, n+39, n+58).
        """
        received = [v.drive for v in vectors]
        if self.registers.mode == MODE_8B10B:
            for index, symbol in injections:
                if index >= len(received):
                    continue
                word = received[index]
                byte = (word >> (8 * symbol)) & 0xFF
                control = (word >> (32 + symbol)) & 1
                if swap_error_applies(byte, control):
                    received[index] = word ^ (0x80 << (8 * symbol))
        else:
            for position in injections:
                for bit in (position, position + 39, position + 58):
                    index, offset = divmod(bit, 40)
                    if index < len(received):
                        received[index] ^= 1 << offset
        return received

    def expected_words(self, vectors):
        """The compare pairs words in order only while the queue never runs dry, so the expected
        words of a start must follow one another with no gap. A gap would empty the queue for a
        time set by the loop latency, which this model does not follow."""
        flags = [v.expect_valid for v in vectors]
        if True in flags:
            first = flags.index(True)
            last = len(flags) - 1 - flags[::-1].index(True)
            if not all(flags[first:last + 1]):
                raise ValueError("expected words with a gap between them")
        return [(v.expect, v.mask) for v in vectors if v.expect_valid]
