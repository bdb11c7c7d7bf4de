"""KickTree table builder

The trees follow "KickTree: A Recursive Algorithmic Scheme for Packet
Classification with Bounded Worst-Case Performance". Section 3.2 gives the bit-selecting decision
tree and its local optimal choice of bits, section 3.3 the evenly distributed
construction in which a rule that wildcards a chosen bit is kicked to the next
tree instead of being copied into both subtrees.
"""

from dataclasses import dataclass, field as dataclass_field

from acl_model import (RULES_PER_LEAF, TREES, LEAF_ROWS, RULE_LOW, RULE_HIGH,
                       LEVEL1, LEVEL2, ROOT, command_word, node_word,
                       prefix_mask, SOURCE_ADDRESS, DESTINATION_ADDRESS,
                       SOURCE_PORT, DESTINATION_PORT, OTHER)

INDEX_BITS = 4
KICK_COST = 4
ROW_WEIGHT = 0.5


def field_bits(*fields):
    return [low + i for low, width in fields for i in range(width)]


ALL_FIELDS = (SOURCE_ADDRESS, DESTINATION_ADDRESS, SOURCE_PORT,
              DESTINATION_PORT, OTHER)


def ports_wildcarded(rule):
    return (rule.source_port_low == 0 and rule.source_port_high == 0xFFFF
            and rule.destination_port_low == 0
            and rule.destination_port_high == 0xFFFF)


@dataclass(frozen=True)
class TreeGroup:
    name: str
    bits: tuple
    home: object
    admits: object


def five_tuple(rule):
    return (rule.source_length > 0 and rule.destination_length > 0
            and not ports_wildcarded(rule))


def source_wildcarded(rule):
    return rule.source_length == 0 and rule.destination_length > 0


def ports_only_wildcarded(rule):
    return ports_wildcarded(rule) and (rule.source_length > 0
                                       or rule.destination_length > 0)


# tree field groups, in tree order
GROUPS = (
    TreeGroup("five-tuple", tuple(field_bits(*ALL_FIELDS)),
              five_tuple, five_tuple),
    TreeGroup("source wildcarded",
              tuple(field_bits(DESTINATION_ADDRESS, SOURCE_PORT,
                               DESTINATION_PORT, OTHER)),
              source_wildcarded, lambda rule: rule.destination_length > 0),
    TreeGroup("ports wildcarded",
              tuple(field_bits(SOURCE_ADDRESS, DESTINATION_ADDRESS, OTHER)),
              ports_only_wildcarded,
              lambda rule: rule.source_length > 0 or rule.destination_length > 0),
    TreeGroup("other", tuple(field_bits(*ALL_FIELDS)),
              lambda rule: True, lambda rule: True),
)


def home_tree(rule):
    for tree, group in enumerate(GROUPS):
        if group.home(rule):
            return tree
    return TREES - 1


def range_prefix(low, high, width):
    """Mask of the bits that every value of [low, high] shares."""
    if low > high:
        return (1 << width) - 1
    span = (low ^ high).bit_length()
    return ((1 << width) - 1) >> span << span


def specified_bits(rule):
    """Key bits that the rule fixes, as (mask, value)."""
    mask = 0
    value = 0
    for (low, _), address, length in (
            (SOURCE_ADDRESS, rule.source_address, rule.source_length),
            (DESTINATION_ADDRESS, rule.destination_address,
             rule.destination_length)):
        mask |= prefix_mask(length) << low
        value |= (address & prefix_mask(length)) << low
    for (low, width), port_low, port_high in (
            (SOURCE_PORT, rule.source_port_low, rule.source_port_high),
            (DESTINATION_PORT, rule.destination_port_low,
             rule.destination_port_high)):
        common = range_prefix(port_low, port_high, width)
        mask |= common << low
        value |= (port_low & common) << low
    mask |= rule.other_mask
    value |= rule.other_value & rule.other_mask
    return mask, value


