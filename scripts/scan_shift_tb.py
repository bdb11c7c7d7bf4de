#!/usr/bin/env python3
# Scan chain trace and shift bench

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read the netlist near: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        tokens.append((kind, match.group()))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("netlist ends early")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def identifier(self):
        kind, value = self.tokens[self.index]
        if kind == "escaped":
            self.index += 1
            return value
        if kind == "name":
            self.index += 1
            return value
        raise NetlistError(f"expected a name, found {value!r}")

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    # Expand one connection into its bits, most significant first
    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        kind, value = self.tokens[self.index]
        if kind == "number":
            self.index += 1
            size, _, rest = value.partition("'")
            if not rest:
                raise NetlistError(f"unsized constant {value} in a connection")
            rest = rest.lstrip("sS")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
            digits = rest[1:].replace("_", "")
            width = int(size or 32)
            if re.search("[xXzZ]", digits):
                bits = "x" * width
            else:
                bits = format(int(digits, base), "b").zfill(width)[-width:]
            return [f"const{bit}" for bit in bits]
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in module.widths:
            high, low = module.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.identifier())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.take()
                width = self.range() if self.peek() == "[" else None
                while True:
                    name = self.identifier()
                    if width:
                        module.widths[name] = width
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                for target, source in zip(left, right):
                    module.aliases[target] = source
            else:
                master = self.identifier()
                if self.peek() == "#":
                    raise NetlistError(f"parameterised instance of {master}")
                name = self.identifier()
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((master, name, pins))
        self.take("endmodule")
        return module

    def modules(self):
        found = {}
        while self.index < len(self.tokens):
            module = self.module()
            found[module.name] = module
        return found


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.segments = {}

    def loads(self, module):
        table = {}
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    table.setdefault(module.net(bit), []).append((master, name, pin, len(bits) - 1 - position))
        return table

    # Follow buffers and inverters from a net to the next chain element
    def next_stage(self, module, loads, instances, ports, net):
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inversions = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in ports:
                found.append(("port", ports[current], inversions))
            for master, name, pin, bit in loads.get(current, []):
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    output = instances[name][2].get("Y", [])
                    if len(output) == 1:
                        frontier.append((module.net(output[0]), inversions + (1 if INVERTER.match(master) else 0)))
                elif master in self.segments and pin == "scan_in":
                    found.append(("segment", (master, name, bit), inversions))
        return found

    def trace(self, module_name, chain_count):
        module = self.modules[module_name]
        loads = self.loads(module)
        instances = {name: (master, name, pins) for master, name, pins in module.instances}
        flops = {name for master, name, pins in module.instances if SCAN_FLOP.match(master)}
        if module.directions.get("scan_out") != "output":
            raise NetlistError(f"{module_name} has no scan_out output")
        high, low = module.widths.get("scan_out", (0, 0))
        ports = {module.net(f"scan_out[{bit}]"): f"scan_out[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
        placed = {}
        chains = {}

        for chain in range(chain_count):
            net = module.net(f"scan_in[{chain}]")
            length = 0
            inversions = 0
            members = []
            error = None
            while True:
                found = self.next_stage(module, loads, instances, ports, net)
                if not found:
                    error = f"ends after {length} stages at net {net}, which reaches no scan input or scan_out[{chain}]"
                    break
                if len(found) > 1:
                    names = ", ".join(str(item[1]) for item in found[:4])
                    error = f"forks after {length} stages at net {net}: {names}"
                    break
                kind, target, path_inversions = found[0]
                inversions += path_inversions
                if kind == "port":
                    if target != f"scan_out[{chain}]":
                        error = f"ends at {target} after {length} stages"
                    break
                if kind == "flop":
                    if target in placed:
                        error = f"meets {target} a second time (it is on chain {placed[target]})"
                        break
                    placed[target] = chain
                    members.append(target)
                    length += 1
                    inversions += 1
                    net = module.net(instances[target][2]["QN"][0])
                    continue
                master, name, bit = target
                sub_length, sub_inversions = self.segments[master][bit]
                if sub_length is None:
                    error = f"passes {name} chain {bit}, which is broken"
                    break
                members.append(f"{name}/chain{bit}")
                length += sub_length
                inversions += sub_inversions
                bits = instances[name][2].get("scan_out", [])
                net = module.net(bits[len(bits) - 1 - bit])
            chains[chain] = {"length": length, "inversions": inversions, "members": members, "error": error}

        unplaced = sorted(flops - set(placed))
        return chains, unplaced


def verilog_name(name):
    return name + " " if name.startswith("\\") else name


def write_bench(path, module, chains, clocks, margin, seed):
    cycles = max(chain["length"] for chain in chains.values()) + margin
    chain_count = len(chains)
    lines = [
        "// Generated by scripts/scan_shift_tb.py from the netlist of " + module.name + ", do not edit",
        "`timescale 1ns/10ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam CHAINS = {chain_count};",
        f"  localparam CYCLES = {cycles};",
        f"  localparam MARGIN = {margin};",
        "",
        "  reg shift_clock = 1'b0;",
        f"  reg [{chain_count - 1}:0] scan_in = {chain_count}'d0;",
        f"  wire [{chain_count - 1}:0] scan_out;",
        "",
        "  integer traced_length [0:CHAINS-1];",
        "  integer traced_inversions [0:CHAINS-1];",
        "  reg [CYCLES-1:0] pattern [0:CHAINS-1];",
        "  reg [CYCLES-1:0] captured [0:CHAINS-1];",
        "  reg [CYCLES-1:0] unknown [0:CHAINS-1];",
        "",
        "  // Shift at 100 MHz",
        "  always #5 shift_clock = ~shift_clock;",
        "",
    ]

    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in clocks:
            connections.append(f".{port}(shift_clock)")
        elif port == "scan_en":
            connections.append(f".{port}(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            width = module.widths.get(port)
            size = abs(width[0] - width[1]) + 1 if width else 1
            value = "1'b1" if port in ("rst_n", "hresetn") else f"{size}'d0"
            connections.append(f".{port}({value})")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {module.name} dut (")
    lines.append("    " + ",\n    ".join(connections))
    lines.append("  );")
    lines.append("")

    lines.append("  integer chain, cycle, delay, polarity, matched, found_delay, found_polarity, state, failures;")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    // Set the traced lengths")
    for index, chain in sorted(chains.items()):
        length = -1 if chain["error"] else chain["length"]
        lines.append(f"    traced_length[{index}] = {length};")
        lines.append(f"    traced_inversions[{index}] = {chain['inversions'] % 2};")
    lines += [
        "",
        "    // Draw one pattern per chain",
        f"    state = {seed};",
        "    for (chain = 0; chain < CHAINS; chain = chain + 1)",
        "      for (cycle = 0; cycle < CYCLES; cycle = cycle + 1)",
        "        pattern[chain][cycle] = $random(state);",
        "",
        f"    $display(\"scan shift: %0d chains, %0d cycles each\", CHAINS, CYCLES);",
        "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        "      @(negedge shift_clock);",
        "      for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "        captured[chain][cycle] = scan_out[chain];",
        "        unknown[chain][cycle] = (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1);",
        "        scan_in[chain] = pattern[chain][cycle];",
        "      end",
        "      if (cycle % 200 == 0)",
        "        $display(\"  cycle %0d\", cycle);",
        "    end",
        "",
        "    // Find the delay and polarity that explain every known output",
        "    failures = 0;",
        "    for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "      found_delay = -1;",
        "      found_polarity = 0;",
        "      for (delay = 0; delay <= CYCLES - MARGIN && found_delay < 0; delay = delay + 1)",
        "        for (polarity = 0; polarity < 2; polarity = polarity + 1) begin",
        "          matched = 1;",
        "          for (cycle = delay; cycle < CYCLES; cycle = cycle + 1)",
        "            if (unknown[chain][cycle] || captured[chain][cycle] !== (pattern[chain][cycle - delay] ^ polarity[0]))",
        "              matched = 0;",
        "          if (matched && found_delay < 0) begin",
        "            found_delay = delay;",
        "            found_polarity = polarity;",
        "          end",
        "        end",
        "      if (found_delay < 0) begin",
        "        $display(\"chain %0d: traced %0d, measured none (no delay reproduces the pattern) FAIL\", chain, traced_length[chain]);",
        "        failures = failures + 1;",
        "      end else if (traced_length[chain] < 0) begin",
        "        $display(\"chain %0d: traced none, measured %0d FAIL\", chain, found_delay);",
        "        failures = failures + 1;",
        "      end else if (found_delay != traced_length[chain] || found_polarity != traced_inversions[chain]) begin",
        "        $display(\"chain %0d: traced %0d (%0s), measured %0d (%0s) FAIL\", chain,",
        "                 traced_length[chain], traced_inversions[chain] ? \"inverting\" : \"non-inverting\",",
        "                 found_delay, found_polarity ? \"inverting\" : \"non-inverting\");",
        "        failures = failures + 1;",
        "      end else",
        "        $display(\"chain %0d: traced %0d, measured %0d, %0s, pass\", chain, traced_length[chain], found_delay,",
        "                 found_polarity ? \"inverting\" : \"non-inverting\");",
        "    end",
        "",
        "    if (failures)",
        "      $display(\"SCAN SHIFT FAIL: %0d of %0d chains\", failures, CHAINS);",
        "    else",
        "      $display(\"SCAN SHIFT PASS: %0d chains\", CHAINS);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def tie_low(netlist_path, instance, pin, output_path):
    with open(netlist_path) as handle:
        text = handle.read()
    start = text.find(" " + verilog_name(instance) + " (")
    if start < 0:
        raise NetlistError(f"instance {instance} not found in {netlist_path}")
    end = text.index(";", start)
    statement, count = re.subn(r"\." + pin + r"\([^)]*\)", f".{pin}(1'b0)", text[start:end])
    if count != 1:
        raise NetlistError(f"instance {instance} has {count} {pin} pins")
    with open(output_path, "w") as handle:
        handle.write(text[:start] + statement + text[end:])


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write a shift testbench")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="scan chains of the top module")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE:CHAINS",
                        help="hardened module whose chains are traced first")
    parser.add_argument("--clock", action="append", default=["clk"], help="clock ports driven during shift")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--margin", type=int, default=100)
    parser.add_argument("--seed", type=int, default=20251)
    parser.add_argument("--fault", metavar="PIN:CHAIN:OUTPUT",
                        help="write a copy of the first netlist with PIN (SI or SE) of the middle flop of CHAIN "
                             "tied low, then stop")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        modules = {}
        for path in arguments.netlists:
            print(f"reading {path}")
            with open(path) as handle:
                modules.update(Parser(tokenize(handle.read())).modules())
        if arguments.top not in modules:
            raise NetlistError(f"module {arguments.top} is in no netlist")

        tracer = Tracer(modules)
        report = []
        broken = 0
        levels = [item.split(":") for item in arguments.partition] + [[arguments.top, arguments.chains]]
        for name, count in levels:
            if name not in modules:
                raise NetlistError(f"module {name} is in no netlist")
            chains, unplaced = tracer.trace(name, int(count))
            tracer.segments[name] = {
                index: (None if chain["error"] else chain["length"], chain["inversions"] % 2)
                for index, chain in chains.items()
            }
            for index, chain in sorted(chains.items()):
                if chain["error"]:
                    line = f"{name} chain {index}: broken, {chain['error']}"
                    broken += 1
                else:
                    polarity = "inverting" if chain["inversions"] % 2 else "non-inverting"
                    line = f"{name} chain {index}: {chain['length']} flops, {polarity}"
                print(line)
                report.append(line)
                for position, member in enumerate(chain["members"]):
                    report.append(f"  {position} {member}")
            if unplaced:
                broken += 1
                line = f"{name}: {len(unplaced)} scan flops on no chain, first {unplaced[0]}"
                print(line)
                report.append(line)

            if arguments.fault and name == arguments.top:
                pin, chain_text, output = arguments.fault.split(":", 2)
                if pin not in ("SI", "SE"):
                    raise NetlistError(f"no fault for pin {pin}")
                members = [member for member in chains[int(chain_text)]["members"] if "/" not in member]
                if not members:
                    raise NetlistError(f"chain {chain_text} has no flop of its own to cut")
                victim = members[len(members) // 2]
                tie_low(arguments.netlists[0], victim, pin, output)
                print(f"tied {pin} of {victim} on chain {chain_text} low in {output}")
                return 0

        with open(arguments.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
        top_chains = {index: {"length": length or 0, "inversions": inversions, "error": length is None}
                      for index, (length, inversions) in tracer.segments[arguments.top].items()}
        write_bench(arguments.bench, modules[arguments.top], top_chains, set(arguments.clock),
                    arguments.margin, arguments.seed)
        print(f"bench written to {arguments.bench}")
        if broken:
            print(f"trace found {broken} broken chains or unplaced flops")
            return 2
        return 0
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"error: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
