# Reference model unit tests

import collections
import random

import pytest

import arborg_model as model
import frames
from header_parser import KEY_WIDTHS, parse_header
from rule_compiler import (ANY, RuleCompiler, RuleError, TableWrite, WildcardWrite,
                           check_tables, host_steps)

# Hand-built VXLAN frame: outer IPv4 (DSCP 46), UDP 50000 -> 4789, VNI 5000,
# inner IPv4 (DSCP 10) and TCP 40000 -> 443 with SYN and ACK
VXLAN_FRAME = bytes.fromhex(
    "001122334455" "66778899aabb" "0800"
    "45b8006400004000401100000a0102030a040506"
    "c35012b500500000"
    "0800000000138800"
    "020000000001" "020000000002" "0800"
    "452800280000000040060000c0a80001c0a80002"
    "9c4001bb00000000000000005012ffff00000000"
)


def window(frame):
    return frame + bytes(128 - len(frame))


def keys_of(frame, length, conditions=10):
    return model.header_keys(window(frame), length, conditions)


# Hash

VNI_KEY = 1 << 50 | 0x11 << 42 | 1 << 41 | 4789 << 25 | 1 << 24
TCP_KEY = 1 << 25 | 6 << 17 | 1 << 16


def test_hash_columns_of_first_bits():
    print("checking hash columns 0 to 23")
    # Columns 3 and 23 were worked by hand from columns 2 and 22
    expected = {0: 0x16C3C5, 1: 0x2D878A, 2: 0x2A98FB, 3: 0x24A619, 21: 0x1F5A27,
                22: 0x3EB44E, 23: 0x0CFF73}
    for i, column in expected.items():
        assert model.hash_column(i) == column, f"column {i}"
        assert model.key_hash(1 << i) == column, f"key bit {i}"


def test_hash_of_keys():
    assert model.key_hash(0) == 0
    assert model.key_hash(1 << 22 | 1) == 0x3EB44E ^ 0x16C3C5
    # Condition 7 key: inner IPv4, TCP, destination port 443
    assert model.key_hash(TCP_KEY | 443) == 0x24D547
    assert model.split_hash(0x24D547) == (0x93, 0x1547)
    # Condition 3 key: IPv4, UDP 4789, VNI 5000
    assert model.key_hash(VNI_KEY | 5000) == 0x3CC0AD


def test_hash_tables_match_column_sum():
    print("checking the byte tables against a bit-by-bit column sum")
    rng = random.Random(7)
    for width in KEY_WIDTHS:
        key = rng.getrandbits(width) | 1 << (width - 1)
        expected = 0
        for i in range(width):
            if key >> i & 1:
                expected ^= model.hash_column(i)
        assert model.key_hash(key) == expected, f"{width}-bit key {key:#x}"


def test_low_order_fields_fill_buckets_evenly():
    print("checking that 12-bit fields spread over all 256 search keys")
    for name, base in (("VNI", VNI_KEY), ("TCP port", TCP_KEY), ("IPv4 host", 1 << 129 | 0x0A640000)):
        counts = collections.Counter(model.key_hash(base | low) >> 14 for low in range(4096))
        assert len(counts) == 256 and set(counts.values()) == {16}, name

    # Every run of 12 adjacent key bits must reach all search keys
    columns = [model.hash_column(i) >> 14 for i in range(max(KEY_WIDTHS))]
    for start in range(len(columns) - 11):
        reached = {0}
        for column in columns[start:start + 12]:
            reached |= {value ^ column for value in reached}
        assert len(reached) == 256, f"key bits {start} to {start + 11}"


def test_hash_preimage():
    rng = random.Random(11)
    for value in [0, 1, 0x3FFFFF, 0x004000] + [rng.getrandbits(22) for _ in range(200)]:
        key = model.hash_preimage(value)
        assert key >> 22 == 0 and model.key_hash(key) == value, f"{value:#x}"


def test_invert_columns_rejects_dependent_columns():
    # Column 2 is the sum of columns 0 and 1
    with pytest.raises(ValueError, match="linearly dependent"):
        model.invert_columns([0b001, 0b010, 0b011])
    with pytest.raises(ValueError, match="wider"):
        model.invert_columns([0b001, 0b110])
    assert model.invert_columns([0b011, 0b010]) == [0b11, 0b10]


# Parsing

