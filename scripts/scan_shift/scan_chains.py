#!/usr/bin/env python3
# =====================================================================
# scan_chains.py
# Scan chains traced through a stitched netlist
# =====================================================================

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
LOCKUP = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(L|R|SL)$")
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
STITCH_LINE = re.compile(r"scan chain (\d+): (\d+) (top )?flops(?:, (\d+) lockups)?")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------------
# Structural Verilog reader
# ---------------------------------------------------------------------

def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return ["'" + bit for bit in format(value, "032b")]
    size_text, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend([digit] * 4)
            else:
                bits.extend(format(int(digit, 16), "04b"))
    elif base == "o":
        bits = []
        for digit in digits:
            bits.extend(format(int(digit, 8), "03b"))
    else:
        bits = list(format(int(digits), "b"))
    size = int(size_text) if size_text else len(bits)
    pad = bits[0] if bits and bits[0] in "xz" else "0"
    bits = ([pad] * max(0, size - len(bits)) + bits)[-size:]
    return ["'" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def port_bits(self, port):
        return self.bits_of(port)


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        if index < len(self.tokens):
            return self.tokens[index]
        return ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected '{expected}', found '{token[1]}' near token {self.position}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take()[1] == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range_pair(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token[0] == "name":
                    module.ports.append(token[1])
            self.take(")")
        self.take(";")

        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if kind == "end":
                raise NetlistError(f"module {module.name} has no endmodule")
            if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            elif kind == "name":
                self.instance(module)
            else:
                raise NetlistError(f"{module.name}: unexpected '{value}'")

    def declaration(self, module):
        keyword = self.take()[1]
        while self.peek()[1] in ("wire", "reg", "signed"):
            self.take()
        span = None
        if self.peek()[1] == "[":
            span = self.range_pair()
        while True:
            name = self.take()[1]
            if span is not None:
                module.ranges[name] = span
            if keyword in ("input", "output", "inout"):
                module.direction[name] = keyword
            if self.peek()[1] == "=":
                raise NetlistError(f"{module.name}: initialised declaration of {name}")
            if self.take()[1] == ";":
                return

    def instance(self, module):
        master = self.take()[1]
        if self.peek()[1] == "#":
            self.take()
            self.skip_group()
        name = self.take()[1]
        if self.peek()[1] == "[":
            raise NetlistError(f"{module.name}: instance array {name}")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] != ".":
                raise NetlistError(f"{module.name}: {name} is connected by order")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            if self.peek()[1] == ")":
                bits = []
            else:
                bits = self.expression(module)
            self.take(")")
            pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()[1]
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take()
                high = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take()
                    low = int(self.take()[1])
                    self.take("]")
                    step = -1 if high >= low else 1
                    return [f"{value}[{index}]" for index in range(high, low + step, step)]
                self.take("]")
                return [f"{value}[{high}]"]
            return module.bits_of(value)
        raise NetlistError(f"{module.name}: unexpected '{value}' in an expression")


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        for name, module in Parser(tokenize(text)).modules().items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
            modules[name] = module
    return modules


# ---------------------------------------------------------------------
# Buffers and inverters from the cell models
# ---------------------------------------------------------------------

def read_cell_models(path):
    """Buffers and inverters among the cell models written by yosys."""
    text = Path(path).read_text()
    cells = {}
    for block in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.DOTALL | re.MULTILINE):
        name, _, body = block.groups()
        inputs = re.findall(r"^\s*input\s+(\w+)\s*;", body, re.MULTILINE)
        outputs = re.findall(r"^\s*output\s+(\w+)\s*;", body, re.MULTILINE)
        if len(inputs) != 1 or len(outputs) != 1 or "always" in body:
            continue
        source = {}
        for left, invert, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(~?)\s*([^\s;]+)\s*;\s*$", body, re.MULTILINE):
            source[left] = (right, 1 if invert else 0)
        if len(source) != len(re.findall(r"^\s*assign\b", body, re.MULTILINE)):
            continue
        net = outputs[0]
        inversions = 0
        seen = set()
        while net in source and net not in seen:
            seen.add(net)
            net, invert = source[net]
            inversions += invert
        if net == inputs[0]:
            cells[name] = (inputs[0], outputs[0], inversions % 2)
    defined = set(re.findall(r"^module\s+(\w+)", text, re.MULTILINE))
    return cells, defined


