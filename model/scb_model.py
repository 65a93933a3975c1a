"""Bit-level reference model of the Sibuyan-SCB datapath, link words and test flow."""
from dataclasses import dataclass, field

import scb_tables as tables

ALL_CHAINS = (1 << 64) - 1
INIT_ROWS = 16
FIELD_BITS = 18
MAX_CHANNELS = 14
ROW_WORDS = 4
COMPARE_ENABLE_BIT = 252
END_OF_TEST_BIT = 253
MIN_LENGTH, MAX_LENGTH = 17, 512

# Ring bits and scan-in bits are lists of GF(2) values. A value is 0 or 1 in
# a concrete run, or an int bitmask of injected variables in a symbolic one,
# so the same code serves both.


# ring generator
def ring_clear():
    return [0] * tables.RING_BITS


def ring_step(state, inject):
    top = state[-1]
    next_state = [top] + state[:-1]
    for j in tables.RING_FEEDBACK:
        next_state[j] ^= top
    for k, j in enumerate(tables.INJECT_TAPS):
        next_state[j] ^= inject[k]
    return next_state


# phase shifter
def phase_shift(state):
    return [state[a] ^ state[b] ^ state[c] for a, b, c in tables.PHASE_TAPS]


def pack_bits(bits):
    return sum(bit << j for j, bit in enumerate(bits))


def unpack_bits(value, width):
    return [value >> j & 1 for j in range(width)]


# mask decompressor
def dynamic_mask(code):
    kind, group = code >> 4 & 3, code & 15
    group_chains = 0xF << 4 * group
    return (0, group_chains, ALL_CHAINS ^ group_chains, ALL_CHAINS)[kind]


def chain_mask(static_mask, code):
    return static_mask | dynamic_mask(code)


# compactor and compare
def compact(scan_out, mask=0):
    observed = scan_out & ~mask
    result = 0
    for j, triple in enumerate(tables.COMPACT_TRIPLES):
        if observed >> j & 1:
            for output in triple:
                result ^= 1 << output
    return result


def mismatch(scan_out, mask, expected):
    return compact(scan_out, mask) ^ expected


# row format
def field_pack(inject, expected, mask_code):
    return _checked(inject, 4) | _checked(expected, 8) << 4 | _checked(mask_code, 6) << 12


def field_unpack(value):
    return value & 0xF, value >> 4 & 0xFF, value >> 12 & 0x3F


def row_pack(fields, compare_enable=False, end_of_test=False):
    if len(fields) > MAX_CHANNELS:
        raise ValueError("a row holds at most 14 channel fields")
    row = sum(_checked(value, FIELD_BITS) << FIELD_BITS * c for c, value in enumerate(fields))
    return row | int(compare_enable) << COMPARE_ENABLE_BIT | int(end_of_test) << END_OF_TEST_BIT


def row_field(row, channel):
    return row >> FIELD_BITS * channel & ((1 << FIELD_BITS) - 1)


def row_compare_enable(row):
    return bool(row >> COMPARE_ENABLE_BIT & 1)


def row_end_of_test(row):
    return bool(row >> END_OF_TEST_BIT & 1)


def row_to_words(row):
    return [row >> 64 * w & ALL_CHAINS for w in range(ROW_WORDS)]


def words_to_row(words):
    return sum(_checked(word, 64) << 64 * w for w, word in enumerate(words))


def macro_word(row, macro):
    return row >> 32 * macro & 0xFFFFFFFF


# link words
WORD_FIELDS = {
    "WRITE": (0x1, (("address", 47, 40), ("data", 31, 0))),
    "READ": (0x2, (("address", 47, 40),)),
    "START": (0x3, (("length", 41, 32), ("count", 15, 0))),
    "ROWS": (0x4, (("rows", 9, 0),)),
    "REPLY": (0x8, (("address", 47, 40), ("value", 31, 0))),
    "ERROR": (0x9, (("code", 59, 56), ("opcode", 55, 52), ("address", 47, 40))),
    "FAIL": (0xA, (("pattern", 59, 44), ("shift", 43, 35), ("channel", 34, 31), ("mismatch", 30, 23))),
    "DONE": (0xB, (("patterns", 47, 32), ("fails", 31, 0))),
    "NOTICE": (0xC, (("link_reset", 1, 1), ("core_reset", 0, 0))),
}


