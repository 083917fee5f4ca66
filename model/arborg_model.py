# Arborg-PCL reference model

from dataclasses import dataclass, field

from header_parser import (KEY_WIDTHS, MAX_CONDITIONS, WINDOW_BYTES, condition_keys,
                           header_keys, parse_header)

__all__ = [
    "KEY_WIDTHS", "MAX_CONDITIONS", "WINDOW_BYTES", "condition_keys", "header_keys",
    "parse_header", "hash_column", "invert_columns", "hash_preimage", "key_hash", "split_hash",
    "Result", "SliceTables", "SliceRegisters", "StatsRecord", "ArborgTop",
]

HASH_BITS = 22
HASH_MASK = (1 << HASH_BITS) - 1
TAG_BITS = 14
TAG_MASK = (1 << TAG_BITS) - 1
RULES = 128
RULE_MASK = (1 << RULES) - 1

ADDRESS_TABLE = 0
VECTOR_TABLE = 1
TAG_TABLE = 2
TABLE_WIDTHS = {ADDRESS_TABLE: 28, VECTOR_TABLE: 256, TAG_TABLE: 28}
TABLE_WORDS = 64

OKAY = "OKAY"
ERROR = "ERROR"


# Hash columns

HASH_SEED = 0x16C3C5
HASH_FEEDBACK = 0x3197EF


def hash_column(i):
    column = HASH_SEED
    for _ in range(i):
        carry = column >> (HASH_BITS - 1) & 1
        column = (column << 1) & HASH_MASK
        if carry:
            column ^= HASH_FEEDBACK
    return column


def invert_columns(columns):
    """Invert a square matrix over GF(2), given as its columns.

    Entry j of the result is the set of columns whose XOR is bit j alone.
    Raise ValueError when the columns are linearly dependent."""
    width = len(columns)
    if any(column >> width for column in columns):
        raise ValueError(f"a column is wider than {width} bits")
    rows = [(column, 1 << i) for i, column in enumerate(columns)]
    for bit in range(width):
        pivot = next((k for k in range(bit, width) if rows[k][0] >> bit & 1), None)
        if pivot is None:
            raise ValueError(f"columns are linearly dependent: none is left for bit {bit}")
        rows[bit], rows[pivot] = rows[pivot], rows[bit]
        value, combination = rows[bit]
        for k in range(width):
            if k != bit and rows[k][0] >> bit & 1:
                rows[k] = (rows[k][0] ^ value, rows[k][1] ^ combination)
    return [combination for _, combination in rows]


# Build the inverse at import, so a matrix that cannot be solved stops every user at once
_HASH_INVERSE = invert_columns([hash_column(i) for i in range(HASH_BITS)])


def hash_preimage(value):
    """The key within bits 21:0 whose hash is value."""
    key = 0
    for bit, combination in enumerate(_HASH_INVERSE):
        if value >> bit & 1:
            key ^= combination
    return key


def _byte_tables(key_bytes):
    columns = [hash_column(i) for i in range(8 * key_bytes)]
    tables = []
    for position in range(key_bytes):
        table = [0] * 256
        for value in range(1, 256):
            low = value & -value
            table[value] = table[value ^ low] ^ columns[8 * position + low.bit_length() - 1]
        tables.append(table)
    return tables


