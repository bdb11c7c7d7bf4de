#!/usr/bin/env python3
"""Testbench vector writer"""

import argparse
import os
import random
import sys

from acl_model import (Rule, Tables, TREES, ACTIONS, COUNTERS, HEADER_BYTES,
                       PROFILE, ACTION, DEFAULT_ACTION, RULE_LOW, RULE_HIGH,
                       command_word, profile_word, header_key, lookup,
                       tree_lookup, field, prefix_mask, make_key_fields,
                       SOURCE_PORT, DESTINATION_PORT)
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
    for name, maker, check in (("main", main_set, check_main),
                               ("priority", priority_set, check_priority),
                               ("rewrite", rewrite_set, check_rewrite)):
        print(f"building {name}")
        case = maker()
        check(case, report(case))
        print(f"writing {os.path.join(output, name)}")
        case.write(output)
    print("done")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default=CASES, help="folder of the sets")
    generate(parser.parse_args().output)
