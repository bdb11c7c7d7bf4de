#!/usr/bin/env python3
"""Testbench vector writer"""

import argparse
import os
import random
import sys

from acl_model import (Rule, Tables, TREES, ACTIONS, COUNTERS, HEADER_BYTES,
                       PROFILE, ACTION, DEFAULT_ACTION, RULE_LOW, RULE_HIGH,
                       ROOT, LEVEL1, LEVEL2, command_word, profile_word,
                       header_key, lookup, tree_lookup, field, prefix_mask,
                       make_key_fields, decode_rule, rule_matches,
                       SOURCE_ADDRESS, DESTINATION_ADDRESS, SOURCE_PORT,
                       DESTINATION_PORT, OTHER)
import kicktree
from rules import RuleSource, PROTOCOL

SEED = 20240
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")

# Key byte j comes from header byte select[j]. Profile 1 swaps the
# addresses and the ports of profile 0, and profile 3 reads key bytes 4 and 5
# beyond the header, so they are always zero.
PROFILES = (
    [8 + j for j in range(18)],
    [8, 9, 10, 11, 12, 13, 16, 17, 14, 15, 22, 23, 24, 25, 18, 19, 20, 21],
    [28 + j for j in range(18)],
    [24, 25, 26, 27, 48, 63] + [24 + j for j in range(6, 18)],
)

LENGTH_CORNERS = (0, 1, 40, 64, 1500, 9000, 0x7FFF, 0x8000, 0xFFFE, 0xFFFF)


def ip(text):
    value = 0
    for part in text.split("."):
        value = (value << 8) | int(part)
    return value


class CaseSet:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.program = []
        self.headers = []
        self.rewrite = []
        self.placed = []

    # tables

    def write_profiles(self):
        for number, selects in enumerate(PROFILES):
            self.program.append((command_word(PROFILE, address=number),
                                 profile_word(selects)))

    def write_actions(self, default_index, count=ACTIONS, shared=6):
        """Distinct action words, each naming its own counter, a few shared."""
        counters = self.random.sample(range(COUNTERS), count)
        for index in self.random.sample(range(count), shared):
            counters[index] = counters[(index + 1) % count]
        # Carry the action index in bits [119:112] to keep every word distinct.
        self.actions = {}
        for index in range(count):
            word = (self.random.getrandbits(119) << 9) | counters[index]
            word = (word & ~(0xFF << 112)) | (index << 112)
            self.actions[index] = word
        self.program.append((command_word(DEFAULT_ACTION), default_index))
        for index, word in self.actions.items():
            self.program.append((command_word(ACTION, address=index), word))

    def write_trees(self, rules):
        self.rules = rules
        self.build = kicktree.build(rules)
        self.program.extend(kicktree.table_commands(self.build))
        self.placed = [entry[0] for entry in self.build.placed]
        self.tables = Tables().apply_lines(self.program)

    # headers

    def header(self, key, profile=None, length=None):
        if profile is None:
            profile = self.random.randrange(4)
        if length is None:
            if self.random.random() < 0.1:
                length = self.random.choice(LENGTH_CORNERS)
            else:
                length = self.random.getrandbits(16)
        # Fill unused header bytes with noise for the crossbar to ignore.
        data = bytearray(self.random.getrandbits(8) for _ in range(HEADER_BYTES))
        data[0] = length & 0xFF
        data[1] = length >> 8
        data[2] = (data[2] & 0xFC) | profile
        for j, select in enumerate(PROFILES[profile]):
            if select < HEADER_BYTES:
                data[select] = field(key, 8 * j, 8)
        return int.from_bytes(data, "little")

    def add(self, key, profile=None, length=None):
        self.headers.append(self.header(key, profile, length))

    def random_port(self, low, high):
        draw = self.random.random()
        if draw < 0.15:
            return low
        if draw < 0.3:
            return high
        return self.random.randint(low, high)

    def key_in(self, rule):
        """A key that rule matches, with every other bit random."""
        mask = prefix_mask(rule.source_length)
        source = (rule.source_address & mask) | (self.random.getrandbits(32) & ~mask)
        mask = prefix_mask(rule.destination_length)
        destination = ((rule.destination_address & mask)
                       | (self.random.getrandbits(32) & ~mask))
        other = ((rule.other_value & rule.other_mask)
                 | (self.random.getrandbits(48) & ~rule.other_mask))
        return make_key_fields(
            source, destination,
            self.random_port(rule.source_port_low, rule.source_port_high),
            self.random_port(rule.destination_port_low, rule.destination_port_high),
            other)

    def key_near(self, rule):
        """A key just outside rule, by one bit or one port step."""
        key = self.key_in(rule)
        mask, _ = kicktree.specified_bits(rule)
        choice = self.random.random()
        if choice < 0.3 and rule.source_port_low > 0:
            return replace_field(key, SOURCE_PORT, rule.source_port_low - 1)
        if choice < 0.6 and rule.destination_port_high < 0xFFFF:
            return replace_field(key, DESTINATION_PORT, rule.destination_port_high + 1)
        bits = [bit for bit in range(144) if (mask >> bit) & 1]
        if not bits:
            return key
        return key ^ (1 << self.random.choice(bits))

    def random_key(self):
        return self.random.getrandbits(144)

    # outputs

    def expected(self, tables):
        return [lookup(tables, header) for header in self.headers]

    def write(self, output):
        folder = os.path.join(output, self.name)
        os.makedirs(folder, exist_ok=True)
        write_lines(os.path.join(folder, "program.hex"),
                    [f"{command:08x}{data:032x}" for command, data in self.program])
        write_lines(os.path.join(folder, "lookups.hex"),
                    [f"{header:096x}" for header in self.headers])
        results = self.expected(self.tables)
        write_lines(os.path.join(folder, "expected.hex"),
                    [f"{result:036x}" for result in results])
        if self.rewrite:
            write_lines(os.path.join(folder, "rewrite.hex"),
                        [f"{command:08x}{data:032x}" for command, data in self.rewrite])
            new_tables = Tables().apply_lines(self.program + self.rewrite)
            write_lines(os.path.join(folder, "expected_new.hex"),
                        [f"{result:036x}" for result in self.expected(new_tables)])
        sizes = [f"localparam PROGRAM_LINES = {len(self.program)};",
                 f"localparam LOOKUP_LINES = {len(self.headers)};",
                 f"localparam REWRITE_LINES = {len(self.rewrite)};"]
        with open(os.path.join(folder, "sizes.vh"), "w") as handle:
            handle.write(f"// Generated by model/make_cases.py, set {self.name}\n")
            handle.write("\n".join(sizes) + "\n")


