"""Assembler for lane programs: readable items in, 128-bit instruction words out."""

from dataclasses import dataclass, field

WORD_MASK = (1 << 40) - 1
PROGRAM_WORDS = 256
LOOP_LEVELS = 4
MAX_LOOP_COUNT = (1 << 12) - 1

# 8b/10b control bytes a vector may carry (no comma, SKP or marker character)
VECTOR_K_BYTES = (0xF7, 0xFB, 0xFD, 0xFE)


class AssemblyError(Exception):
    pass


@dataclass(eq=False)
class Vector:
    drive: int = 0
    expect: int = 0
    mask_sel: int = 0
    expect_valid: bool = False
    drive_prbs: bool = False
    expect_prbs: bool = False
    # expect bits inverted on purpose, to give known miscompares
    expect_flip: int = 0


@dataclass(eq=False)
class Repeat:
    vector: Vector
    times: int


@dataclass(eq=False)
class Loop:
    body: list
    times: int


@dataclass
class Word:
    vector: Vector
    loop_arm: bool = False
    loop_level: int = 0
    loop_start: int = 0
    loop_end: int = 0
    loop_count: int = 0
    last: bool = False
    last_addr: int = 0

    def encode(self):
        v = self.vector
        expect = (v.expect ^ v.expect_flip) & WORD_MASK if v.expect_valid and not v.expect_prbs else 0
        value = v.drive & WORD_MASK if not v.drive_prbs else 0
        value |= expect << 40
        value |= (v.mask_sel & 7) << 80
        value |= int(v.expect_valid) << 83
        value |= int(v.drive_prbs) << 84
        value |= int(v.expect_prbs) << 85
        if self.loop_arm:
            value |= 1 << 86
            value |= self.loop_level << 87
            value |= self.loop_start << 89
            value |= self.loop_end << 97
            value |= self.loop_count << 105
        if self.last:
            value |= 1 << 117
            value |= self.last_addr << 118
        return value


@dataclass
class _LoopSpan:
    start: int
    end: int
    count: int
    level: int
    parent: object
    arm: int = -1


@dataclass
class Image:
    words: list = field(default_factory=list)

    def encode(self):
        values = [w.encode() for w in self.words]
        return values + [0] * (PROGRAM_WORDS - len(values))


def decode(value):
    """Fields of one instruction word, as the sequencer sees them."""
    return {
        "drive": value & WORD_MASK,
        "expect": (value >> 40) & WORD_MASK,
        "mask_sel": (value >> 80) & 7,
        "expect_valid": (value >> 83) & 1,
        "drive_prbs": (value >> 84) & 1,
        "expect_prbs": (value >> 85) & 1,
        "loop_arm": (value >> 86) & 1,
        "loop_level": (value >> 87) & 3,
        "loop_start": (value >> 89) & 0xFF,
        "loop_end": (value >> 97) & 0xFF,
        "loop_count": (value >> 105) & 0xFFF,
        "last": (value >> 117) & 1,
        "last_addr": (value >> 118) & 0xFF,
    }


def _check_vector(vector, mode):
    if vector.expect_prbs and not vector.expect_valid:
        raise AssemblyError("expect_prbs needs expect_valid")
    if not 0 <= vector.mask_sel < 8:
        raise AssemblyError("mask_sel out of range")
    if mode == 0 and not vector.drive_prbs:
        data = vector.drive
        if data >> 36:
            raise AssemblyError(f"8b/10b drive word {data:010x} uses bits 39:36")
        for byte in range(4):
            if (data >> (32 + byte)) & 1:
                value = (data >> (8 * byte)) & 0xFF
                if value not in VECTOR_K_BYTES:
                    raise AssemblyError(f"control byte {value:02x} is not allowed in a vector")


def assemble(items, mode):
    """Lay out the items, place every loop arm and the program end, check the arming rules."""
    words = []
    spans = []

    def lay(item_list, depth, parent):
        for item in item_list:
            if isinstance(item, Vector):
                _check_vector(item, mode)
                words.append(Word(item))
            elif isinstance(item, Repeat):
                _check_vector(item.vector, mode)
                address = len(words)
                words.append(Word(item.vector))
                spans.append(_open_span(address, address, item.times, depth, parent))
            elif isinstance(item, Loop):
                span = _open_span(len(words), -1, item.times, depth, parent)
                spans.append(span)
                lay(item.body, depth + 1, span)
                span.end = len(words) - 1
                if span.end < span.start:
                    raise AssemblyError("empty loop body")
            else:
                raise AssemblyError(f"unknown program item {item!r}")

    lay(items, 0, None)
    if len(words) > PROGRAM_WORDS:
        raise AssemblyError(f"program of {len(words)} words does not fit {PROGRAM_WORDS}")
    if len(words) < 3:
        raise AssemblyError("a program needs at least three words")

    for span in spans:
        _place_arm(span, spans, words)

    words[0].last = True
    words[0].last_addr = len(words) - 1
    return Image(words)


def _open_span(start, end, times, depth, parent):
    if depth >= LOOP_LEVELS:
        raise AssemblyError("loops nest deeper than four levels")
    if not 1 <= times <= MAX_LOOP_COUNT + 1:
        raise AssemblyError(f"loop runs {times} times, outside 1..{MAX_LOOP_COUNT + 1}")
    return _LoopSpan(start, end, times - 1, depth, parent)


def _place_arm(span, spans, words):
    # The arm word runs once per entry into the loop: it sits in the parent's body, ahead of
    # the loop, after the end of every loop the parent body runs before it, and at least two
    # reads ahead of the loop's end.
    low = span.parent.start if span.parent else 0
    for other in spans:
        if other is span or other.end >= span.start:
            continue
        if _encloses(other, span):
            continue
        low = max(low, other.end + 1)
    high = min(span.start - 1, span.end - 2)
    for address in range(high, low - 1, -1):
        word = words[address]
        if word.loop_arm:
            continue
        if any(o.start <= address <= o.end for o in spans if o is not span and not _encloses(o, span)):
            continue
        word.loop_arm = True
        word.loop_level = span.level
        word.loop_start = span.start
        word.loop_end = span.end
        word.loop_count = span.count
        span.arm = address
        return
    raise AssemblyError(
        f"no free word to arm the loop {span.start}..{span.end}; put plain vectors ahead of it")


def _encloses(outer, inner):
    node = inner.parent
    while node is not None:
        if node is outer:
            return True
        node = node.parent
    return False