# ---------------------------------------------------------------------
# Chain walk
# ---------------------------------------------------------------------

class Aliases:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[first] = second


class Chain:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.length = 0
        self.own_length = 0
        self.inversions = 0
        self.lockups = 0
        self.buffers = 0
        self.elements = []
        self.error = None


class Tracer:
    def __init__(self, modules, passing_cells, maximum_length):
        self.modules = modules
        self.passing_cells = passing_cells
        self.maximum_length = maximum_length
        self.summaries = {}

    def scan_ports(self, module, prefix):
        bits = []
        for port in module.ports:
            if port == prefix:
                bits.extend(module.port_bits(port))
        return sorted(bits, key=lambda bit: int(re.search(r"\[(\d+)\]", bit).group(1)) if "[" in bit else 0)

    def summary(self, name):
        if name not in self.summaries:
            self.summaries[name] = self.trace_module(self.modules[name])
        return self.summaries[name]

    def trace_module(self, module):
        aliases = Aliases()
        for left, right in module.assigns:
            aliases.join(left, right)

        # Loads that can carry shift data
        loads = {}
        outputs = {}
        flops = []
        submodules = []

        def add_load(net, entry):
            loads.setdefault(aliases.find(net), []).append(entry)

        for index, (master, name, pins) in enumerate(module.instances):
            if SCAN_FLOP.match(master):
                flops.append(index)
                if len(pins.get("SI", [])) == 1:
                    add_load(pins["SI"][0], ("flop", index))
                if len(pins.get("QN", [])) == 1:
                    outputs[index] = aliases.find(pins["QN"][0])
            elif LOCKUP.match(master):
                if len(pins.get("D", [])) == 1:
                    add_load(pins["D"][0], ("lockup", index))
                if len(pins.get("Q", [])) == 1:
                    outputs[index] = aliases.find(pins["Q"][0])
            elif master in self.passing_cells:
                input_pin, output_pin, inverts = self.passing_cells[master]
                if len(pins.get(input_pin, [])) == 1 and len(pins.get(output_pin, [])) == 1:
                    add_load(pins[input_pin][0], ("pass", index))
                    outputs[index] = aliases.find(pins[output_pin][0])
            elif master in self.modules:
                submodules.append(index)
                child = self.modules[master]
                for port in ("scan_in", "scan_out"):
                    if port not in pins:
                        continue
                    port_bits = child.port_bits(port)
                    if len(port_bits) != len(pins[port]):
                        raise NetlistError(f"{name}: {port} has {len(pins[port])} bits, {master} has {len(port_bits)}")
                    for port_bit, net in zip(port_bits, pins[port]):
                        if port == "scan_in":
                            add_load(net, ("child", index, port_bit))
                        else:
                            outputs[(index, port_bit)] = aliases.find(net)

        for port_bit in self.scan_ports(module, "scan_out"):
            add_load(port_bit, ("port", port_bit))

        chains = []
        visited_flops = set()
        used_child_chains = {}
        for start in self.scan_ports(module, "scan_in"):
            chain = self.walk(module, start, aliases, loads, outputs, visited_flops, used_child_chains)
            chains.append(chain)

        # Every flop and every child chain on exactly one chain
        missing = [module.instances[index][1] for index in flops if index not in visited_flops]
        child_flops = 0
        child_problems = []
        for index in submodules:
            master, name, _ = module.instances[index]
            child = self.summary(master)
            child_flops += child["flops"]
            child_problems.extend(f"{name}: {problem}" for problem in child["problems"])
            for child_chain in child["chains"]:
                uses = used_child_chains.get((index, child_chain.start), 0)
                if uses != 1:
                    child_problems.append(f"{name}/{child_chain.start} is on {uses} chains")
        problems = []
        if missing:
            problems.append(f"{len(missing)} scan flops on no chain, e.g. {', '.join(missing[:3])}")
        problems.extend(child_problems)
        return {
            "chains": chains,
            "flops": len(flops) + child_flops,
            "own_flops": len(flops),
            "problems": problems,
        }

    def walk(self, module, start, aliases, loads, outputs, visited_flops, used_child_chains):
        chain = Chain(start)
        net = aliases.find(start)
        seen_here = set()
        while True:
            targets = []
            frontier = [(net, 0, 0)]
            explored = set()
            while frontier:
                current, parity, buffers = frontier.pop()
                if current in explored:
                    continue
                explored.add(current)
                for entry in loads.get(current, []):
                    if entry[0] == "pass":
                        master = module.instances[entry[1]][0]
                        inverts = self.passing_cells[master][2]
                        frontier.append((outputs[entry[1]], parity ^ inverts, buffers + 1))
                    else:
                        targets.append((entry, parity, buffers))

            if not targets:
                chain.error = f"broken after {chain.length} flops: net {net} reaches no scan input"
                return chain
            if len(targets) > 1:
                names = [self.describe(module, entry) for entry, _, _ in targets[:3]]
                chain.error = f"fork after {chain.length} flops: net {net} reaches {', '.join(names)}"
                return chain

            entry, parity, buffers = targets[0]
            chain.inversions += parity
            chain.buffers += buffers
            kind = entry[0]
            if kind == "port":
                chain.end = entry[1]
                return chain
            if kind == "flop":
                index = entry[1]
                if index in visited_flops:
                    chain.error = f"{module.instances[index][1]} is reached twice"
                    return chain
                visited_flops.add(index)
                chain.length += 1
                chain.own_length += 1
                chain.inversions += 1
                chain.elements.append(module.instances[index][1])
                if index not in outputs:
                    chain.error = f"{module.instances[index][1]} has no output net"
                    return chain
                net = outputs[index]
            elif kind == "lockup":
                index = entry[1]
                if index in seen_here:
                    chain.error = f"lockup {module.instances[index][1]} is reached twice"
                    return chain
                seen_here.add(index)
                chain.lockups += 1
                chain.elements.append(module.instances[index][1] + " (lockup)")
                net = outputs.get(index)
                if net is None:
                    chain.error = f"lockup {module.instances[index][1]} has no output net"
                    return chain
            else:
                index, port_bit = entry[1], entry[2]
                master, name, _ = module.instances[index]
                key = (index, port_bit)
                used_child_chains[key] = used_child_chains.get(key, 0) + 1
                if used_child_chains[key] > 1:
                    chain.error = f"{name}/{port_bit} is reached twice"
                    return chain
                child_chain = next(item for item in self.summary(master)["chains"] if item.start == port_bit)
                if child_chain.error:
                    chain.error = f"{name}/{port_bit}: {child_chain.error}"
                    return chain
                chain.length += child_chain.length
                chain.inversions += child_chain.inversions
                chain.lockups += child_chain.lockups
                chain.buffers += child_chain.buffers
                chain.elements.append(f"{name}/{port_bit} -> {name}/{child_chain.end} ({child_chain.length} flops)")
                net = outputs.get((index, child_chain.end))
                if net is None:
                    chain.error = f"{name}/{child_chain.end} is not connected"
                    return chain

            if chain.length > self.maximum_length:
                chain.error = f"longer than {self.maximum_length} flops"
                return chain

    def describe(self, module, entry):
        if entry[0] == "port":
            return f"port {entry[1]}"
        if entry[0] == "child":
            return f"{module.instances[entry[1]][1]}/{entry[2]}"
        return module.instances[entry[1]][1]