VXLAN_KEYS = [
    1 << 96 | 0x001122334455 << 48 | 0x66778899AABB,
    1 << 26,
    1 << 257 | 0x0A010203 << 128 | 0x0A040506,
    1 << 50 | 0x11 << 42 | 1 << 41 | 4789 << 25 | 1 << 24 | 5000,
    1 << 109 | 0x020000000001 << 61 | 0x020000000002 << 13,
    1 << 129 | 0xC0A80001,
    1 << 129 | 0xC0A80002,
    1 << 25 | 6 << 17 | 1 << 16 | 443,
    1 << 25 | 6 << 17 | 1 << 16 | 40000,
    1 << 22 | 46 << 16 | 1 << 15 | 10 << 9 | 1 << 8 | 0x12,
]


def test_vxlan_ipv4_keys():
    print("checking the keys of a hand-built VXLAN frame")
    keys = keys_of(VXLAN_FRAME, len(VXLAN_FRAME))
    for condition, (key, expected) in enumerate(zip(keys, VXLAN_KEYS)):
        assert key == expected, f"condition {condition}: {key:#x} != {expected:#x}"
        assert key >> KEY_WIDTHS[condition] == 0


def test_length_cuts_headers():
    # The inner TCP header ends at byte 104
    keys = keys_of(VXLAN_FRAME, 103)
    assert keys[:7] == VXLAN_KEYS[:7]
    assert keys[7] == 1 << 25 | 6 << 17
    assert keys[8] == 1 << 25 | 6 << 17
    assert keys[9] == 1 << 22 | 46 << 16 | 1 << 15 | 10 << 9

    # The inner IPv4 header ends at byte 84
    keys = keys_of(VXLAN_FRAME, 83)
    assert keys[:5] == VXLAN_KEYS[:5]
    assert keys[5:9] == [0, 0, 0, 0]
    assert keys[9] == 1 << 22 | 46 << 16

    # The outer Ethernet header ends at byte 14
    assert keys_of(VXLAN_FRAME, 13) == [0] * 10
    assert keys_of(VXLAN_FRAME, 14)[0] == VXLAN_KEYS[0]
    assert keys_of(VXLAN_FRAME, 14)[2:] == [0] * 8


def test_outer_vlan_tags():
    # Two tags: 0x88A8 with VID 0x123 (PCP set), then 0x8100 with VID 0xFFF
    tagged = VXLAN_FRAME[:12] + bytes.fromhex("88a8a123" "8100efff") + VXLAN_FRAME[12:]
    keys = keys_of(tagged, len(tagged))
    assert keys[1] == 1 << 26 | 2 << 24 | 0x123 << 12 | 0xFFF
    assert keys[3] == VXLAN_KEYS[3]

    # A third tag leaves the type field at a VLAN type, so outer IP is absent
    three = VXLAN_FRAME[:12] + bytes.fromhex("88a80001" "81000002" "81000003") + VXLAN_FRAME[12:]
    keys = keys_of(three, len(three))
    assert keys[1] == 1 << 26 | 2 << 24 | 1 << 12 | 2
    assert keys[2:] == [0] * 8


def test_ipv4_options_and_fragments():
    # IHL 6 moves UDP by four bytes
    header = bytearray(VXLAN_FRAME[14:34])
    header[0] = 0x46
    options = VXLAN_FRAME[:14] + bytes(header) + b"\x01\x01\x01\x00" + VXLAN_FRAME[34:]
    assert keys_of(options, len(options)) == VXLAN_KEYS

    # A non-first fragment has no UDP header, so no VXLAN either
    header = bytearray(VXLAN_FRAME[14:34])
    header[6:8] = b"\x00\x10"
    fragment = VXLAN_FRAME[:14] + bytes(header) + VXLAN_FRAME[34:]
    keys = keys_of(fragment, len(fragment))
    assert keys[3] == 1 << 50 | 0x11 << 42
    assert keys[4:9] == [0] * 5
    assert keys[9] == 1 << 22 | 46 << 16


def test_ipv6_addresses_and_traffic_class():
    spec = frames.FrameSpec(outer_ip=frames.Ip(version=6, source=0x20010DB8 << 96 | 1,
                                               destination=0x20010DB8 << 96 | 2,
                                               protocol=17, dscp=0x2E))
    frame, length = frames.build(spec)
    fields = parse_header(frames.window(frame), length)
    assert fields.outer_ip.version6 and fields.outer_ip.dscp == 0x2E
    keys = model.header_keys(frames.window(frame), length, 10)
    assert keys[2] == 1 << 257 | 1 << 256 | (0x20010DB8 << 96 | 1) << 128 | 0x20010DB8 << 96 | 2
    assert keys[3] == 1 << 50 | 17 << 42 | 1 << 41 | 4789 << 25 | 1 << 24 | 5000