def replace_field(key, position, value):
    low, width = position
    return (key & ~(((1 << width) - 1) << low)) | (value << low)


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def coverage(case, tables):
    """Count the cases that a set is meant to exercise."""
    counts = {"lookups": len(case.headers), "misses": 0, "tree ties": 0,
              "priority over tree": 0, "deny hits": 0, "profiles": set()}
    for tree in range(TREES):
        counts[f"tree {tree} wins"] = 0
    for header in case.headers:
        profile = field(header, 16, 2)
        counts["profiles"].add(profile)
        key = header_key(tables.profiles[profile], header)
        found = [(tree, tree_lookup(tables, tree, key)) for tree in range(TREES)]
        found = [(tree, hit) for tree, hit in found if hit is not None]
        if not found:
            counts["misses"] += 1
            continue
        best = max(hit[0] for _, hit in found)
        winner = min(tree for tree, hit in found if hit[0] == best)
        counts[f"tree {winner} wins"] += 1
        if sum(1 for _, hit in found if hit[0] == best) > 1:
            counts["tree ties"] += 1
        if winner != found[0][0]:
            counts["priority over tree"] += 1
        deny = [hit[1] for tree, hit in found if tree == winner][0]
        counts["deny hits"] += deny
    counts["profiles"] = len(counts["profiles"])
    return counts


def full_rows(build_result, tree):
    return sum(1 for row in build_result.trees[tree].rows.values()
               if len(row) == kicktree.RULES_PER_LEAF)


def require(condition, message):
    if not condition:
        sys.exit(f"make_cases: {message}")


# sets

def main_set():
    case = CaseSet("main", SEED)
    case.write_profiles()
    default_index = 200
    case.write_actions(default_index)
    source = RuleSource(SEED + 1, [a for a in range(ACTIONS) if a != default_index])
    rules = source.rule_set((600, 350, 350, 250), 150)
    case.write_trees(rules)

    # Mix tree hits, overlapping rules, random keys and near misses
    by_tree = [[entry[0] for entry in case.build.placed_in(tree)] for tree in range(TREES)]
    placed_numbers = {rule.number for rule in case.placed}
    pairs = [(base, wider) for base, wider in source.pairs
             if base.number in placed_numbers and wider.number in placed_numbers]
    while len(case.headers) < 12288:
        draw = case.random.random()
        if draw < 0.55:
            rule = case.random.choice(by_tree[case.random.randrange(TREES)])
            case.add(case.key_in(rule))
        elif draw < 0.67:
            base, _ = case.random.choice(pairs)
            case.add(case.key_in(base))
        elif draw < 0.82:
            case.add(case.random_key())
        else:
            case.add(case.key_near(case.random.choice(case.placed)))
    return case