# ---------------------------------------------------------------------
# Stitch report
# ---------------------------------------------------------------------

def stitch_counts(path):
    """Flops of each chain as the stitch reports them.

    A partition's stitch counts every flop of a chain. The top's counts
    only the top's own flops and gives the lockups beside them.
    """
    counts = {}
    for line in Path(path).read_text(errors="replace").splitlines():
        found = STITCH_LINE.search(line)
        if found:
            chain, flops, top, lockups = found.groups()
            counts[int(chain)] = (int(flops), bool(top), None if lockups is None else int(lockups))
    return counts


# ---------------------------------------------------------------------
# Bench files
# ---------------------------------------------------------------------

def write_stubs(path, modules, defined_cells, top):
    """Models for the clock gates, and empty or black-box modules for the rest."""
    used = {}

    def collect(name):
        for master, _, pins in modules[name].instances:
            if master in modules:
                collect(master)
            elif master not in defined_cells:
                widths = used.setdefault(master, {})
                for pin, bits in pins.items():
                    widths[pin] = max(widths.get(pin, 0), len(bits))

    collect(top)
    lines = []
    for master in sorted(used):
        if CLOCK_GATE.match(master):
            lines += [
                f"module {master} (GCLK, ENA, SE, CLK);",
                "  output GCLK;",
                "  input ENA, SE, CLK;",
                "  reg enable_latch;",
                "  always_latch if (!CLK) enable_latch = ENA | SE;",
                "  assign GCLK = CLK & enable_latch;",
                "endmodule",
                "",
            ]
            continue
        pins = used[master]
        if KIT_CELL.search(master) and any(pins.values()):
            raise NetlistError(f"no model for the cell {master}")
        lines.append(f"module {master} ({', '.join(sorted(pins))});")
        for pin in sorted(pins):
            width = pins[pin]
            span = f"[{width - 1}:0] " if width > 1 else ""
            lines.append(f"  input {span}{pin};")
        lines += ["endmodule", ""]
    Path(path).write_text("\n".join(lines))
    return sorted(used)


