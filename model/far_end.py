"""Far-end loopback model: the transmitted PHY word stream as the receiver sees it.

The far end runs on its own clock, ppm away from the transmitter, and keeps up by
changing SKP ordered sets in its link's own unit: one K28.0 symbol in 8b/10b, four
0xAA bytes of a SKP block in 128b/130b. A negative ppm means the far end is slower
and drops; a positive ppm means it adds. Every PHY word has bit 0 sent first.
"""

from rx_model import K28_0, K28_5, OS_SKP, OS_SKP_END, encode_symbol

_SKP_CODES = (encode_symbol(K28_0, 1, 0)[0], encode_symbol(K28_0, 1, 1)[0])
_COM_CODES = (encode_symbol(K28_5, 1, 0)[0], encode_symbol(K28_5, 1, 1)[0])

SKP_MIN = 1
SKP_MAX = 5
# A far end that varies its SKP block lengths stays within this many groups of its clock's need
VARY_GROUPS = 2


def _words_to_bits(words):
    stream = 0
    for i, word in enumerate(words):
        stream |= (word & ((1 << 40) - 1)) << (40 * i)
    return stream, 40 * len(words)


def _bits_to_words(stream, length, bit_offset, lead_in):
    """Cut a bit stream into 40-bit words after bit_offset bits of lead_in pattern."""
    stream = (stream << bit_offset) | (lead_in & ((1 << bit_offset) - 1))
    length += bit_offset
    return [(stream >> (40 * i)) & ((1 << 40) - 1) for i in range(length // 40)]


class _Drift:
    """Accumulates the clock offset and says when a unit must be added or dropped."""

    def __init__(self, ppm, unit_bits):
        self.rate = ppm * 1e-6
        self.unit_bits = unit_bits
        self.debt = 0.0

    def change(self, bits_sent):
        self.debt += self.rate * bits_sent / self.unit_bits
        if self.debt <= -1.0:
            return -1
        if self.debt >= 1.0:
            return 1
        return 0

    def done(self, change):
        self.debt -= change


def loopback_8b10b(words, ppm, bit_offset=0, lead_in=0, stats=None):
    """Return the received 8b/10b word stream for a transmitted one.

    words: transmitted 40-bit PHY words, symbol 0 in bits [9:0].
    ppm: far-end clock offset against the transmitter.
    bit_offset: number of lead_in bits received ahead of the first transmitted bit.
    At most one K28.0 is added or dropped a SKP set, and a set keeps 1 to 5 of them.
    The last partial word is not returned. A dict passed as stats gets the counts
    of sets seen, added and dropped.
    """
    counts = {"sets": 0, "added": 0, "dropped": 0}
    symbols = []
    for word in words:
        for i in range(4):
            symbols.append((word >> (10 * i)) & 0x3FF)

    drift = _Drift(ppm, 10)
    received = []
    since = 0
    i = 0
    while i < len(symbols):
        code = symbols[i]
        if code not in _COM_CODES:
            received.append(code)
            since += 1
            i += 1
            continue
        j = i + 1
        while j < len(symbols) and symbols[j] in _SKP_CODES:
            j += 1
        run = symbols[i + 1:j]
        since += len(run) + 1
        change = drift.change(10 * since)
        since = 0
        counts["sets"] += 1
        if change < 0 and len(run) > SKP_MIN and j < len(symbols):
            run = run[1:]
            drift.done(-1)
            counts["dropped"] += 1
        elif change > 0 and len(run) < SKP_MAX and run:
            run = run + [run[-1]]
            drift.done(1)
            counts["added"] += 1
        received.append(code)
        received.extend(run)
        i = j

    if stats is not None:
        stats.update(counts)
    stream = 0
    for n, code in enumerate(received):
        stream |= code << (10 * n)
    return _bits_to_words(stream, 10 * len(received), bit_offset, lead_in)


def loopback_128b130b(words, ppm, bit_offset=0, lead_in=0, stats=None, vary=None):
    """Return the received 128b/130b word stream for a transmitted one.

    words: transmitted 40-bit PHY words; the first block starts at bit 0 of word 0.
    ppm and bit_offset as for loopback_8b10b. A SKP block gains or loses one group
    of four 0xAA bytes at a time and keeps 1 to 5 groups. With vary, a random.Random,
    each SKP block instead gets a length of 1 to 5 groups drawn from those that keep the
    far end within VARY_GROUPS groups of what its clock needs. A trailing partial block
    is passed on unchanged. stats as for loopback_8b10b, counting SKP blocks, and groups
    for vary.
    """
    counts = {"sets": 0, "added": 0, "dropped": 0}
    stream, length = _words_to_bits(words)
    drift = _Drift(ppm, 32)
    out = 0
    out_length = 0
    since = 0
    position = 0
    while position + 130 <= length:
        header = (stream >> position) & 3
        block_bits = 130
        groups = 0
        if header == 0b01 and (stream >> (position + 2)) & 0xFF == OS_SKP:
            for n in range(1, 6):
                if (stream >> (position + 2 + 32 * n)) & 0xFF == OS_SKP_END:
                    groups = n
                    block_bits = 34 + 32 * n
                    break
        if position + block_bits > length:
            break
        block = (stream >> position) & ((1 << block_bits) - 1)
        since += block_bits
        if groups:
            change = drift.change(since)
            since = 0
            counts["sets"] += 1
            skp_group = (OS_SKP * 0x01010101) << 2
            if vary is not None:
                changes = [c for c in range(SKP_MIN - groups, SKP_MAX - groups + 1)
                           if abs(drift.debt - c) <= VARY_GROUPS]
                change = vary.choice(changes) if changes else min(
                    range(SKP_MIN - groups, SKP_MAX - groups + 1), key=lambda c: abs(drift.debt - c))
                for _ in range(-change):
                    block = (block & 3) | ((block >> 34) << 2)
                for _ in range(change):
                    block = (block & 3) | skp_group | ((block >> 2) << 34)
                block_bits += 32 * change
                drift.done(change)
                counts["added"] += max(change, 0)
                counts["dropped"] += max(-change, 0)
            elif change < 0 and groups > SKP_MIN:
                block = (block & 3) | ((block >> 34) << 2)
                block_bits -= 32
                drift.done(-1)
                counts["dropped"] += 1
            elif change > 0 and groups < SKP_MAX:
                block = (block & 3) | skp_group | ((block >> 2) << 34)
                block_bits += 32
                drift.done(1)
                counts["added"] += 1
        out |= block << out_length
        out_length += block_bits
        position += 130 if not groups else 34 + 32 * groups
    if stats is not None:
        stats.update(counts)
    tail = length - position
    out |= (stream >> position) << out_length
    out_length += tail
    return _bits_to_words(out, out_length, bit_offset, lead_in)