def priority_set():
    case = CaseSet("priority", SEED + 2)
    case.write_profiles()
    default_index = 60
    case.write_actions(default_index, count=64, shared=2)

    tcp = (6 << PROTOCOL[0], 0xFF << PROTOCOL[0])
    udp = (17 << PROTOCOL[0], 0xFF << PROTOCOL[0])
    gre = (47 << PROTOCOL[0], 0xFF << PROTOCOL[0])
    tagged = (0x0800 << 32) | (0x123 << 16) | 6
    rules = [
        # Tree 0 holds one row, slots in this order. Rule 1 has host bits set
        # beyond its prefix, which the block must ignore.
        Rule(number=1, priority=300, action_index=1,
             source_address=ip("10.77.1.2"), source_length=8,
             destination_address=ip("20.0.0.0"), destination_length=8,
             source_port_low=1024, source_port_high=0xFFFF),
        Rule(number=2, priority=700, action_index=2, deny=1,
             source_address=ip("10.1.0.0"), source_length=16,
             destination_address=ip("20.1.0.0"), destination_length=16,
             destination_port_low=443, destination_port_high=443),
        Rule(number=3, priority=500, action_index=3,
             source_address=ip("10.0.0.0"), source_length=8,
             destination_address=ip("20.0.0.0"), destination_length=8,
             destination_port_low=400, destination_port_high=500,
             other_value=tcp[0], other_mask=tcp[1]),
        Rule(number=4, priority=500, action_index=4,
             source_address=ip("10.0.0.0"), source_length=12,
             destination_address=ip("20.0.0.0"), destination_length=8,
             source_port_low=2000, source_port_high=2000,
             destination_port_low=443, destination_port_high=443),

        # tree 1
        Rule(number=5, priority=500, action_index=5,
             destination_address=ip("20.0.0.0"), destination_length=8,
             destination_port_low=443, destination_port_high=443),
        Rule(number=6, priority=100, action_index=6,
             destination_address=ip("20.3.3.3"), destination_length=32,
             other_value=udp[0], other_mask=udp[1]),

        # tree 2
        Rule(number=7, priority=250, action_index=7,
             source_address=ip("10.0.0.0"), source_length=8,
             destination_address=ip("20.0.0.0"), destination_length=8),
        Rule(number=8, priority=800, action_index=8,
             source_address=ip("192.168.1.1"), source_length=32),
        # A length of 40 acts as 32.
        Rule(number=9, priority=810, action_index=9,
             source_address=ip("192.168.1.2"), source_length=40),
        Rule(number=10, priority=500, action_index=10,
             source_address=ip("10.5.0.0"), source_length=16),

        # tree 3
        Rule(number=11, priority=900, action_index=11,
             destination_port_low=53, destination_port_high=53,
             other_value=udp[0], other_mask=udp[1]),
        Rule(number=12, priority=0, action_index=12,
             other_value=tagged, other_mask=(1 << 48) - 1),
        Rule(number=13, priority=600, action_index=13, deny=1,
             other_value=gre[0], other_mask=gre[1]),
    ]
    case.write_trees(rules)

    # Profile 0 winners in order: rules 2, 3 (slot tie), 4, 1, 1, 7, 1,
    # 5 (tree tie with 10), 6, miss, 11, 8, 9, miss, 12, miss, 13, three misses
    keys = [
        make_key_fields(ip("10.1.2.3"), ip("20.1.9.9"), 2000, 443, 6),
        make_key_fields(ip("10.2.0.1"), ip("20.2.0.1"), 2000, 443, 6),
        make_key_fields(ip("10.2.0.1"), ip("20.2.0.1"), 2000, 443, 17),
        make_key_fields(ip("10.2.0.1"), ip("20.2.0.1"), 3000, 80, 6),
        make_key_fields(ip("10.2.0.1"), ip("20.2.0.1"), 1024, 80, 6),
        make_key_fields(ip("10.2.0.1"), ip("20.2.0.1"), 1023, 80, 6),
        make_key_fields(ip("10.2.0.1"), ip("20.2.0.1"), 0xFFFF, 80, 6),
        make_key_fields(ip("10.5.0.0"), ip("20.3.3.4"), 5, 443, 17),
        make_key_fields(ip("11.0.0.1"), ip("20.3.3.3"), 5, 9999, 17),
        make_key_fields(ip("11.0.0.1"), ip("20.3.3.2"), 5, 9999, 17),
        make_key_fields(ip("10.2.0.1"), ip("20.2.0.1"), 3000, 53, 17),
        make_key_fields(ip("192.168.1.1"), ip("1.2.3.4"), 1, 1, 0),
        make_key_fields(ip("192.168.1.2"), ip("1.2.3.4"), 1, 1, 0),
        make_key_fields(ip("192.168.1.3"), ip("1.2.3.4"), 1, 1, 0),
        make_key_fields(ip("1.1.1.1"), ip("2.2.2.2"), 7, 7, tagged),
        make_key_fields(ip("1.1.1.1"), ip("2.2.2.2"), 7, 7, tagged ^ 1),
        make_key_fields(ip("10.9.9.9"), ip("20.9.9.9"), 7, 7, 47),
        make_key_fields(ip("1.1.1.1"), ip("2.2.2.2"), 7, 7, 0),
        make_key_fields(0, 0, 0, 0, 0),
        (1 << 144) - 1,
    ]
    # Send each key in every profile
    for key in keys:
        for profile in range(4):
            case.add(key, profile)

    # Add rule hits and random keys
    for _ in range(64):
        case.add(case.key_in(case.random.choice(case.placed)))
    for _ in range(32):
        case.add(case.random_key())
    return case


def rewrite_set():
    case = CaseSet("rewrite", SEED + 3)
    case.write_profiles()
    default_index = 250
    case.write_actions(default_index)
    pool = list(range(240, 248))
    source = RuleSource(SEED + 4, [a for a in range(240)])
    case.write_trees(source.rule_set((160, 100, 100, 80), 40))

    # Rewrite two live rules per tree, each to its own new action. Priority and
    # match fields stay, so every lookup has the same winner in the old, the
    # new and every partly rewritten table.
    rewritten = []
    for tree in range(TREES):
        entries = case.build.placed_in(tree)
        for rule, _, row, slot in case.random.sample(entries, 2):
            changes = {"action_index": pool[len(rewritten)]}
            if len(rewritten) % 2:
                changes["deny"] = 1 - rule.deny
            new = rule.with_changes(**changes)
            word = new.word()
            case.rewrite.append((command_word(RULE_LOW, tree), word & ((1 << 128) - 1)))
            case.rewrite.append((command_word(RULE_HIGH, tree, slot, row), word >> 128))
            rewritten.append(rule)
    case.new_actions = {case.actions[index] for index in pool}

    # Aim half of the lookups at the rewritten rules
    while len(case.headers) < 4096:
        draw = case.random.random()
        if draw < 0.5:
            case.add(case.key_in(case.random.choice(rewritten)))
        elif draw < 0.85:
            case.add(case.key_in(case.random.choice(case.placed)))
        else:
            case.add(case.random_key())
    return case


# walk set

# Key bit TAG_BIT + t enables the rules of tree t, so that a lookup can be
# aimed at one tree while the others miss.
TAG_BIT = 44
TAG_BITS = range(TAG_BIT, TAG_BIT + TREES)
SPECIAL_POSITIONS = (0, 143, 144, 255)
WALK_LENGTHS = tuple(range(34)) + (63,)