def write_harness(path, module):
    noise = []
    connections = []
    for port in module.ports:
        direction = module.direction.get(port)
        width = len(module.port_bits(port))
        if port == "clk":
            connections.append(".clk (clk)")
        elif port in ("scan_en", "scan_mode"):
            connections.append(f".{port} (scan_enable)")
        elif port == "scan_in":
            connections.append(".scan_in (scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out (scan_out)")
        elif direction == "input":
            low = sum(noise)
            connections.append(f".{port} (noise[{low + width - 1}:{low}])")
            noise.append(width)
        else:
            connections.append(f".{port} ()")
    total = max(32, (sum(noise) + 31) // 32 * 32)
    chains = len(module.port_bits("scan_in"))
    text = [
        "module scan_harness (",
        "  input  logic clk,",
        "  input  logic scan_enable,",
        f"  input  logic [{chains - 1}:0] scan_in,",
        f"  output logic [{chains - 1}:0] scan_out,",
        f"  input  logic [{total - 1}:0] noise",
        ");",
        f"  {module.name} u_dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(text))
    return total


def write_expect(path, chains, noise_bits, flush_bits):
    lengths = [chain.length for chain in chains]
    inverted = [chain.inversions % 2 for chain in chains]
    cycles = max(lengths) + flush_bits
    text = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int CYCLES = {cycles};",
        f"localparam int NOISE_BITS = {noise_bits};",
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(value) for value in lengths)}}};",
        f"localparam bit INVERTED [CHAINS] = '{{{', '.join(str(value) for value in inverted)}}};",
        "",
    ]
    Path(path).write_text("\n".join(text))


# ---------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------