# Lookup

def test_lookup_ways_and_wildcard():
    tables = model.SliceTables(1)
    tables.vector[0][5] = 0xB << 128 | 0xA
    tables.tag[0][5] = 0x0031 << 14 | 0x0030
    tables.address[0][0] = (0x40 | 5)
    tables.wildcard[0] = 0xF0
    assert tables.condition_vector(0, 0x000030) == 0xA
    assert tables.condition_vector(0, 0x000031) == 0xB
    assert tables.condition_vector(0, 0x000032) == 0xF0
    # Search key 1 has no valid entry, so word 0 is not read even with a matching tag
    assert tables.condition_vector(0, 0x004030) == 0xF0
    tables.vector[0][0] = 0x3 << 128 | 0x3
    tables.tag[0][0] = 0x0031 << 14 | 0x0030
    assert tables.condition_vector(0, 0x004030) == 0xF0
    assert tables.condition_vector(0, 0x004031) == 0xF0
    # Way 0 wins when both tags match
    tables.tag[0][5] = 0x0030 << 14 | 0x0030
    assert tables.condition_vector(0, 0x000030) == 0xA


def test_absent_key_against_one_key_word_at_search_key_0():
    key = model.hash_preimage(0x0030)
    compiler = RuleCompiler(1)
    writes = compiler.compile([(key,), (ANY,)])
    top = model.ArborgTop(1)
    for step in host_steps(0, writes):
        if step[0] == "W":
            assert top.write(step[1], step[2]) == model.OKAY
    assert check_tables(top.slices[0].tables, 0) == []
    tables = top.slices[0].tables
    assert tables.lookup_hashes([0x30]) == model.Result(1, 0, 0b11)
    # The absent key has search key 0 and tag 0 and must take the wildcard
    assert tables.lookup_hashes([0]) == model.Result(1, 1, 0b10)


def test_match_and_priority():
    assert model.Result.from_match(0) == model.Result(0, 0, 0)
    assert model.Result.from_match(1 << 127 | 1 << 40) == model.Result(1, 40, 1 << 127 | 1 << 40)


# Rule compiler

def test_compiler_loading_rules():
    # Two keys with search key 0 share a bucket, and ANY rules reach every vector
    key_a, key_b = model.hash_preimage(0x0030), model.hash_preimage(0x0011)
    assert model.split_hash(model.key_hash(key_b)) == (0, 0x0011)
    compiler = RuleCompiler(2)
    writes = compiler.compile([(key_a, ANY), (key_b, ANY), (ANY, 5)])
    kinds = [(w.table, w.condition) for w in writes if isinstance(w, TableWrite)]
    assert kinds.index((model.VECTOR_TABLE, 0)) < kinds.index((model.TAG_TABLE, 0))
    assert kinds.index((model.TAG_TABLE, 0)) < kinds.index((model.ADDRESS_TABLE, 0))
    vector = next(w.value for w in writes if w.table == model.VECTOR_TABLE and w.condition == 0)
    assert {vector & model.RULE_MASK, vector >> 128} == {0b101, 0b110}
    wild = [w for w in writes if isinstance(w, WildcardWrite)]
    assert WildcardWrite(0, 0, 0b100) in wild and WildcardWrite(1, 0, 0b011) in wild


def test_compiler_adds_second_key_vector_first():
    key_a, key_b = model.hash_preimage(0x0030), model.hash_preimage(0x0011)
    compiler = RuleCompiler(1)
    first = compiler.compile([(key_a,)])
    word = next(w.address for w in first if w.table == model.VECTOR_TABLE)
    tag_a = model.key_hash(key_a) & 0x3FFF
    tag_b = model.key_hash(key_b) & 0x3FFF
    second = compiler.compile([(key_a,), (key_b,)])
    assert [w.table for w in second] == [model.VECTOR_TABLE, model.TAG_TABLE]
    assert second[0] == TableWrite(0, model.VECTOR_TABLE, word, 0b10 << 128 | 0b01)
    assert second[1] == TableWrite(0, model.TAG_TABLE, word, tag_b << 14 | tag_a)