_HASH_TABLES = _byte_tables((max(KEY_WIDTHS) + 7) // 8)


def key_hash(key):
    """XOR of the columns of every set key bit."""
    result = 0
    for position, value in enumerate(key.to_bytes(len(_HASH_TABLES), "little")):
        result ^= _HASH_TABLES[position][value]
    return result


def split_hash(value):
    """Return (search key, reference tag)."""
    return value >> TAG_BITS, value & TAG_MASK


# Lookup

@dataclass(frozen=True)
class Result:
    hit: int
    rule: int
    match: int

    @staticmethod
    def from_match(match):
        if match == 0:
            return Result(0, 0, 0)
        return Result(1, (match & -match).bit_length() - 1, match)


class SliceTables:
    """Address, vector and tag tables and wildcards of one slice.

    Vector and tag words that were never written hold None, because the
    memories keep whatever they held before reset."""

    def __init__(self, num_conditions=8):
        self.num_conditions = num_conditions
        self.address = [[0] * TABLE_WORDS for _ in range(num_conditions)]
        self.vector = [[None] * TABLE_WORDS for _ in range(num_conditions)]
        self.tag = [[None] * TABLE_WORDS for _ in range(num_conditions)]
        self.wildcard = [0] * num_conditions

    def memory(self, condition, table):
        return {ADDRESS_TABLE: self.address, VECTOR_TABLE: self.vector,
                TAG_TABLE: self.tag}[table][condition]

    def condition_vector(self, condition, key_hash_value):
        search_key, reference = split_hash(key_hash_value)
        entry = self.address[condition][search_key >> 2] >> 7 * (search_key & 3) & 0x7F
        if entry & 0x40:
            word = entry & 0x3F
            tags = self.tag[condition][word]
            vectors = self.vector[condition][word]
            if tags is None or vectors is None:
                raise RuntimeError(f"condition {condition}: valid entry for search key "
                                   f"{search_key:#x} points to unwritten word {word}")
            if tags & TAG_MASK == reference:
                return vectors & RULE_MASK
            if tags >> TAG_BITS & TAG_MASK == reference:
                return vectors >> RULES & RULE_MASK
        return self.wildcard[condition]

    def lookup_hashes(self, hashes):
        match = RULE_MASK
        for condition, value in enumerate(hashes):
            match &= self.condition_vector(condition, value)
        return Result.from_match(match)

    def classify(self, data, length):
        keys = header_keys(data, length, self.num_conditions)
        return self.lookup_hashes([key_hash(key) for key in keys])


# Slice registers

SLICE_DATA = 0x00
SLICE_CMD = 0x20
SLICE_STATUS = 0x24
SLICE_PARAM = 0x28
SLICE_WILD = 0x40
CMD_START = 1 << 31
CMD_READ = 1 << 30
CMD_FIELDS = 0x400F033F
PARAM_ID = 0x5043


class SliceRegisters:
    """The slice as its configuration port shows it. Commands finish at once."""

    def __init__(self, num_conditions=8):
        self.tables = SliceTables(num_conditions)
        self.num_conditions = num_conditions
        self.data = [0] * 8
        self.cmd = 0
        self.refused = False

    def decode(self, offset):
        if offset & 3:
            return None
        if offset < 0x20:
            return ("data", offset >> 2)
        if offset in (SLICE_CMD, SLICE_STATUS, SLICE_PARAM):
            return (offset, 0)
        wild_end = SLICE_WILD + 0x10 * self.num_conditions
        if SLICE_WILD <= offset < wild_end:
            return ("wild", offset - SLICE_WILD)
        return None

    def read(self, offset):
        target = self.decode(offset)
        if target is None:
            return ERROR, 0
        kind, index = target
        if kind == "data":
            return OKAY, self.data[index]
        if kind == "wild":
            condition, word = index >> 4, index >> 2 & 3
            return OKAY, self.tables.wildcard[condition] >> 32 * word & 0xFFFFFFFF
        if kind == SLICE_CMD:
            return OKAY, self.cmd
        if kind == SLICE_STATUS:
            return OKAY, int(self.refused) << 2
        return OKAY, PARAM_ID << 16 | self.num_conditions

    def write(self, offset, value):
        target = self.decode(offset)
        if target is None:
            return ERROR
        kind, index = target
        if kind == "data":
            self.data[index] = value
        elif kind == "wild":
            condition, word = index >> 4, index >> 2 & 3
            mask = 0xFFFFFFFF << 32 * word
            old = self.tables.wildcard[condition]
            self.tables.wildcard[condition] = old & ~mask | value << 32 * word
        elif kind == SLICE_CMD:
            self.cmd = value & CMD_FIELDS
            if value & CMD_START:
                self.command(value)
        return OKAY

    def command(self, value):
        condition = value >> 16 & 0xF
        table = value >> 8 & 3
        address = value & 0x3F
        if condition >= self.num_conditions:
            self.refused = True
            return
        self.refused = False
        if table == 3:
            return
        width = TABLE_WIDTHS[table]
        memory = self.tables.memory(condition, table)
        if value & CMD_READ:
            word = memory[address]
            if word is None:
                raise RuntimeError(f"read-back of unwritten word: condition {condition} "
                                   f"table {table} address {address}")
            self.data = [word >> 32 * i & 0xFFFFFFFF for i in range(8)]
        else:
            staged = sum(word << 32 * i for i, word in enumerate(self.data))
            memory[address] = staged & ((1 << width) - 1)


# Statistics

PACKETS_BITS = 62
BYTES_BITS = 56
MICROBURST_BITS = 32
WINDOW_BYTES_BITS = 40
WINDOW_INDEX_BITS = 40
TIME_BITS = 48
GAP_BITS = 40
BIN_MAX = 0xFFFF


@dataclass
class StatsRecord:
    packets: int = 0
    seen: int = 0
    byte_count: int = 0
    microbursts: int = 0
    window_bytes: int = 0
    window_index: int = 0
    last_arrival: int = 0
    previous_gap: int = 0
    bins: list = field(default_factory=lambda: [0] * 8)

    def update(self, arrival, length, window_shift, jitter_shift, threshold):
        gap = (arrival - self.last_arrival) % (1 << TIME_BITS)
        gap = min(gap, (1 << GAP_BITS) - 1)
        self.last_arrival = arrival

        index = (arrival >> window_shift) % (1 << WINDOW_INDEX_BITS)
        changed = index != self.window_index
        self.window_index = index

        base = 0 if changed else self.window_bytes
        self.window_bytes = (base + length) % (1 << WINDOW_BYTES_BITS)
        if base < threshold <= base + length:
            self.microbursts = (self.microbursts + 1) % (1 << MICROBURST_BITS)

        self.packets = (self.packets + 1) % (1 << PACKETS_BITS)
        self.byte_count = (self.byte_count + length) % (1 << BYTES_BITS)

        if self.seen >= 2:
            jitter = abs(gap - self.previous_gap) >> jitter_shift
            bin_index = min(7, jitter.bit_length())
            self.bins[bin_index] = min(BIN_MAX, self.bins[bin_index] + 1)

        self.previous_gap = gap
        self.seen = min(3, self.seen + 1)

    def clear(self):
        self.packets = 0
        self.byte_count = 0
        self.microbursts = 0
        self.bins = [0] * 8

    def words(self):
        bins = self.bins
        return [
            self.seen << 62 | self.packets,
            (self.microbursts & 0xFF) << 56 | self.byte_count,
            self.window_bytes << 24 | self.microbursts >> 8,
            (self.last_arrival & 0xFFFFFF) << 40 | self.window_index,
            self.previous_gap << 24 | self.last_arrival >> 24,
            bins[0] | bins[1] << 16 | bins[2] << 32 | bins[3] << 48,
            bins[4] | bins[5] << 16 | bins[6] << 32 | bins[7] << 48,
        ]


# Top host map

TOP_ID = 0x400
TOP_STATUS = 0x404
TOP_WINDOW = 0x408
TOP_JITTER = 0x40C
TOP_THRESHOLD_LO = 0x410
TOP_THRESHOLD_HI = 0x414
SNAP_BASE = 0x800
SNAP_PORT_STRIDE = 0x40
SNAP_DATA_OFFSET = 0x08
SNAP_WORDS = 14
ID_VALUE = 0x41500100
PORTS = 4


def slice_address(port, offset):
    return 0x100 * port + offset


def snap_req_address(port):
    return SNAP_BASE + SNAP_PORT_STRIDE * port


def snap_data_address(port, word):
    return SNAP_BASE + SNAP_PORT_STRIDE * port + SNAP_DATA_OFFSET + 4 * word


class ArborgTop:
    """The block as the host and the result pins see it, without timing.

    Commands and snapshots finish at once, so every busy bit reads 0."""

    def __init__(self, num_conditions=8):
        self.num_conditions = num_conditions
        self.slices = [SliceRegisters(num_conditions) for _ in range(PORTS)]
        self.records = [[StatsRecord() for _ in range(RULES)] for _ in range(PORTS)]
        self.window_shift = 10
        self.jitter_shift = 0
        self.threshold = 0
        self.snap_request = [0] * PORTS
        self.snap_data = [[0] * SNAP_WORDS for _ in range(PORTS)]

    # Headers

    def header(self, port, data, meta):
        length = meta & 0xFFFF
        arrival = meta >> 16 & ((1 << TIME_BITS) - 1)
        result = self.slices[port].tables.classify(data, length)
        if result.hit:
            self.account(port, result.rule, arrival, length)
        return result

    def account(self, port, rule, arrival, length):
        self.records[port][rule].update(arrival, length, self.window_shift,
                                        self.jitter_shift, self.threshold)

    # Host access

    def decode_snap(self, address):
        port, offset = divmod(address - SNAP_BASE, SNAP_PORT_STRIDE)
        if port >= PORTS:
            return None
        if offset == 0:
            return port, None
        word = (offset - SNAP_DATA_OFFSET) >> 2
        if offset >= SNAP_DATA_OFFSET and word < SNAP_WORDS:
            return port, word
        return None

    def read(self, address):
        address &= 0xFFF
        if address & 3:
            return ERROR, 0
        if address < 0x400:
            return self.slices[address >> 8].read(address & 0xFF)
        if address == TOP_ID:
            return OKAY, ID_VALUE
        if address == TOP_STATUS:
            return OKAY, 1
        if address == TOP_WINDOW:
            return OKAY, self.window_shift
        if address == TOP_JITTER:
            return OKAY, self.jitter_shift
        if address == TOP_THRESHOLD_LO:
            return OKAY, self.threshold & 0xFFFFFFFF
        if address == TOP_THRESHOLD_HI:
            return OKAY, self.threshold >> 32
        if address >= SNAP_BASE:
            target = self.decode_snap(address)
            if target is not None:
                port, word = target
                if word is None:
                    return OKAY, self.snap_request[port]
                return OKAY, self.snap_data[port][word]
        return ERROR, 0

    def write(self, address, value):
        address &= 0xFFF
        value &= 0xFFFFFFFF
        if address & 3:
            return ERROR
        if address < 0x400:
            return self.slices[address >> 8].write(address & 0xFF, value)
        if address in (TOP_ID, TOP_STATUS):
            return OKAY
        if address == TOP_WINDOW:
            self.window_shift = value & 0x3F
            return OKAY
        if address == TOP_JITTER:
            self.jitter_shift = value & 0x3F
            return OKAY
        if address == TOP_THRESHOLD_LO:
            self.threshold = self.threshold & ~0xFFFFFFFF | value
            return OKAY
        if address == TOP_THRESHOLD_HI:
            self.threshold = (value & 0xFF) << 32 | self.threshold & 0xFFFFFFFF
            return OKAY
        if address >= SNAP_BASE:
            target = self.decode_snap(address)
            if target is not None:
                port, word = target
                if word is None:
                    self.snapshot(port, value & 0x7F, bool(value >> 8 & 1))
                return OKAY
        return ERROR

    def snapshot(self, port, rule, clear):
        record = self.records[port][rule]
        words = record.words()
        self.snap_data[port] = [words[k // 2] >> 32 * (k % 2) & 0xFFFFFFFF
                                for k in range(SNAP_WORDS)]
        self.snap_request[port] = rule | int(clear) << 8
        if clear:
            record.clear()