@dataclass
class TreeImage:
    root: int = 0
    level1: dict = dataclass_field(default_factory=dict)
    level2: dict = dataclass_field(default_factory=dict)
    rows: dict = dataclass_field(default_factory=dict)


@dataclass
class Build:
    trees: list
    placed: list
    not_placed: list
    kicked: list

    def placed_in(self, tree):
        return [entry for entry in self.placed if entry[1] == tree]

    def search_list(self):
        return [(rule, tree, slot) for rule, tree, _, slot in self.placed]


@dataclass
class Plan:
    """A subtree: its index bits and children, or a leaf row."""
    placed: int
    rows: int
    positions: list = dataclass_field(default_factory=list)
    children: dict = dataclass_field(default_factory=dict)
    row: list = None


class TreeBuilder:
    def __init__(self, rules, group):
        self.rules = rules
        self.bits = group.bits
        self.specified = [0] * 144
        self.ones = [0] * 144
        self.masks = []
        self.values = []
        for i, rule in enumerate(rules):
            mask, value = specified_bits(rule)
            self.masks.append(mask)
            self.values.append(value)
            for bit in self.bits:
                if (mask >> bit) & 1:
                    self.specified[bit] |= 1 << i
                    if (value >> bit) & 1:
                        self.ones[bit] |= 1 << i
        self.allowed = 0
        for bit in self.bits:
            self.allowed |= 1 << bit
        self.row_weight = ROW_WEIGHT
        self.memo = {}
        self.image = TreeImage()

    def members(self, subset):
        return [i for i in range(len(self.rules)) if (subset >> i) & 1]

    def candidates(self, subset):
        """Allowed bits that take both values among the subset."""
        seen_one = 0
        seen_zero = 0
        for i in self.members(subset):
            seen_one |= self.masks[i] & self.values[i]
            seen_zero |= self.masks[i] & ~self.values[i]
        both = seen_one & seen_zero & self.allowed
        return [bit for bit in self.bits if (both >> bit) & 1]

    def bit_sequence(self, subset):
        """Local optimal bits, best first (KickTree section 3.2).

        Each step takes the bit whose largest child, plus a cost for every
        rule that the bit would kick, is smallest. A bit that no rule of the
        subtree wildcards is therefore preferred.
        """
        sequence = []
        groups = {0: subset}
        candidates = self.candidates(subset)
        while len(sequence) < INDEX_BITS:
            largest = max(group.bit_count() for group in groups.values())
            if largest <= 1:
                break
            live = 0
            for group in groups.values():
                live |= group
            best = None
            for bit in candidates:
                if any(bit == chosen for chosen, _ in sequence):
                    continue
                specified = self.specified[bit]
                ones = specified & self.ones[bit]
                zeros = specified & ~self.ones[bit]
                sizes = []
                for group in groups.values():
                    sizes.append((group & ones).bit_count())
                    sizes.append((group & zeros).bit_count())
                if not 0 < max(sizes) < largest:
                    continue
                kicked = (live & ~specified).bit_count()
                score = (max(sizes) + KICK_COST * kicked,
                         sum(size * size for size in sizes), bit)
                if best is None or score < best[0]:
                    best = (score, bit)
            if best is None:
                break
            bit = best[1]
            step = 1 << len(sequence)
            split = {}
            for index, group in groups.items():
                ones = group & self.specified[bit] & self.ones[bit]
                zeros = group & self.specified[bit] & ~self.ones[bit]
                if zeros:
                    split[index] = zeros
                if ones:
                    split[index + step] = ones
            groups = split
            sequence.append((bit, dict(sorted(groups.items()))))
        return sequence

    def score(self, plan):
        # A placed rule outweighs a few extra rows, so splits that only
        # fragment the rows lose.
        return plan.placed.bit_count() * RULES_PER_LEAF - plan.rows * self.row_weight

    def plan(self, subset, level):
        """Best subtree for subset, with level 3 being a leaf row."""
        if (subset, level) in self.memo:
            return self.memo[subset, level]
        # Keep the highest priorities of an overflowing row
        if level == 3:
            members = self.members(subset)
            ranked = sorted(members, key=lambda i: -self.rules[i].priority)
            kept = sorted(ranked[:RULES_PER_LEAF])
            placed = 0
            for i in kept:
                placed |= 1 << i
            result = Plan(placed, 1, row=kept)
        else:
            sequence = self.bit_sequence(subset)
            options = [([], {0: subset})]
            for count, (_, groups) in enumerate(sequence):
                options.append(([bit for bit, _ in sequence[:count + 1]], groups))
            result = None
            for positions, groups in options:
                children = {index: self.plan(group, level + 1)
                            for index, group in groups.items()}
                placed = 0
                rows = 0
                for child in children.values():
                    placed |= child.placed
                    rows += child.rows
                option = Plan(placed, rows, positions, children)
                if result is None or self.score(option) > self.score(result):
                    result = option
        self.memo[subset, level] = result
        return result

    def build(self):
        """Plan the tree, then allocate children contiguously."""
        everything = (1 << len(self.rules)) - 1
        if not everything:
            self.kicked = 0
            return self.image
        # Weigh rows more until the tree fits the leaf memory
        while True:
            self.memo = {}
            plan = self.plan(everything, 0)
            if plan.rows <= LEAF_ROWS:
                break
            self.row_weight *= 2
        self.kicked = everything & ~plan.placed

        # Allocate each node's children contiguously, in index order
        next_address = [0, 0, 0]
        memories = [self.image.level1, self.image.level2, self.image.rows]

        def allocate(node, level):
            base = next_address[level]
            next_address[level] += len(node.children)
            for offset, child in enumerate(node.children.values()):
                address = base + offset
                if child.row is not None:
                    memories[level][address] = [self.rules[i] for i in child.row]
                else:
                    memories[level][address] = allocate(child, level + 1)
            return node_word(node.positions, child_mask(node.children), base)

        self.image.root = allocate(plan, 0)
        return self.image