def test_compiler_rejects_full_bucket_and_alias():
    keys = []
    candidate = 0
    while len(keys) < 3:
        candidate += 1
        if model.key_hash(candidate) >> 14 == 0:
            keys.append(candidate)
    with pytest.raises(RuleError):
        RuleCompiler(1).compile([(key,) for key in keys])
    with pytest.raises(RuleError):
        RuleCompiler(1).compile([(key,) for key in range(129)])
    # Key bit 22 alone and a key below bit 22 with the same hash
    alias = model.hash_preimage(model.hash_column(22))
    assert alias != 1 << 22
    with pytest.raises(RuleError, match="share search key"):
        RuleCompiler(1).compile([(1 << 22,), (alias,)])


def test_shared_word_tags_differ():
    # Search keys 1, 2, 4 and 8 with tags 1, 2, 4 and 8
    keys = [model.hash_preimage(bit << 14 | bit) for bit in (1, 2, 4, 8)]
    writes = RuleCompiler(1, share_words=True).compile([(key,) for key in keys])
    top = model.ArborgTop(1)
    for step in host_steps(0, writes):
        if step[0] == "W":
            top.write(step[1], step[2])
    tables = top.slices[0].tables
    assert check_tables(tables, 0) == []
    words = [tables.address[0][s >> 2] >> 7 * (s & 3) & 0x3F
             for s in (model.key_hash(key) >> 14 for key in keys)]
    assert len(set(words)) == 2
    for rule, key in enumerate(keys):
        assert tables.lookup_hashes([model.key_hash(key)]).rule == rule


# Statistics

def run_updates(record, arrivals, length=100, window_shift=10, jitter_shift=0, threshold=0):
    for arrival in arrivals:
        record.update(arrival, length, window_shift, jitter_shift, threshold)


def test_update_sequence_with_jitter_bins():
    print("checking an update sequence with jitter shift 6")
    record = model.StatsRecord()
    # Gaps 1000, 1000, 1500, 100, 1000, 1000, 1030, 100: binning starts at the third packet
    run_updates(record, [1000, 2000, 3500, 3600, 4600, 5600, 6630, 6730], jitter_shift=6)
    assert record.bins == [2, 0, 0, 1, 2, 1, 0, 0]
    assert record.packets == 8 and record.seen == 3 and record.byte_count == 800
    assert record.previous_gap == 100 and record.last_arrival == 6730
    words = record.words()
    assert words[0] == 3 << 62 | 8
    assert words[5] == 2 | 1 << 48
    assert words[6] == 2 | 1 << 16


def test_gaps_above_16_bits():
    # Jitter 50,000 ns: bin 7 at shift 0 and bin 6 at shift 10, never bin 4
    record = model.StatsRecord()
    run_updates(record, [0, 1_000_000, 2_050_000], jitter_shift=10)
    assert record.bins == [0, 0, 0, 0, 0, 0, 1, 0]
    run_updates(record, [3_100_000, 4_200_000])
    assert record.bins == [1, 0, 0, 0, 0, 0, 1, 1]
    assert record.previous_gap == 1_100_000


def test_gap_saturates_and_time_wraps():
    record = model.StatsRecord()
    run_updates(record, [(1 << 48) - 100, 50])
    assert record.previous_gap == 150
    run_updates(record, [50 + (1 << 41)])
    assert record.previous_gap == (1 << 40) - 1
    assert record.words()[4] == ((1 << 40) - 1) << 24 | (50 + (1 << 41)) >> 24


def test_microbursts_across_windows():
    print("checking microbursts with 1024 ns windows and a 3000 byte threshold")
    record = model.StatsRecord()
    settings = dict(window_shift=10, jitter_shift=0, threshold=3000)
    for arrival, length in [(100, 1000), (200, 1000), (300, 1000), (400, 1000),
                            (1100, 1000), (1200, 2000), (5000, 2999), (5001, 1)]:
        record.update(arrival, length, **settings)
    assert record.microbursts == 3
    assert record.window_index == 4
    assert record.window_bytes == 3000
    words = record.words()
    assert words[1] == 3 << 56 | 10000
    assert words[2] == 3000 << 24
    assert words[3] == (5001 & 0xFFFFFF) << 40 | 4


def test_microburst_sum_before_wrap():
    # The windowed byte count wraps to 100, but the unwrapped sum crosses the threshold
    record = model.StatsRecord(window_bytes=(1 << 40) - 100, window_index=5)
    record.update(5 << 10 | 7, 200, window_shift=10, jitter_shift=0, threshold=(1 << 40) - 50)
    assert record.window_bytes == 100
    assert record.microbursts == 1


