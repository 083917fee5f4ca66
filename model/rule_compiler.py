# Rule compiler for the slice tables

from dataclasses import dataclass

from arborg_model import (ADDRESS_TABLE, CMD_START, KEY_WIDTHS, RULES, SLICE_CMD, SLICE_DATA,
                          SLICE_STATUS, SLICE_WILD, TABLE_WIDTHS, TABLE_WORDS, TAG_BITS,
                          TAG_TABLE, VECTOR_TABLE, key_hash, slice_address, split_hash)

ANY = None
MAX_KEYS = 128


class RuleError(ValueError):
    pass


@dataclass(frozen=True)
class TableWrite:
    condition: int
    table: int
    address: int
    value: int


@dataclass(frozen=True)
class WildcardWrite:
    condition: int
    word: int
    value: int


class ConditionState:
    def __init__(self):
        self.buckets = {}        # search key -> word
        self.layout = {}         # word -> (way 0 key, way 1 key)
        self.vector = {}         # word -> 256-bit vector word
        self.tag = {}            # word -> 28-bit tag word
        self.address = [0] * TABLE_WORDS
        self.wildcard = 0


def key_position(key):
    return split_hash(key_hash(key))


class RuleCompiler:
    """Keeps the image of one slice's tables and turns rule sets into ordered writes.

    A rule is a sequence with one entry per condition, a key or ANY. Rule r
    is the r-th rule, and rule 0 has the highest priority."""

    def __init__(self, num_conditions=8, share_words=False):
        self.num_conditions = num_conditions
        self.share_words = share_words
        self.state = [ConditionState() for _ in range(num_conditions)]

    def compile(self, rules):
        if len(rules) > RULES:
            raise RuleError(f"{len(rules)} rules, at most {RULES}")
        for number, rule in enumerate(rules):
            if len(rule) != self.num_conditions:
                raise RuleError(f"rule {number} has {len(rule)} conditions, "
                                f"expected {self.num_conditions}")
            for condition, key in enumerate(rule):
                if key is not ANY and (key < 0 or key >> KEY_WIDTHS[condition]):
                    raise RuleError(f"rule {number}: key {key:#x} too wide for condition {condition}")

        # Plan every condition before emitting, so a bad rule set changes nothing
        plans = [self.plan(condition, rules) for condition in range(self.num_conditions)]
        writes = []
        for condition, plan in enumerate(plans):
            writes += self.apply(condition, *plan)
        return writes

    def plan(self, condition, rules):
        wildcard = 0
        vectors = {}
        for number, rule in enumerate(rules):
            if rule[condition] is ANY:
                wildcard |= 1 << number
            else:
                vectors.setdefault(rule[condition], 0)
                vectors[rule[condition]] |= 1 << number
        vectors = {key: vector | wildcard for key, vector in vectors.items()}
        if len(vectors) > MAX_KEYS:
            raise RuleError(f"condition {condition}: {len(vectors)} keys, at most {MAX_KEYS}")

        # Group keys by search key
        buckets = {}
        tags = {}
        for key in sorted(vectors):
            search_key, tag = key_position(key)
            tags[key] = tag
            bucket = buckets.setdefault(search_key, [])
            for other in bucket:
                if tags[other] == tag:
                    raise RuleError(f"condition {condition}: keys {other:#x} and {key:#x} "
                                    f"share search key {search_key:#x} and tag {tag:#x}")
            bucket.append(key)
            if len(bucket) > 2:
                raise RuleError(f"condition {condition}: search key {search_key:#x} "
                                f"holds more than two keys")

        # Keep words that can stay where they are
        old = self.state[condition]
        sharers = {}
        for search_key, word in old.buckets.items():
            sharers.setdefault(word, []).append(search_key)
        layout = {}
        buckets_new = {}
        homeless = []
        for search_key, keys in sorted(buckets.items()):
            word = old.buckets.get(search_key)
            kept = None
            if word is not None:
                way0, way1 = old.layout[word]
                if len(sharers[word]) == 1:
                    if set(keys) == {way0, way1}:
                        kept = (way0, way1)
                    elif way0 == way1 and len(keys) == 2 and way0 in keys:
                        kept = (way0, keys[1] if keys[0] == way0 else keys[0])
                elif keys == [way0] or keys == [way1]:
                    kept = (way0, way1)
            if kept is None:
                homeless.append((search_key, keys))
            else:
                buckets_new[search_key] = word
                layout.setdefault(word, kept)

        # Drop the other half of a shared word whose partner moved or left
        for word, sharing in sharers.items():
            if word in layout and any(buckets_new.get(s) != word for s in sharing):
                for search_key in sharing:
                    if buckets_new.get(search_key) == word:
                        del buckets_new[search_key]
                        homeless.append((search_key, buckets[search_key]))
                del layout[word]
        homeless.sort()

        # Place the rest in words that no current entry points to
        free = [word for word in range(TABLE_WORDS) if word not in sharers and word not in layout]
        pairs = [(search_key, keys) for search_key, keys in homeless if len(keys) == 2]
        singles = [(search_key, keys[0]) for search_key, keys in homeless if len(keys) == 1]
        needed = len(pairs) + len(singles)
        grouped = []
        while singles:
            search_key, key = singles.pop(0)
            partner = None
            if self.share_words or needed > len(free):
                for index, (_, other) in enumerate(singles):
                    if tags[other] != tags[key]:
                        partner = singles.pop(index)
                        break
            if partner is None:
                grouped.append(([search_key], (key, key)))
            else:
                grouped.append(([search_key, partner[0]], (key, partner[1])))
                needed -= 1
        for search_key, keys in pairs:
            grouped.append(([search_key], tuple(keys)))
        if len(grouped) > len(free):
            raise RuleError(f"condition {condition}: {len(grouped)} new words, "
                            f"{len(free)} free")
        for word, (search_keys, ways) in zip(free, grouped):
            layout[word] = ways
            for search_key in search_keys:
                buckets_new[search_key] = word

        return wildcard, vectors, tags, buckets_new, layout

    def apply(self, condition, wildcard, vectors, tags, buckets, layout):
        state = self.state[condition]
        writes = []

        # Vector before tag, and both before any entry that points at them
        for word in sorted(layout):
            way0, way1 = layout[word]
            vector = vectors[way1] << RULES | vectors[way0]
            tag = tags[way1] << TAG_BITS | tags[way0]
            if state.vector.get(word) != vector:
                writes.append(TableWrite(condition, VECTOR_TABLE, word, vector))
            if state.tag.get(word) != tag:
                writes.append(TableWrite(condition, TAG_TABLE, word, tag))

        address = [0] * TABLE_WORDS
        for search_key, word in buckets.items():
            address[search_key >> 2] |= (0x40 | word) << 7 * (search_key & 3)
        for index in range(TABLE_WORDS):
            if address[index] != state.address[index]:
                writes.append(TableWrite(condition, ADDRESS_TABLE, index, address[index]))

        for index in range(4):
            value = wildcard >> 32 * index & 0xFFFFFFFF
            if value != state.wildcard >> 32 * index & 0xFFFFFFFF:
                writes.append(WildcardWrite(condition, index, value))

        # Keep the image of every word written, live or not
        for write in writes:
            if isinstance(write, TableWrite) and write.table == VECTOR_TABLE:
                state.vector[write.address] = write.value
            elif isinstance(write, TableWrite) and write.table == TAG_TABLE:
                state.tag[write.address] = write.value
        state.buckets = buckets
        state.layout = layout
        state.address = address
        state.wildcard = wildcard
        return writes