# Roots as (positions, count, child mask, child base). Positions of 144 and
# above read 0, so each root reaches four index values. Trees 1 and 2 have a
# reachable index above their last child, and tree 3 counts only two of its
# four positions.
WALK_ROOTS = (
    ((144, 255, 0, 143), 4, 0x3B7D, 0x7A),
    ((208, 40, 100, 176), 7, 0x001F, 0xFE),
    ((160, 12, 240, 130), 5, 0x016D, 0x0B),
    ((33, 77, 120, 192), 2, 0xF0F7, 0x3F),
)
LEVEL2_POOLS = (0xF0, 0x74, 0x3A, 0xEC)
LEVEL2_POOL_SIZE = 24
LEVEL2_COUNTS = (4, 5, 6, 7, 1, 0, 2, 3)
LEVEL2_MASKS = (0xFFFF, 0xF000, 0x8421, 0x3333, 0x7777, 0xF00F, 0x0FF0,
                0x5555, 0xAAAA, 0xF0F0, 0x0F0F, 0x1248)

# Level-1 nodes that keys reach, in tree order, as (count, child mask,
# positions by index bit). Together they give every index present and
# absent, and 0 to 4 ones in each nibble below a child.
LEVEL1_SHAPES = (
    (4, 0xFFFF, {}), (0, 0x0003, {}), (5, 0x8421, {}), (7, 0x7777, {}),
    (6, 0x3333, {}), (1, 0x00F1, {0: 0}), (4, 0xF000, {}),
    (4, 0x0F0F, {}), (2, 0x1E0F, {1: 143}), (4, 0xFFFF, {2: 144}),
    (5, 0xB6D9, {3: 144}), (3, 0x00FE, {}), (7, 0x5A5A, {3: 255}),
)

# Row pools are symmetric under b -> 255 - b, and so is the set of rows
# that hold a trap. See trap_rule().
ROW_POOLS = (0xF6, 0x76, 0xF6, 0x76)
ROW_POOL_SIZE = 20


def trap_row(number):
    return number % 4 in (0, 3)


def walk_node(positions, count, mask, base):
    word = 0
    for i, position in enumerate(positions):
        word |= position << (8 * i)
    return word | (count << 32) | (mask << 35) | (base << 51)


def node_fields(word):
    return ([field(word, 8 * i, 8) for i in range(4)], field(word, 32, 3),
            field(word, 35, 16), field(word, 51, 8))


def index_choices(word, fixed):
    """Yield (index, key bits it needs, child address, present) for a node."""
    positions, count, mask, base = node_fields(word)
    for index in range(16):
        need = {}
        for bit in range(4):
            value = (index >> bit) & 1
            if bit >= min(count, 4) or positions[bit] >= 144:
                if value:
                    break
                continue
            known = fixed.get(positions[bit], need.get(positions[bit]))
            if known is not None and known != value:
                break
            need[positions[bit]] = value
        else:
            ones = bin(mask & ((1 << index) - 1)).count("1")
            yield index, need, (base + ones) % 256, (mask >> index) & 1


class WalkPath:
    def __init__(self, tree, steps, need, row):
        self.tree = tree
        self.steps = steps
        self.need = need
        self.row = row


def walk_paths(tables, tree):
    """Every reachable path of a tree, worked out from the node words."""
    paths = []

    def descend(level, word, fixed, steps):
        for index, need, child, present in index_choices(word, fixed):
            path_need = {**fixed, **need}
            path_steps = steps + [(level, word, index, present)]
            if not present:
                paths.append(WalkPath(tree, path_steps, path_need, None))
            elif level == 0:
                descend(1, tables.level1[tree][child & 0x7F], path_need, path_steps)
            elif level == 1:
                descend(2, tables.level2[tree][child], path_need, path_steps)
            else:
                paths.append(WalkPath(tree, path_steps, path_need, child))

    descend(0, tables.roots[tree], {}, [])
    return paths


def trap_rule(rule):
    """The complement of a rule, stored invalid.

    The memory models return the inverted word of the addressed entry while
    they are not enabled, which is what the pipeline sees after a dead step.
    A row that holds the complement of a matching rule therefore makes a dead
    walk match if the pipeline fails to drop it. A level-2 node whose
    positions are all below 112, inverted, steps to row 255 - base.
    """
    return ~rule.word() & ((1 << 256) - 1)