def test_snapshot_with_clear():
    top = model.ArborgTop()
    for arrival in (10, 20, 40):
        top.account(2, 7, arrival, 64)
    assert top.write(model.snap_req_address(2), 1 << 8 | 7) == model.OKAY
    first = [top.read(model.snap_data_address(2, k))[1] for k in range(14)]
    assert first[0] == 3 and first[1] == 3 << 30 and first[2] == 192
    assert first[4] == 0xC0000000 and first[7] == 40 << 8 and first[8] == 20 << 24
    assert first[10:14] == [0, 0, 1, 0]
    assert top.read(model.snap_req_address(2)) == (model.OKAY, 1 << 8 | 7)

    top.account(2, 7, 50, 64)
    top.write(model.snap_req_address(2), 7)
    second = [top.read(model.snap_data_address(2, k))[1] for k in range(14)]
    assert second[0] == 1 and second[1] == 3 << 30 and second[2] == 64
    # Jitter |10 - 20| = 10 goes to bin 4
    assert second[10:14] == [0, 0, 1, 0]
    # The windowed byte count is kept across a clear
    assert second[4:6] == [0, 1]
    assert top.read(model.snap_data_address(1, 0)) == (model.OKAY, 0)


# Host map

def test_register_map():
    top = model.ArborgTop()
    assert top.read(0x400) == (model.OKAY, 0x41500100)
    assert top.read(0x404) == (model.OKAY, 1)
    assert top.read(0x408) == (model.OKAY, 10)
    assert top.read(0x328) == (model.OKAY, 0x50430008)
    for address in (0x02C, 0x03C, 0x0C0, 0x418, 0x500, 0x804, 0x844, 0x900, 0x402):
        assert top.read(address) == (model.ERROR, 0), hex(address)
        assert top.write(address, 0) == model.ERROR, hex(address)
    assert top.write(0x400, 0) == model.OKAY and top.read(0x400)[1] == 0x41500100
    assert top.write(0x414, 0x1FF) == model.OKAY and top.read(0x414)[1] == 0xFF
    assert top.write(0x1BC, 0x89ABCDEF) == model.OKAY
    assert top.slices[1].tables.wildcard[7] == 0x89ABCDEF << 96


def test_table_command_and_read_back():
    top = model.ArborgTop()
    for index in range(8):
        top.write(0x200 + 4 * index, 0x11111111 * (index + 1))
    top.write(0x220, 1 << 31 | 3 << 16 | 1 << 8 | 9)
    assert top.read(0x220) == (model.OKAY, 3 << 16 | 1 << 8 | 9)
    top.write(0x200, 0xFFFFFFFF)
    top.write(0x220, 1 << 31 | 3 << 16 | 2 << 8 | 9)
    assert top.slices[2].tables.tag[3][9] == 0x0FFFFFFF
    top.write(0x220, 1 << 31 | 1 << 30 | 3 << 16 | 1 << 8 | 9)
    assert top.read(0x21C) == (model.OKAY, 0x88888888)
    assert top.read(0x200) == (model.OKAY, 0x11111111)
    # Condition 8 does not exist in an eight-condition slice
    top.write(0x220, 1 << 31 | 8 << 16 | 1 << 8 | 9)
    assert top.read(0x224) == (model.OKAY, 4)
    top.write(0x220, 1 << 31 | 3 << 8)
    assert top.read(0x224) == (model.OKAY, 0)


def test_saturation_and_wrap():
    record = model.StatsRecord(packets=(1 << 62) - 1, seen=3, byte_count=(1 << 56) - 10,
                               microbursts=(1 << 32) - 1, previous_gap=100, last_arrival=1000)
    record.bins[0] = 0xFFFE
    record.update(1100, 64, 10, 0, threshold=64)
    record.update(1200, 64, 10, 0, threshold=64)
    assert record.bins[0] == 0xFFFF
    assert record.packets == 1 and record.seen == 3
    assert record.byte_count == 118
    # The first update starts a window and crosses the threshold, so the count wraps to 0
    assert record.microbursts == 0


# Generated cases

def test_committed_cases_are_current(tmp_path):
    import filecmp

    import gen_cases
    print("regenerating every case into a scratch folder")
    gen_cases.generate(tmp_path, list(gen_cases.BUILDERS))
    for name in gen_cases.BUILDERS:
        fresh = sorted(path.name for path in (tmp_path / name).iterdir())
        committed = gen_cases.CASES / name
        assert committed.is_dir(), f"tests/cases/{name} is missing"
        assert fresh == sorted(path.name for path in committed.iterdir()), name
        for file in fresh:
            assert filecmp.cmp(tmp_path / name / file, committed / file, shallow=False), \
                f"tests/cases/{name}/{file} is out of date"