def encode(name, **values):
    opcode, layout = WORD_FIELDS[name]
    unknown = set(values) - {field_name for field_name, _, _ in layout}
    if unknown:
        raise ValueError(f"{name} has no field {sorted(unknown)}")
    word = opcode << 60
    for field_name, high, low in layout:
        word |= _checked(values.get(field_name, 0), high - low + 1) << low
    return word


def decode(word):
    opcode = word >> 60
    for name, (code, layout) in WORD_FIELDS.items():
        if code == opcode:
            return name, {f: word >> low & ((1 << high - low + 1) - 1) for f, high, low in layout}
    return None, {}


def write_packet(address, data):
    return [encode("WRITE", address=address, data=data)]


def read_packet(address):
    return [encode("READ", address=address)]


def start_packet(length, count):
    return [encode("START", length=length, count=count)]


def rows_packet(rows):
    words = [encode("ROWS", rows=len(rows))]
    for row in rows:
        words += row_to_words(row)
    return words


def fail_word(pattern, shift, channel, failing):
    return encode("FAIL", pattern=pattern, shift=shift, channel=channel, mismatch=failing)


def done_word(patterns, fails):
    return encode("DONE", patterns=patterns, fails=fails)


# registers and error codes
REG_ID = 0x00
REG_CONTROL = 0x01
REG_STATUS = 0x02
REG_FAIL_COUNT = 0x03
REG_PATTERNS_DONE = 0x04
REG_OCCUPANCY = 0x05

# STATUS bits 1 to 4, sticky and cleared by writing 1 (bit 0 is the test's own)
LINK_ABORT = 0x02
CORE_RESET = 0x04
ERROR_SEEN = 0x08
FAIL_SEEN = 0x10
STICKY = LINK_ABORT | CORE_RESET | ERROR_SEEN | FAIL_SEEN
STATUS_RESET = CORE_RESET

# ID bits 15:12, raised by each change on metal alone; 1 is release 1.5
METAL_REVISION = 1

BAD_OPCODE, BAD_ADDRESS, BAD_LENGTH, TEST_ACTIVE, NO_TEST, MID_PATTERN = range(1, 7)


def reg_mask_lo(channel):
    return 0x10 + channel


def reg_mask_hi(channel):
    return 0x20 + channel


def id_value(channels, revision=METAL_REVISION):
    return 0x5CB00100 | _checked(revision, 4) << 12 | _checked(channels, 8)


class Status:
    """The sticky bits of STATUS, one core cycle at a time.

    A READ returns the value before the cycle's edge. In a cycle where a WRITE
    clears a bit and an event sets it, the event wins. A record sets fail_seen
    in the cycle that FAIL_COUNT counts it, which excludes the first cycle of
    the flush that a link reset brings (the flush clears FAIL_COUNT and aborts
    the test). A core reset restores the reset value, and START does nothing.
    """

    def __init__(self):
        self.sticky = STATUS_RESET

    def read(self, test_active=False):
        return self.sticky | int(test_active)

    def cycle(self, write=0, record_written=False, error=False, flush=False, test_active=False):
        value = self.sticky & ~(write & STICKY)
        if flush and test_active:
            value |= LINK_ABORT
        if error:
            value |= ERROR_SEEN
        if record_written and not flush:
            value |= FAIL_SEEN
        self.sticky = value

    def core_reset(self):
        self.sticky = STATUS_RESET


class NoticeCauses:
    """The causes that a NOTICE reports, kept on the link side.

    A reset pin's fall makes its cause pending, a core reset bit 0 and a link
    reset bit 1. A NOTICE leaving the link_out register carries every pending
    cause, and only the causes of a NOTICE that the controller takes are
    cleared, so a NOTICE lost to a later reset leaves them for the next one.
    Both resets at power-up leave both pending.
    """

    def __init__(self):
        self.pending = 0b11

    def reset(self, core=False, link=False):
        self.pending |= int(link) << 1 | int(core)

    def notice(self):
        return encode("NOTICE", link_reset=self.pending >> 1, core_reset=self.pending & 1)

    def taken(self, word):
        name, fields = decode(word)
        if name != "NOTICE":
            raise ValueError(f"{word:016x} is not a NOTICE")
        self.pending &= ~(fields["link_reset"] << 1 | fields["core_reset"])