class WalkBuilder:
    def __init__(self, case):
        self.random = case.random
        self.rows = [dict() for _ in range(TREES)]
        self.level1 = [dict() for _ in range(TREES)]
        self.level2 = [dict() for _ in range(TREES)]
        self.placed = []
        self.priorities = self.random.sample(range(100, 900), 800)

    def action(self):
        return self.random.randrange(31)

    def position(self, below, avoid=()):
        while True:
            position = self.random.randint(0, below - 1)
            if position not in TAG_BITS and position not in avoid:
                return position

    def mask(self, limit):
        kind = self.random.choice((0, 1, 2, 2, 3, 3))
        while True:
            if kind == 0:
                mask = 0xFFFF
            elif kind == 1:
                mask = sum(1 << i for i in range(16) if self.random.random() < 0.3)
            elif kind == 2:
                mask = sum(1 << i for i in range(16) if self.random.random() < 0.7)
            else:
                nibbles = [self.random.randrange(16) for _ in range(4)]
                mask = sum(nibble << (4 * i) for i, nibble in enumerate(nibbles))
            if 0 < bin(mask).count("1") <= limit:
                return mask
            kind = self.random.choice((1, 2, 3))

    def base(self, pool_start, pool_size, mask):
        # Keep the address after the last child inside the pool too.
        offset = self.random.randint(0, pool_size - 1 - bin(mask).count("1"))
        return (pool_start + offset) % 256

    def build_nodes(self, tree, shapes):
        # Level-2 pool. Positions below 112 invert to 144 and above, so that
        # an inverted node always steps to row 255 - base.
        start = LEVEL2_POOLS[tree]
        rows = ROW_POOLS[tree]
        for offset in range(LEVEL2_POOL_SIZE):
            address = (start + offset) % 256
            count = LEVEL2_COUNTS[offset % 8]
            if count == 0:
                mask = self.mask(ROW_POOL_SIZE - 1) | 1
                base = self.random.choice([number for number in range(
                    ROW_POOL_SIZE - bin(mask).count("1")) if trap_row(number)])
                word = walk_node((0, 0, 0, 0), 0, mask, (rows + base) % 256)
            else:
                positions = [self.position(112) for _ in range(4)]
                if offset % 8 == 2:
                    turn = offset // 8 + 1
                    positions = list(SPECIAL_POSITIONS[turn:] + SPECIAL_POSITIONS[:turn])
                if offset % 8 == 0:
                    mask = LEVEL2_MASKS[(3 * tree + offset // 8) % len(LEVEL2_MASKS)]
                else:
                    mask = self.mask(ROW_POOL_SIZE - 1)
                # Spread the bases so that the nodes of a group cover the rows
                spread = (7 * offset) % (ROW_POOL_SIZE - bin(mask).count("1"))
                word = walk_node(positions, count, mask, (rows + spread) % 256)
            self.level2[tree][address] = word

        # Level-1 nodes under the root. The ones that a key can reach take
        # their shapes in turn, and avoid the bits that the root reads.
        root = walk_node(*WALK_ROOTS[tree])
        root_positions, _, root_mask, root_base = WALK_ROOTS[tree]
        reached = [child for _, _, child, present in index_choices(root, {}) if present]
        for offset in range(bin(root_mask).count("1")):
            address = (root_base + offset) % 128
            if (root_base + offset) % 256 in reached:
                count, mask, special = shapes.pop(0)
            else:
                count, mask, special = (self.random.randint(4, 7),
                                        self.mask(LEVEL2_POOL_SIZE - 1), {})
            positions = [special.get(bit) for bit in range(4)]
            positions = [self.position(144, root_positions) if position is None
                         else position for position in positions]
            self.level1[tree][address] = walk_node(
                positions, count, mask, self.base(start, LEVEL2_POOL_SIZE, mask))

        # A dead root step points after the last child. This node has no
        # children, and its inverse is a node of count 7 that reads padding
        # and steps to the count-0 level-2 node at pool offset 5.
        self.level1[tree][(root_base + bin(root_mask).count("1")) % 128] = walk_node(
            (0, 0, 0, 0), 0, 0, 255 - (start + 5) % 256)

    def build_rows(self, tree):
        tag = 1 << (TAG_BIT + tree)
        for number in range(ROW_POOL_SIZE):
            address = (ROW_POOLS[tree] + number) % 256
            identifier = Rule(priority=1 + ROW_POOL_SIZE * tree + number,
                              action_index=self.action(), other_value=tag,
                              other_mask=tag,
                              deny=int(self.random.random() < 0.25))
            trap = Rule(priority=900 + ROW_POOL_SIZE * tree + number,
                        action_index=self.action(), other_value=tag,
                        other_mask=tag)
            row = [None] * 4
            row[number % 4] = identifier
            if trap_row(number):
                row[(number + 1 + 2 * tree) % 4] = trap_rule(trap)
            self.rows[tree][address] = row
            self.placed.append((identifier, tree, address, number % 4))

    def free_slot(self, tree, row, slot):
        return self.rows[tree][row][slot] is None

    def place(self, rule, tree, row, slot):
        self.rows[tree][row][slot] = rule
        self.placed.append((rule, tree, row, slot))

    def program(self):
        lines = []
        for tree in range(TREES):
            for address, row in sorted(self.rows[tree].items()):
                for slot, entry in enumerate(row):
                    word = entry if isinstance(entry, int) else entry.word()
                    lines.append((command_word(RULE_LOW, tree), word & ((1 << 128) - 1)))
                    lines.append((command_word(RULE_HIGH, tree, slot, address), word >> 128))
            for address, word in sorted(self.level2[tree].items()):
                lines.append((command_word(LEVEL2, tree, address=address), word))
            for address, word in sorted(self.level1[tree].items()):
                lines.append((command_word(LEVEL1, tree, address=address), word))
            positions, count, mask, base = WALK_ROOTS[tree]
            lines.append((command_word(ROOT, tree), walk_node(positions, count, mask, base)))
        return lines

    # keys

    def key(self, paths):
        """A random key that follows every path given, or None."""
        need = {}
        tags = 0
        for path in paths:
            for position, value in path.need.items():
                if need.get(position, value) != value:
                    return None
                need[position] = value
            tags |= 1 << (TAG_BIT + path.tree)
        key = self.random.getrandbits(144) & ~(0xF << TAG_BIT) | tags
        for position, value in need.items():
            key = key & ~(1 << position) | (value << position)
        return key

    def compare_rule(self, path, source_length, destination_length):
        """A rule built around a key, with the keys that probe each edge."""
        key = self.key([path])
        tag = 1 << (TAG_BIT + path.tree)
        source = field(key, *SOURCE_ADDRESS)
        destination = field(key, *DESTINATION_ADDRESS)
        source_port = field(key, *SOURCE_PORT)
        destination_port = field(key, *DESTINATION_PORT)
        other = field(key, *OTHER)
        source_range = self.port_range(source_port)
        destination_range = self.port_range(destination_port)
        other_mask = self.random.getrandbits(TAG_BIT) & self.random.getrandbits(TAG_BIT) | tag
        rule = Rule(priority=self.priorities.pop(), action_index=self.action(),
                    source_address=source, source_length=source_length,
                    destination_address=destination,
                    destination_length=destination_length,
                    source_port_low=source_range[0],
                    source_port_high=source_range[1],
                    destination_port_low=destination_range[0],
                    destination_port_high=destination_range[1],
                    other_value=other, other_mask=other_mask,
                    deny=int(self.random.random() < 0.25))

        # Flip the last prefix bit and the first bit past it
        flips = []
        for top, length in ((143, source_length), (111, destination_length)):
            if length >= 1:
                flips.append(top + 1 - min(length, 32))
            if length <= 31:
                flips.append(top - length)
        if any(bit in path.need for bit in flips):
            return None

        # Flip one compared and one ignored bit of the other field
        for compared in (1, 0):
            bits = [bit for bit in range(TAG_BIT) if (other_mask >> bit) & 1 == compared
                    and bit not in path.need]
            if bits:
                flips.append(self.random.choice(bits))

        # Flip every bit of a full-length prefix, and one bit inside a
        # shorter one
        for top, length in ((143, source_length), (111, destination_length)):
            if length >= 32:
                flips.extend(top - offset for offset in range(31))
            elif length >= 2:
                flips.append(top - self.random.randrange(length - 1))
        probes = [key] + [key ^ (1 << bit) for bit in flips if bit not in path.need]

        # Step the ports to each end of their ranges
        for position, (low, high) in ((SOURCE_PORT, source_range),
                                      (DESTINATION_PORT, destination_range)):
            for value in (low - 1, low, high, high + 1):
                if 0 <= value <= 0xFFFF:
                    probe = replace_field(key, position, value)
                    if all((probe >> bit) & 1 == need for bit, need in path.need.items()):
                        probes.append(probe)
        return rule, probes

    def port_range(self, value):
        draw = self.random.random()
        if draw < 0.3:
            return (max(0, value - self.random.randint(0, 3)),
                    min(0xFFFF, value + self.random.randint(0, 3)))
        if draw < 0.4:
            return value, value
        if draw < 0.5:
            return 0, self.random.randint(value, 0xFFFF)
        if draw < 0.6:
            return self.random.randint(0, value), 0xFFFF
        return self.random.randint(0, value), self.random.randint(value, 0xFFFF)


def walk_set():
    case = CaseSet("walk", SEED + 5)
    case.write_profiles()
    default_index = 31
    case.write_actions(default_index, count=32, shared=2)
    builder = WalkBuilder(case)
    shapes = list(LEVEL1_SHAPES)
    for tree in range(TREES):
        builder.build_nodes(tree, shapes)
        builder.build_rows(tree)

    # Work out the paths from the node words alone
    nodes = Tables()
    for tree in range(TREES):
        positions, count, mask, base = WALK_ROOTS[tree]
        nodes.roots[tree] = walk_node(positions, count, mask, base)
        nodes.level1[tree] = builder.level1[tree]
        nodes.level2[tree] = builder.level2[tree]
    paths = [walk_paths(nodes, tree) for tree in range(TREES)]
    live = [[path for path in tree_paths if path.row is not None] for tree_paths in paths]
    probes = []

    # Give every slot every prefix length on both addresses, spread over the
    # trees
    items = [(slot, length, WALK_LENGTHS[(number + 17) % len(WALK_LENGTHS)])
             for slot in range(4) for number, length in enumerate(WALK_LENGTHS)]
    case.random.shuffle(items)
    for slot, source_length, destination_length in items:
        candidates = [path for tree_paths in live for path in tree_paths
                      if builder.free_slot(path.tree, path.row, slot)]
        case.random.shuffle(candidates)
        for path in candidates:
            built = builder.compare_rule(path, source_length, destination_length)
            if built is not None:
                builder.place(built[0], path.tree, path.row, slot)
                probes.extend((probe, {path.tree: path.row}) for probe in built[1])
                break
        else:
            require(False, f"no row left for slot {slot} lengths {source_length}, "
                           f"{destination_length}")

    # Fill the other compare slots from paths that reach them
    for tree in range(TREES):
        reaching = {}
        for path in live[tree]:
            reaching.setdefault(path.row, []).append(path)
        for row, entries in sorted(builder.rows[tree].items()):
            for slot in range(4):
                if entries[slot] is not None:
                    continue
                if row not in reaching:
                    key = case.random_key()
                    rule = Rule(priority=builder.priorities.pop(), action_index=builder.action(),
                                source_address=field(key, *SOURCE_ADDRESS), source_length=32,
                                other_value=1 << (TAG_BIT + tree),
                                other_mask=1 << (TAG_BIT + tree))
                    builder.place(rule, tree, row, slot)
                    continue
                for _ in range(100):
                    built = builder.compare_rule(case.random.choice(reaching[row]),
                                                 case.random.choice(WALK_LENGTHS),
                                                 case.random.choice(WALK_LENGTHS))
                    if built is not None:
                        break
                else:
                    require(False, f"no rule fits tree {tree} row {row}")
                builder.place(built[0], tree, row, slot)
                probes.extend((probe, {tree: row}) for probe in built[1])

    # Walk every reachable step of every tree, dead ones included
    walks = []
    for tree in range(TREES):
        seen = set()
        shuffled = list(paths[tree])
        case.random.shuffle(shuffled)
        for path in shuffled:
            steps = {(level, word, index) for level, word, index, _ in path.steps}
            if steps - seen or case.random.random() < 0.1:
                seen |= steps
                walks.append((builder.key([path]), {tree: path.row}))

    # Kill a walk in one tree while another tree hits
    for tree in range(TREES):
        dead = [path for path in paths[tree] if path.row is None]
        for path in case.random.sample(dead, min(24, len(dead))):
            other = (tree + case.random.randrange(1, TREES)) % TREES
            for _ in range(20):
                partner = case.random.choice(live[other])
                key = builder.key([path, partner])
                if key is not None:
                    walks.append((key, {tree: None, other: partner.row}))
                    break

    # Mix the walks among the compare probes. Profile 3 clears the key bytes
    # that hold the tree enables, so it is left out.
    lookups = probes + walks
    case.random.shuffle(lookups)
    case.intended = []
    for key, rows in lookups:
        case.add(key, case.random.randrange(3))
        case.intended.append(rows)

    case.program.extend(builder.program())
    case.tables = Tables().apply_lines(case.program)
    case.builder = builder
    case.paths = paths
    case.placed = [(rule, tree, slot) for rule, tree, _, slot in builder.placed]
    case.walk_placed = builder.placed
    return case


def walk_trace(tables, tree, key):
    """The node steps of one walk as (level, count, index, present, base, ones)."""
    steps = []
    words = (tables.roots[tree], tables.level1[tree], tables.level2[tree])
    word = words[0]
    for level in range(3):
        positions, count, mask, base = node_fields(word)
        index = sum(((key >> position) & 1) << bit
                    for bit, position in enumerate(positions[:min(count, 4)])
                    if position < 144)
        ones = bin(mask & ((1 << index) - 1)).count("1")
        present = (mask >> index) & 1
        steps.append((level, word, index, present, base, ones))
        if not present or level == 2:
            break
        child = (base + ones) % 256
        word = words[level + 1][child & 0x7F if level == 0 else child]
    return steps


def walk_report(case):
    tables = case.tables
    print(f"set {case.name}: {len(case.program)} program lines, "
          f"{len(case.headers)} lookups")
    counts = {"lookups": len(case.headers), "misses": 0, "deaths": set(),
              "steps": set(), "edges": set(), "other tree hits": 0}
    for header, rows in zip(case.headers, case.intended):
        key = header_key(tables.profiles[field(header, 16, 2)], header)
        result = lookup(tables, header)
        counts["misses"] += not field(result, 141, 1)
        if any(row is None for row in rows.values()) and field(result, 141, 1):
            counts["other tree hits"] += 1
        for tree in rows:
            for level, word, index, present, base, ones in walk_trace(tables, tree, key):
                positions, count, mask, _ = node_fields(word)
                steps = counts["steps"]
                steps.add((level, "present" if present else "absent", index))
                steps.add((level, "count", count))
                if not present:
                    counts["deaths"].add(level)
                    continue
                steps |= {(level, "base bit", bit) for bit in range(8) if (base >> bit) & 1}
                if (base & 0xF) + ones >= 16:
                    steps.add((level, "carry"))
                if base + ones >= 256:
                    steps.add((level, "wrap"))
                for nibble in range(index // 4):
                    ones_in_nibble = bin((mask >> (4 * nibble)) & 0xF).count("1")
                    steps.add((level, "nibble", nibble, ones_in_nibble))
                for bit, position in enumerate(positions[:min(count, 4)]):
                    if position in SPECIAL_POSITIONS:
                        steps.add((level, "position", position))

    # Count the probes that a compare rule decides
    aimed = {}
    for header, rows in zip(case.headers, case.intended):
        if len(rows) == 1:
            key = header_key(tables.profiles[field(header, 16, 2)], header)
            aimed.setdefault(next(iter(rows.items())), []).append(key)
    for rule, tree, row, slot in case.walk_placed:
        if rule.priority < 100:
            continue
        for key in aimed.get((tree, row), []):
            others = [decode_rule(word).priority for index, word in
                      enumerate(tables.leaves[tree][row])
                      if index != slot and rule_matches(decode_rule(word), key)]
            if others and max(others) > rule.priority:
                continue
            counts["edges"] |= set(probe_edges(rule, key, slot))
    print(f"  {counts['lookups']} lookups, {counts['misses']} misses, "
          f"deaths at levels {sorted(counts['deaths'])}, {len(counts['steps'])} "
          f"step cases, {len(counts['edges'])} compare edges, "
          f"{counts['other tree hits']} dead walks won by another tree")
    return counts


def probe_edges(rule, key, slot):
    """Name the field edges that a key probes against a rule."""
    edges = []
    match = rule_matches(rule, key)
    for name, position, address, length in (
            ("source", SOURCE_ADDRESS, rule.source_address, rule.source_length),
            ("destination", DESTINATION_ADDRESS, rule.destination_address,
             rule.destination_length)):
        difference = field(key, *position) ^ address
        if bin(difference).count("1") != 1:
            continue
        bit = 31 - difference.bit_length() + 1
        if bit == min(length, 32) - 1:
            edges.append((slot, name, "last", length, match))
        if bit == length:
            edges.append((slot, name, "past", length, match))
        if length >= 32:
            edges.append((slot, name, "full", bit, match))
    for name, position, low, high in (
            ("source port", SOURCE_PORT, rule.source_port_low, rule.source_port_high),
            ("destination port", DESTINATION_PORT, rule.destination_port_low,
             rule.destination_port_high)):
        value = field(key, *position)
        for edge, target in (("low-1", low - 1), ("low", low), ("high", high),
                             ("high+1", high + 1)):
            if value == target:
                edges.append((slot, name, edge, match))
    difference = (field(key, *OTHER) ^ rule.other_value) & ((1 << TAG_BIT) - 1)
    if bin(difference).count("1") == 1:
        masked = bool(difference & rule.other_mask)
        edges.append((slot, "other", "masked" if masked else "unmasked", match))
    return edges


def check_walk(case, counts):
    steps = counts["steps"]
    require(counts["deaths"] == {0, 1, 2}, "walk set lacks a dead walk at some level")
    require(counts["other tree hits"] >= 20, "too few dead walks won by another tree")
    for level in (1, 2):
        for index in range(16):
            for state in ("present", "absent"):
                require((level, state, index) in steps,
                        f"level {level} never steps to {state} index {index}")
        for count in range(8):
            require((level, "count", count) in steps, f"level {level} lacks count {count}")
        for bit in range(8):
            require((level, "base bit", bit) in steps, f"level {level} lacks base bit {bit}")
        for nibble in range(3):
            for ones in range(5):
                require((level, "nibble", nibble, ones) in steps,
                        f"level {level} lacks {ones} ones in nibble {nibble} below the index")
        require((level, "carry") in steps and (level, "wrap") in steps,
                f"level {level} child address never carries or wraps")
        for position in SPECIAL_POSITIONS:
            require((level, "position", position) in steps,
                    f"level {level} never reads position {position}")
    for position in SPECIAL_POSITIONS:
        require((0, "position", position) in steps, f"no root reads position {position}")
    require((0, "nibble", 0, 3) in steps and (0, "present", 12) in steps,
            "no root steps past a full low nibble")

    # Every slot sees every prefix edge and every port and mask edge
    edges = counts["edges"]
    for slot in range(4):
        for name in ("source", "destination"):
            for length in WALK_LENGTHS:
                if length >= 1:
                    require((slot, name, "last", length, False) in edges,
                            f"slot {slot} {name} length {length} last bit not probed")
                if length <= 31:
                    require((slot, name, "past", length, True) in edges,
                            f"slot {slot} {name} length {length} first bit past not probed")
            for bit in range(32):
                require((slot, name, "full", bit, False) in edges,
                        f"slot {slot} {name} bit {bit} of a full-length prefix not probed")
            for edge, match in (("low-1", False), ("low", True), ("high", True),
                                ("high+1", False)):
                require((slot, f"{name} port", edge, match) in edges,
                        f"slot {slot} {name} port {edge} not probed")
        require((slot, "other", "masked", False) in edges
                and (slot, "other", "unmasked", True) in edges,
                f"slot {slot} other mask not probed")


def report(case):
    build_result = case.build
    print(f"set {case.name}: {len(case.program)} program lines, "
          f"{len(case.headers)} lookups, {len(case.rewrite)} rewrite lines")
    for tree in range(TREES):
        image = build_result.trees[tree]
        print(f"  tree {tree} ({kicktree.GROUPS[tree].name}): "
              f"{len(build_result.placed_in(tree))} rules placed, "
              f"{build_result.kicked[tree]} kicked, {len(image.rows)} rows "
              f"({full_rows(build_result, tree)} full), "
              f"{len(image.level1)} level-1 and {len(image.level2)} level-2 nodes")
    print(f"  not placed: {len(build_result.not_placed)}")
    counts = coverage(case, case.tables)
    print("  " + ", ".join(f"{name} {value}" for name, value in counts.items()))
    return counts


def check_main(case, counts):
    require(counts["lookups"] >= 12000, "main needs at least 12000 lookups")
    require(counts["misses"] >= 500, "main has too few misses")
    require(counts["tree ties"] >= 50, "main has too few tree ties")
    require(counts["priority over tree"] >= 200, "main has too few priority wins")
    require(counts["profiles"] == 4, "main does not use every profile")
    for tree in range(TREES):
        require(counts[f"tree {tree} wins"] >= 500, f"tree {tree} wins too rarely")
        require(full_rows(case.build, tree) > 0, f"tree {tree} has no full row")


def check_priority(case, counts):
    require(not case.build.not_placed, "priority rules must all be placed")
    require(counts["misses"] > 0 and counts["tree ties"] > 0
            and counts["deny hits"] > 0, "priority set lacks cases")


def check_rewrite(case, counts):
    new_tables = Tables().apply_lines(case.program + case.rewrite)
    changed = 0
    for header in case.headers:
        old = lookup(case.tables, header)
        new = lookup(new_tables, header)
        if old != new:
            changed += 1
            require(field(new, 0, 128) in case.new_actions,
                    "a changed result is not won by a rewritten rule")
    require(changed >= 1000, "too few lookups see the rewritten rules")


def generate(output):
    for name, maker, summary, check in (
            ("main", main_set, report, check_main),
            ("priority", priority_set, report, check_priority),
            ("rewrite", rewrite_set, report, check_rewrite),
            ("walk", walk_set, walk_report, check_walk)):
        print(f"building {name}")
        case = maker()
        check(case, summary(case))
        print(f"writing {os.path.join(output, name)}")
        case.write(output)
    print("done")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default=CASES, help="folder of the sets")
    generate(parser.parse_args().output)
