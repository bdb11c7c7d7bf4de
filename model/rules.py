"""Synthetic rule sets"""

import random

from acl_model import Rule

# other field layout used by the synthetic sets
PROTOCOL = (0, 8)
DSCP = (8, 8)
VLAN = (16, 12)
ETHERTYPE = (32, 16)

PREFIX_LENGTHS = (32, 32, 32, 32, 24, 24, 24, 16, 16, 8, 0)
PROTOCOLS = (6, 17, 1, 47, 50)
SERVICE_PORTS = (22, 25, 53, 80, 123, 161, 179, 443, 514, 993, 3306, 5060, 8080)
PORT_RANGES = ((1024, 65535), (0, 1023), (6000, 6063), (49152, 65535),
               (8000, 8191), (2048, 4095), (33434, 33534))


class RuleSource:
    """Seeded generator of ACL rules in the usual address clusters."""

    def __init__(self, seed, actions, priorities=(1, 1023)):
        self.random = random.Random(seed)
        self.actions = list(actions)
        self.priorities = priorities
        self.number = 0
        self.networks = [self.random.getrandbits(32) for _ in range(96)]
        self.pairs = []

    def next_number(self):
        self.number += 1
        return self.number

    def address(self, shortest, longest):
        lengths = [length for length in PREFIX_LENGTHS if shortest <= length <= longest]
        if self.random.random() < 0.8:
            length = self.random.choice(lengths)
        else:
            length = self.random.randint(shortest, longest)
        base = self.random.choice(self.networks)
        address = (base & 0xFFFF0000) | self.random.getrandbits(16)

        # Leave host bits set in some rules, which the block must ignore.
        if self.random.random() < 0.7:
            address &= ((1 << length) - 1) << (32 - length)
        return address, length

    def port(self, wildcard_share):
        draw = self.random.random()
        if draw < wildcard_share:
            return 0, 0xFFFF
        if draw < wildcard_share + (1 - wildcard_share) * 0.6:
            port = self.random.choice(SERVICE_PORTS)
            return port, port
        if draw < wildcard_share + (1 - wildcard_share) * 0.9:
            return self.random.choice(PORT_RANGES)
        low = self.random.randrange(0, 0xFFFF)
        return low, min(0xFFFF, low + self.random.randrange(1, 4096))

    def other(self, share):
        value = 0
        mask = 0
        if self.random.random() < share:
            value |= self.random.choice(PROTOCOLS) << PROTOCOL[0]
            mask |= 0xFF << PROTOCOL[0]
        if self.random.random() < share * 0.3:
            value |= (self.random.getrandbits(6) << 2) << DSCP[0]
            mask |= 0xFC << DSCP[0]
        if self.random.random() < share * 0.3:
            value |= self.random.getrandbits(12) << VLAN[0]
            mask |= 0xFFF << VLAN[0]
        if self.random.random() < share * 0.2:
            value |= self.random.choice((0x0800, 0x86DD, 0x8100)) << ETHERTYPE[0]
            mask |= 0xFFFF << ETHERTYPE[0]

        # Leave unmasked value bits set in some rules.
        if self.random.random() < 0.2:
            value |= self.random.getrandbits(48) & ~mask
        return value, mask

    def rule(self, **fields):
        fields.setdefault("priority", self.random.randint(*self.priorities))
        fields.setdefault("action_index", self.random.choice(self.actions))
        fields.setdefault("deny", int(self.random.random() < 0.25))
        return Rule(number=self.next_number(), **fields)

    def five_tuple(self):
        source, source_length = self.address(16, 32)
        destination, destination_length = self.address(16, 32)
        source_port = self.port(0.6)
        destination_port = self.port(0.1)
        if source_port == destination_port == (0, 0xFFFF):
            destination_port = (80, 80)
        other_value, other_mask = self.other(0.8)
        return self.rule(source_address=source, source_length=source_length,
                         destination_address=destination,
                         destination_length=destination_length,
                         source_port_low=source_port[0],
                         source_port_high=source_port[1],
                         destination_port_low=destination_port[0],
                         destination_port_high=destination_port[1],
                         other_value=other_value, other_mask=other_mask)

    def source_wildcard(self):
        destination, destination_length = self.address(16, 32)
        destination_port = self.port(0.3)
        source_port = self.port(0.9)
        other_value, other_mask = self.other(0.6)
        return self.rule(destination_address=destination,
                         destination_length=destination_length,
                         source_port_low=source_port[0],
                         source_port_high=source_port[1],
                         destination_port_low=destination_port[0],
                         destination_port_high=destination_port[1],
                         other_value=other_value, other_mask=other_mask)

    def port_wildcard(self):
        source, source_length = self.address(16, 32)
        destination, destination_length = self.address(0, 32)
        if destination_length < 16:
            destination, destination_length = 0, 0
        other_value, other_mask = self.other(0.5)
        return self.rule(source_address=source, source_length=source_length,
                         destination_address=destination,
                         destination_length=destination_length,
                         other_value=other_value, other_mask=other_mask)

    def other_only(self):
        destination_port = self.port(0.0)
        source_port = self.port(0.8)
        other_value, other_mask = self.other(1.0)
        if self.random.random() < 0.5:
            other_value |= self.random.getrandbits(12) << VLAN[0]
            other_mask |= 0xFFF << VLAN[0]
        other_value |= self.random.choice(PROTOCOLS) << PROTOCOL[0]
        other_mask |= 0xFF << PROTOCOL[0]
        return self.rule(source_port_low=source_port[0],
                         source_port_high=source_port[1],
                         destination_port_low=destination_port[0],
                         destination_port_high=destination_port[1],
                         other_value=other_value, other_mask=other_mask)

    def overlap(self, rule, same_priority):
        """A wider copy of rule that lands in another tree."""
        kind = self.random.choice(("source", "ports", "addresses"))
        changes = {"number": self.next_number(),
                   "action_index": self.random.choice(self.actions),
                   "deny": int(self.random.random() < 0.25)}
        if not same_priority:
            changes["priority"] = self.random.randint(*self.priorities)
        if kind == "source":
            changes.update(source_length=0, source_address=0)
            if rule.destination_length == 0:
                changes.update(destination_address=rule.source_address,
                               destination_length=8)
        elif kind == "ports":
            changes.update(source_port_low=0, source_port_high=0xFFFF,
                           destination_port_low=0, destination_port_high=0xFFFF)
            if rule.source_length == rule.destination_length == 0:
                changes.update(other_mask=0, other_value=0)
        else:
            changes.update(source_length=0, destination_length=0)
        wider = rule.with_changes(**changes)

        # Keep a protocol match so that no rule matches every key.
        if (wider.source_length == wider.destination_length == 0
                and not wider.other_mask and wider.source_port_low == 0
                and wider.source_port_high == 0xFFFF
                and wider.destination_port_low == 0
                and wider.destination_port_high == 0xFFFF):
            wider = wider.with_changes(other_value=6, other_mask=0xFF)
        return wider

    def rule_set(self, counts, overlaps):
        makers = (self.five_tuple, self.source_wildcard, self.port_wildcard,
                  self.other_only)
        rules = []
        for maker, count in zip(makers, counts):
            rules.extend(maker() for _ in range(count))
        for _ in range(overlaps):
            base = self.random.choice(rules)
            wider = self.overlap(base, self.random.random() < 0.6)
            self.pairs.append((base, wider))
            rules.append(wider)
        return rules