# core group
def mix_response(chains):
    return [[cells[i] ^ cells[i - 1] ^ (i & 1) for i in range(len(cells))] for cells in chains]


class CoreGroup:
    """The 64 scan chains of one core group. Cell 0 sits next to chN_si."""

    def __init__(self, lengths, response=mix_response):
        if isinstance(lengths, int):
            lengths = [lengths] * tables.CHAINS
        if len(lengths) != tables.CHAINS or min(lengths) < 1:
            raise ValueError("a core group has 64 chains of one cell or more")
        self.chains = [[0] * n for n in lengths]
        self.response = response

    def shift(self, scan_in):
        scan_out = 0
        for j, cells in enumerate(self.chains):
            scan_out |= cells.pop() << j
            cells.insert(0, scan_in >> j & 1)
        return scan_out

    def capture(self):
        self.chains = self.response(self.chains)


# whole test
@dataclass
class ScanTest:
    length: int
    count: int
    rows: list
    static_masks: list
    stream: bool = False

    def __post_init__(self):
        if not MIN_LENGTH <= self.length <= MAX_LENGTH or not 1 <= self.count < 1 << 16:
            raise ValueError("START would be refused (bad_length)")
        if len(self.rows) != self.length * self.count:
            raise ValueError("a test takes exactly length x count rows")
        if not 1 <= len(self.static_masks) <= MAX_CHANNELS:
            raise ValueError("one static mask per channel, 1 to 14 channels")


@dataclass
class TestResult:
    scan_in: list = field(default_factory=list)
    compacted: list = field(default_factory=list)
    fails: list = field(default_factory=list)
    done: int = 0

    @property
    def words(self):
        return self.fails + [self.done]


def link_words(test, rows_per_packet=3):
    words = write_packet(REG_CONTROL, int(test.stream))
    for channel, mask in enumerate(test.static_masks):
        words += write_packet(reg_mask_lo(channel), mask & 0xFFFFFFFF)
        words += write_packet(reg_mask_hi(channel), mask >> 32)
    words += start_packet(test.length, test.count)
    for first in range(0, len(test.rows), rows_per_packet):
        words += rows_packet(test.rows[first:first + rows_per_packet])
    return words


def simulate(test, groups):
    """Run a test against one CoreGroup per channel. The mode only sets the pace."""
    channels = len(test.static_masks)
    if len(groups) != channels:
        raise ValueError("one core group per channel")
    result = TestResult()
    for pattern in range(test.count):
        rows = test.rows[pattern * test.length:(pattern + 1) * test.length]
        rings = [ring_clear() for _ in range(channels)]
        for shift, row in enumerate(rows):
            scan_in, compacted = [], []
            for channel in range(channels):
                inject, expected, code = field_unpack(row_field(row, channel))
                rings[channel] = ring_step(rings[channel], unpack_bits(inject, 4))
                bits = pack_bits(phase_shift(rings[channel]))
                scan_out = groups[channel].shift(bits)
                outputs = compact(scan_out, chain_mask(test.static_masks[channel], code))
                scan_in.append(bits)
                compacted.append(outputs)
                if row_compare_enable(row) and outputs != expected:
                    result.fails.append(fail_word(pattern, shift, channel, outputs ^ expected))
            result.scan_in.append(scan_in)
            result.compacted.append(compacted)
        if not row_end_of_test(rows[-1]):
            for group in groups:
                group.capture()
    result.done = done_word(test.count, len(result.fails))
    return result


def with_expected(rows, compacted):
    """Rows with every expected field replaced by the given compactor outputs."""
    filled = []
    for row, outputs in zip(rows, compacted):
        for channel, value in enumerate(outputs):
            inject, _, code = field_unpack(row_field(row, channel))
            shift = FIELD_BITS * channel
            row = row & ~(((1 << FIELD_BITS) - 1) << shift) | field_pack(inject, value, code) << shift
        filled.append(row)
    return filled


def _checked(value, width):
    if not 0 <= value < 1 << width:
        raise ValueError(f"{value:#x} does not fit in {width} bits")
    return value