def host_steps(port, writes, staging=None):
    """Turn table and wildcard writes into AHB steps for slice `port`.

    staging holds the slice's DATA registers as they are, and is updated. DATA
    words that already hold the right value are not written again."""
    if staging is None:
        staging = [None] * 8
    steps = []
    for write in writes:
        if isinstance(write, WildcardWrite):
            offset = SLICE_WILD + 0x10 * write.condition + 4 * write.word
            steps.append(("W", slice_address(port, offset), write.value))
            continue
        words = (TABLE_WIDTHS[write.table] + 31) // 32
        for index in range(words):
            value = write.value >> 32 * index & 0xFFFFFFFF
            if staging[index] != value:
                steps.append(("W", slice_address(port, SLICE_DATA + 4 * index), value))
                staging[index] = value
        command = CMD_START | write.condition << 16 | write.table << 8 | write.address
        steps.append(("W", slice_address(port, SLICE_CMD), command))
        steps.append(("P", slice_address(port, SLICE_STATUS), 1, 0))
    return steps


def check_tables(tables, condition):
    """Return the loading rules that the tables of one condition break."""
    problems = []
    words = {}
    for search_key in range(256):
        entry = tables.address[condition][search_key >> 2] >> 7 * (search_key & 3) & 0x7F
        if entry & 0x40:
            words.setdefault(entry & 0x3F, []).append(search_key)
    for word, search_keys in sorted(words.items()):
        vector = tables.vector[condition][word]
        tag = tables.tag[condition][word]
        if vector is None or tag is None:
            problems.append(f"word {word} is pointed to but never written")
            continue
        tag0, tag1 = tag & 0x3FFF, tag >> TAG_BITS & 0x3FFF
        half0, half1 = vector & ((1 << RULES) - 1), vector >> RULES
        if tag0 == tag1 and half0 != half1:
            problems.append(f"word {word} holds one tag with two vectors")
        if len(search_keys) > 1 and tag0 == tag1:
            problems.append(f"word {word} is shared by search keys {search_keys} with equal tags")
        if len(search_keys) > 2:
            problems.append(f"word {word} is shared by {len(search_keys)} search keys")
    return problems