def trace(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    passing_cells, defined_cells = read_cell_models(arguments.cells)
    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        raise NetlistError(f"no module {arguments.top} in {', '.join(arguments.netlist)}")
    top = modules[arguments.top]

    tracer = Tracer(modules, passing_cells, arguments.maximum_length)
    summary = tracer.summary(arguments.top)
    chains = summary["chains"]
    if not chains:
        raise NetlistError(f"{arguments.top} has no scan_in port")
    counts = stitch_counts(arguments.stitch_log)

    # Walk result, one line per chain
    rows = []
    for index, chain in enumerate(chains):
        expected_end = f"scan_out[{index}]"
        problems = []
        if chain.error:
            problems.append(chain.error)
        elif chain.end != expected_end:
            problems.append(f"ends at {chain.end}")
        stitched = "-"
        if index not in counts:
            problems.append("no count in the stitch log")
        else:
            flops, top_only, lockups = counts[index]
            traced = chain.own_length if top_only else chain.length
            stitched = f"{flops} top" if top_only else str(flops)
            if flops != traced:
                problems.append(f"stitch gave {flops} flops, traced {traced}")
            if lockups is not None and lockups != chain.lockups:
                problems.append(f"stitch gave {lockups} lockups, traced {chain.lockups}")
        rows.append("\t".join([
            str(index), chain.start, chain.end or "-", str(chain.length),
            stitched, str(chain.inversions), str(chain.lockups),
            str(chain.buffers), "; ".join(problems) or "ok",
        ]))
    extra = sorted(set(counts) - set(range(len(chains))))
    level_problems = list(summary["problems"])
    if extra:
        level_problems.append(f"stitch log names chains {extra} that the netlist lacks")
    (out / "walk.tsv").write_text("\n".join(rows) + "\n")
    (out / "walk_problems.txt").write_text("".join(problem + "\n" for problem in level_problems))

    with open(out / "chains.txt", "w") as listing:
        for chain in chains:
            listing.write(f"# {chain.start} -> {chain.end}: {chain.length} flops, "
                          f"{chain.inversions} inversions, {chain.lockups} lockups\n")
            for element in chain.elements:
                listing.write(element + "\n")

    stubs = write_stubs(out / "stubs.v", modules, defined_cells, arguments.top)
    noise_bits = write_harness(out / "scan_harness.sv", top)
    write_expect(out / "scan_expect.svh", chains, noise_bits, arguments.flush_bits)
    print(f"traced {len(chains)} chains over {summary['flops']} scan flops "
          f"({summary['own_flops']} in {arguments.top} itself); stubs: {', '.join(stubs) or 'none'}")
    return 0


def report(arguments):
    out = Path(arguments.out)
    rows = [line.split("\t") for line in (out / "walk.tsv").read_text().splitlines() if line]
    problems = [line for line in (out / "walk_problems.txt").read_text().splitlines() if line]
    simulated = {}
    log = Path(arguments.sim_log)
    if log.exists():
        for line in log.read_text(errors="replace").splitlines():
            found = re.match(r"\s*SHIFT chain (\d+) compared (\d+) mismatches (\d+) found (-?\d+) inverted (-?\d+)", line)
            if found:
                simulated[int(found.group(1))] = [int(value) for value in found.groups()[1:]]

    passed = not problems
    for row in rows:
        index, start, end, length, stitched, inversions, lockups, buffers, walk_state = row
        index = int(index)
        notes = [] if walk_state == "ok" else [walk_state]
        if index not in simulated:
            notes.append("not simulated")
        else:
            compared, mismatches, found, inverted = simulated[index]
            if compared == 0:
                notes.append("no bits compared")
            elif mismatches:
                if found >= 0:
                    polarity = "inverted" if inverted else "true"
                    notes.append(f"{mismatches} of {compared} bits wrong, sequence emerges {polarity} after {found} cycles")
                else:
                    notes.append(f"{mismatches} of {compared} bits wrong, sequence not found")
        verdict = "PASS" if not notes else "FAIL"
        passed = passed and not notes
        shifted = simulated.get(index, [0])[0]
        print(f"chain {index}  {start} -> {end}  length {length}  stitch {stitched}  "
              f"inversions {inversions}  lockups {lockups}  buffers {buffers}  "
              f"bits checked {shifted}  {verdict}" + (f"  ({'; '.join(notes)})" if notes else ""))
    for problem in problems:
        print(f"level: {problem}")
    print("SCAN SHIFT " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains and check the shift simulation")
    commands = parser.add_subparsers(dest="command", required=True)

    trace_command = commands.add_parser("trace")
    trace_command.add_argument("--top", required=True)
    trace_command.add_argument("--netlist", action="append", required=True)
    trace_command.add_argument("--cells", required=True)
    trace_command.add_argument("--stitch-log", required=True)
    trace_command.add_argument("--out", required=True)
    trace_command.add_argument("--flush-bits", type=int, default=256)
    trace_command.add_argument("--maximum-length", type=int, default=100000)

    report_command = commands.add_parser("report")
    report_command.add_argument("--out", required=True)
    report_command.add_argument("--sim-log", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            return trace(arguments)
        return report(arguments)
    except (NetlistError, OSError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        print("SCAN SHIFT FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