def child_mask(children):
    mask = 0
    for index in children:
        mask |= 1 << index
    return mask


def build(rules):
    """Place every rule in one tree at most (KickTree section 3.3)."""
    pending = [[] for _ in range(TREES)]
    for rule in rules:
        pending[home_tree(rule)].append(rule)

    trees = []
    placed = []
    not_placed = []
    kicked_counts = []
    for tree in range(TREES):
        members = sorted(pending[tree], key=lambda rule: rule.number)
        builder = TreeBuilder(members, GROUPS[tree])
        image = builder.build()
        trees.append(image)
        for row, row_rules in sorted(image.rows.items()):
            for slot, rule in enumerate(row_rules):
                placed.append((rule, tree, row, slot))

        # Pass kicked rules to the next tree that admits them.
        kicked = [rule for i, rule in enumerate(members) if (builder.kicked >> i) & 1]
        kicked_counts.append(len(kicked))
        for rule in kicked:
            for later in range(tree + 1, TREES):
                if GROUPS[later].admits(rule):
                    pending[later].append(rule)
                    break
            else:
                not_placed.append(rule)
    return Build(trees, placed, not_placed, kicked_counts)


def table_commands(build_result):
    """Command lines for the trees, children before their parents."""
    lines = []
    for tree, image in enumerate(build_result.trees):
        for row, row_rules in sorted(image.rows.items()):
            for slot in range(RULES_PER_LEAF):
                word = row_rules[slot].word() if slot < len(row_rules) else 0
                lines.append((command_word(RULE_LOW, tree),
                              word & ((1 << 128) - 1)))
                lines.append((command_word(RULE_HIGH, tree, slot, row), word >> 128))
        for address, word in sorted(image.level2.items()):
            lines.append((command_word(LEVEL2, tree, address=address), word))
        for address, word in sorted(image.level1.items()):
            lines.append((command_word(LEVEL1, tree, address=address), word))
        lines.append((command_word(ROOT, tree), image.root))
    return lines
