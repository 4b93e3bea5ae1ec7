#!/usr/bin/env python3
"""Scan chain trace"""

import argparse
import os
import re
import sys
import time
import traceback

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.:=\#])
""", re.X | re.S)

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE_PINS = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}


class NetlistError(Exception):
    pass


def cell_kind(cell):
    """Sort a cell by its function, as the stitch does"""
    if re.match(r"^(BUF|HB|CKBUF)", cell):
        return "buffer"
    if re.match(r"^(INV|CKINV)", cell):
        return "inverter"
    if cell.startswith("ICG"):
        return "gate"
    if cell.startswith("SDFH"):
        return "scan_flop"
    if SEQUENTIAL.match(cell):
        return "sequential"
    return "other"


def tokens(text, path):
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: unexpected text {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        found.append((kind, match.group(), match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"{path}:{line}: unexpected text {text[position:position + 20]!r}")
    return found


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """List the bits of a declared name, least significant first"""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = 1 if msb >= lsb else -1
        return [f"{name}[{i}]" for i in range(lsb, msb + step, step)]

    def port_bits(self, direction):
        found = []
        for port in self.ports:
            if self.directions.get(port) == direction:
                found.extend(self.bits(port))
        return found


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Parser:
    """Structural Verilog as the router and Yosys write it"""

    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.items = tokens(text, path)
        self.index = 0

    def fail(self, message):
        if self.index < len(self.items):
            line = self.text.count("\n", 0, self.items[self.index][2]) + 1
        else:
            line = self.text.count("\n") + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.index < len(self.items):
            return self.items[self.index][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.items):
            self.fail("unexpected end of file")
        item = self.items[self.index]
        if expected is not None and item[1] != expected:
            self.fail(f"expected {expected!r}, found {item[1]!r}")
        self.index += 1
        return item

    def identifier(self):
        kind, value, _ = self.take()
        if kind == "escaped":
            return value
        if kind != "name":
            self.fail(f"expected a name, found {value!r}")
        return value

    def number(self):
        kind, value, _ = self.take()
        if kind != "number" or "'" in value:
            self.fail(f"expected a number, found {value!r}")
        return int(value)

    def modules(self):
        found = []
        while self.index < len(self.items):
            if self.peek() == "module":
                found.append(self.module())
            elif self.peek() == "`":
                self.fail("compiler directives are not read")
            else:
                self.fail(f"expected module, found {self.peek()!r}")
        return found

    def module(self):
        self.take("module")
        module = Module(self.identifier(), self.path)
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    self.declaration(module, self.take()[1], ansi=True)
                else:
                    module.ports.append(self.identifier())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout"):
                self.take()
                self.declaration(module, word)
            elif word in ("wire", "tri", "supply0", "supply1", "reg"):
                self.take()
                self.declaration(module, None)
            elif word == "assign":
                self.take()
                self.assign(module)
            elif word in ("always", "initial", "function", "task", "specify", "primitive"):
                self.fail(f"behavioural text ({word}) in a netlist module")
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def declaration(self, module, direction, ansi=False):
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.identifier()
            if width is not None:
                module.ranges[name] = width
            if direction is not None:
                module.directions[name] = direction
                if ansi:
                    module.ports.append(name)
            if ansi:
                return
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        """Read a connection as a list of bits, least significant first"""
        if self.peek() == "{":
            self.take("{")
            parts = [self.expression(module)]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.expression(module))
            self.take("}")
            bits = []
            for part in reversed(parts):
                bits.extend(part)
            return bits
        kind, value, _ = self.items[self.index]
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = 1 if high >= low else -1
                return [f"{name}[{i}]" for i in range(low, high + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def assign(self, module):
        target = self.expression(module)
        self.take("=")
        source = self.expression(module)
        self.take(";")
        if len(target) != len(source):
            self.fail("assignment of unequal widths")
        module.assigns.extend(zip(target, source))

    def instance(self, module):
        cell = self.identifier()
        if self.peek() == "#":
            self.fail(f"parameters on an instance of {cell}")
        instance = Instance(cell, self.identifier())
        self.take("(")
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"connection by order on {name}")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def constant_bits(value):
    if "'" not in value:
        return [f"1'b{b}" for b in reversed(format(int(value), "032b"))]
    width, rest = value.split("'", 1)
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join("xxxx" if d == "x" else "zzzz" if d == "z" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        text = "".join("xxx" if d == "x" else "zzz" if d == "z" else format(int(d, 8), "03b") for d in digits)
    else:
        text = format(int(digits), "b")
    width = int(width)
    text = text.rjust(width, "0")[-width:]
    return [f"1'b{b}" for b in reversed(text)]


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for module in Parser(text, path).modules():
            if module.name in modules:
                raise NetlistError(f"{path}: module {module.name} is also in {modules[module.name].path}")
            modules[module.name] = module
    return modules


def read_report(path):
    """Read the stitch's chain report"""
    rows = {}
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or lines[0].split()[:3] != ["chain", "domain", "length"]:
        raise NetlistError(f"{path}: no chain report header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 6 or not fields[0].isdigit() or not fields[2].isdigit():
            raise NetlistError(f"{path}:{number}: unparsed row {line!r}")
        rows[int(fields[0])] = {"domain": fields[1], "length": int(fields[2]),
                                "first": plain_name(fields[4]), "last": plain_name(fields[5])}
    return rows


def plain_name(name):
    """Drop escapes, so that report and netlist names compare"""
    return name.replace("\\", "").strip()


class Chain:
    def __init__(self, index):
        self.index = index
        self.start = None
        self.flops = []
        self.segments = []
        self.inversions = 0
        self.clocks = []
        self.error = None

    @property
    def length(self):
        return len(self.flops) + sum(child.length for _, child in self.segments)


class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = top
        self.traced = {}
        self.problems = {"ports": [], "trace": [], "coverage": [], "domains": [], "report": []}

    def direction(self, instance, pin):
        if instance.cell in self.modules:
            direction = self.modules[instance.cell].directions.get(pin)
        elif instance.cell in self.cells:
            direction = self.cells[instance.cell].get(pin)
        else:
            raise NetlistError(f"no model of {instance.cell} ({instance.name})")
        if direction is None:
            raise NetlistError(f"{instance.cell} has no pin {pin} ({instance.name})")
        return direction

    def index(self, module):
        """Find the driver of every net"""
        drivers = {}
        for bit in module.port_bits("input"):
            drivers.setdefault(bit, []).append(("port", bit))
        for target, source in module.assigns:
            drivers.setdefault(target, []).append(("assign", source))
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if self.direction(instance, pin) != "output":
                    continue
                for position, bit in enumerate(bits):
                    if not bit.startswith("1'b"):
                        drivers.setdefault(bit, []).append(("cell", instance, pin, position))
        return drivers

    def enter(self, instance, pin, position, chain, clock_source, used_children):
        """Follow a chain through a partition from its scan output back to its scan input"""
        child = self.trace(instance.cell)
        child_module = self.modules[instance.cell]
        bit = child_module.bits(pin)[position]
        match = re.fullmatch(r"scan_out\[(\d+)\]", bit)
        child_chain = child["chains"].get(int(match.group(1))) if match else None
        if child_chain is None:
            chain.error = f"reaches {instance.name}.{bit}, which ends no chain"
            return None
        chain.segments.append((instance, child_chain))
        used_children.setdefault((instance.name, child_chain.index), []).append(chain.index)
        chain.inversions += child_chain.inversions

        # Take the partition's clocks out to the ports of this level
        for clock in child_chain.clocks:
            if clock[0] == "unknown":
                chain.clocks.append(clock)
                continue
            port, inversions = clock
            base = port.split("[")[0]
            outer = instance.pins.get(base)
            if not outer:
                chain.clocks.append(("unknown", f"{instance.name}.{port} is open"))
                continue
            source = clock_source(outer[child_module.bits(base).index(port)])
            if source[0] == "unknown":
                chain.clocks.append(source)
            else:
                chain.clocks.append((source[0], (source[1] + inversions) % 2))

        if child_chain.error is not None:
            chain.error = f"{instance.name} chain {child_chain.index} is broken"
            return None
        base = child_chain.start.split("[")[0]
        outer = instance.pins.get(base)
        if not outer:
            chain.error = f"{instance.name}.{base} is open"
            return None
        return outer[child_module.bits(base).index(child_chain.start)]

    def trace(self, name):
        """Trace every chain of a module back from its scan outputs"""
        if name in self.traced:
            return self.traced[name]
        module = self.modules[name]
        for instance in module.instances:
            if instance.cell in self.modules:
                self.trace(instance.cell)
        started = time.time()
        drivers = self.index(module)
        clock_cache = {}

        def single(bit, seen):
            found = drivers.get(bit, [])
            if bit.startswith("1'b"):
                return None, f"tied to {bit}"
            if not found:
                return None, f"net {bit} has no driver"
            if len(found) > 1:
                return None, f"net {bit} has {len(found)} drivers"
            if bit in seen:
                return None, f"loop at net {bit}"
            seen.add(bit)
            return found[0], None

        def clock_source(bit):
            """Trace a clock pin back to a port through buffers, inverters and clock gates"""
            if bit in clock_cache:
                return clock_cache[bit]
            inversions = 0
            seen = set()
            net = bit
            result = None
            while result is None:
                driver, error = single(net, seen)
                if error is not None:
                    result = ("unknown", error)
                elif driver[0] == "port":
                    result = (driver[1], inversions)
                elif driver[0] == "assign":
                    net = driver[1]
                else:
                    _, instance, pin, _ = driver
                    kind = cell_kind(instance.cell)
                    if kind in ("buffer", "inverter"):
                        inversions += kind == "inverter"
                        net = instance.pins["A"][0]
                    elif kind == "gate" and pin == "GCLK":
                        net = instance.pins["CLK"][0]
                    else:
                        result = ("unknown", f"{instance.cell} {instance.name}")
            clock_cache[bit] = result
            return result

        outputs = module.bits("scan_out") if "scan_out" in module.directions else []
        inputs = set(module.bits("scan_in")) if "scan_in" in module.directions else set()
        chains = {}
        used_flops = {}
        used_children = {}
        for bit in outputs:
            index = int(bit[bit.index("[") + 1:-1]) if "[" in bit else 0
            chain = Chain(index)
            chains[index] = chain
            seen = set()
            net = bit
            while chain.error is None and chain.start is None:
                driver, error = single(net, seen)
                if error is not None:
                    chain.error = error
                elif driver[0] == "port":
                    if driver[1] in inputs:
                        chain.start = driver[1]
                    else:
                        chain.error = f"reaches input {driver[1]}"
                elif driver[0] == "assign":
                    net = driver[1]
                else:
                    _, instance, pin, position = driver
                    kind = cell_kind(instance.cell)
                    if instance.cell in self.modules:
                        net = self.enter(instance, pin, position, chain, clock_source, used_children)
                    elif kind in ("buffer", "inverter"):
                        chain.inversions += kind == "inverter"
                        net = instance.pins["A"][0]
                    elif kind == "scan_flop" and pin == "QN":
                        chain.flops.append(instance)
                        used_flops.setdefault(instance.name, []).append(index)
                        chain.inversions += 1
                        clock = instance.pins.get("CLK") or ["1'bz"]
                        source = clock_source(clock[0])
                        chain.clocks.append(source if source[0] == "unknown" else (source[0], source[1] % 2))
                        si = instance.pins.get("SI")
                        if not si:
                            chain.error = f"{instance.name} has no SI connection"
                        else:
                            net = si[0]
                    else:
                        chain.error = f"net {net} is driven by {instance.cell} {instance.name}"
            chain.flops.reverse()
            chain.segments.reverse()
            chain.clocks = sorted(set(chain.clocks), key=str)

        # Count the flops and partition chains left off
        leftover = []
        other_sequential = []
        for instance in module.instances:
            kind = cell_kind(instance.cell)
            if kind == "scan_flop" and instance.name not in used_flops:
                leftover.append(instance.name)
            elif kind == "sequential":
                other_sequential.append(f"{instance.name} ({instance.cell})")
        twice = [name for name, used in used_flops.items() if len(used) > 1]
        open_children = []
        for instance in module.instances:
            if instance.cell in self.modules:
                for child_chain in self.trace(instance.cell)["chains"].values():
                    if (instance.name, child_chain.index) not in used_children:
                        open_children.append(f"{instance.name} chain {child_chain.index}")
        twice += [f"{name} chain {c}" for (name, c), used in used_children.items() if len(used) > 1]

        result = {"module": module, "chains": chains, "leftover": leftover,
                  "other_sequential": other_sequential, "twice": twice,
                  "open_children": open_children, "seconds": time.time() - started}
        self.traced[name] = result
        return result


def domain_name(clock):
    if clock[0] == "unknown":
        return f"unknown ({clock[1]})"
    return clock[0] + (" inverted" if clock[1] else "")


def check(design, reports):
    """Judge every module of the design that has scan ports"""
    problems = design.problems
    expected = {}

    def expected_length(name, chain):
        """Take the report's length where the module's own report has the chain"""
        rows = reports.get(name, {})
        own = rows[chain.index]["length"] if chain.index in rows else len(chain.flops)
        return own + sum(expected_length(instance.cell, child) for instance, child in chain.segments)

    for name in sorted(design.traced):
        result = design.traced[name]
        module = result["module"]
        chains = result["chains"]
        if not chains:
            problems["ports"].append(f"{name}: no scan_out port")
            continue
        if "scan_in" not in module.directions:
            problems["ports"].append(f"{name}: no scan_in port")
        for port in ("scan_en", "test_mode"):
            if module.directions.get(port) != "input":
                problems["ports"].append(f"{name}: no {port} input")
        for chain in chains.values():
            label = f"{name} chain {chain.index}"
            if chain.error is not None:
                problems["trace"].append(f"{label}: {chain.error}")
            elif chain.start != f"scan_in[{chain.index}]":
                problems["ports"].append(f"{label}: scan_out[{chain.index}] starts at {chain.start}")
            if chain.length == 0 and chain.error is None:
                problems["trace"].append(f"{label}: no flop between the ports")
            if len(chain.clocks) > 1:
                problems["domains"].append(f"{label}: " + ", ".join(domain_name(c) for c in chain.clocks))
            elif chain.clocks and (chain.clocks[0][0] == "unknown" or chain.clocks[0][1]):
                problems["domains"].append(f"{label}: {domain_name(chain.clocks[0])}")
        if result["leftover"]:
            problems["coverage"].append(f"{name}: {len(result['leftover'])} scan flops on no chain, "
                                        f"first {result['leftover'][0]}")
        if result["other_sequential"]:
            problems["coverage"].append(f"{name}: {len(result['other_sequential'])} flops without scan, "
                                        f"first {result['other_sequential'][0]}")
        if result["twice"]:
            problems["coverage"].append(f"{name}: {len(result['twice'])} on two chains, first {result['twice'][0]}")
        if result["open_children"]:
            problems["coverage"].append(f"{name}: {len(result['open_children'])} partition chains on no "
                                        f"chain, first {result['open_children'][0]}")

        # Compare with the stitch's report
        if name not in reports:
            problems["report"].append(f"{name}: no chain report given")
            continue
        rows = reports[name]
        for index in sorted(set(rows) - set(chains)):
            problems["report"].append(f"{name}: report chain {index} is not in the netlist")
        for chain in chains.values():
            label = f"{name} chain {chain.index}"
            row = rows.get(chain.index)
            if row is None:
                if chain.flops:
                    problems["report"].append(f"{label}: {len(chain.flops)} flops of its own, not in the report")
                continue
            if chain.error is not None:
                continue
            if len(chain.flops) != row["length"]:
                problems["report"].append(f"{label}: {len(chain.flops)} flops, the report has {row['length']}")
            domains = {c[0] for c in chain.clocks}
            if domains != {row["domain"]}:
                problems["report"].append(f"{label}: on {', '.join(sorted(domains))}, the report has "
                                          f"{row['domain']}")
            if chain.flops:
                first = plain_name(chain.flops[0].name)
                last = plain_name(chain.flops[-1].name)
                if (first, last) != (row["first"], row["last"]):
                    problems["report"].append(f"{label}: runs {first} to {last}, the report has "
                                              f"{row['first']} to {row['last']}")

    top = design.traced[design.top]
    for chain in top["chains"].values():
        expected[chain.index] = expected_length(design.top, chain)
    return expected


def write_outputs(design, expected, out):
    """Write the chain table, the bench's table and the simulation's own sources"""
    top = design.traced[design.top]
    module = top["module"]

    with open(os.path.join(out, "chains.rpt"), "w") as report:
        report.write(f"{'chain':<6} {'length':>7} {'expected':>8} {'inverts':<8} {'domain':<14} path\n")
        for index in sorted(top["chains"]):
            chain = top["chains"][index]
            path = []
            if chain.flops:
                path.append(f"{len(chain.flops)} flops of {design.top}")
            path += [f"{instance.name} chain {child.index}" for instance, child in chain.segments]
            if chain.error is not None:
                path.append(f"BROKEN: {chain.error}")
            domain = ", ".join(domain_name(c) for c in chain.clocks) or "none"
            inverts = "yes" if chain.inversions % 2 else "no"
            report.write(f"{index:<6} {chain.length:>7} {expected[index]:>8} {inverts:<8} "
                         f"{domain:<14} {'; '.join(path)}\n")

    # Write the bench's table
    # A broken chain is checked at the length it should have, with one inversion a stage. A
    # length of 0 tells the bench that the chain has none, which it counts as a failure.
    rows = 0
    with open(os.path.join(out, "chains.txt"), "w") as table:
        for index in sorted(top["chains"]):
            chain = top["chains"][index]
            length = expected[index]
            inverts = chain.inversions % 2 if chain.error is None else length % 2
            table.write(f"{index} {length} {inverts}\n")
            rows += 1

    # Write the wrapper
    clocks = sorted({c[0] for chain in top["chains"].values() for c in chain.clocks if c[0] != "unknown"})
    width = len(module.bits("scan_out"))
    if width > 64:
        raise NetlistError(f"{design.top} has {width} chains, the bench takes 64")
    lines = ["module scan_shift_dut (",
             "  input clock,",
             "  input scan_en,",
             "  input test_mode,",
             "  input [63:0] scan_in,",
             "  output [63:0] scan_out",
             ");",
             f"  {design.top} u_top ("]
    connections = [f"    .{clock}(clock)" for clock in clocks]
    connections += ["    .scan_en(scan_en)",
                    "    .test_mode(test_mode)",
                    f"    .scan_in(scan_in[{width - 1}:0])",
                    f"    .scan_out(scan_out[{width - 1}:0])"]
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]
    with open(os.path.join(out, "scan_shift_dut.v"), "w") as wrapper:
        wrapper.write("\n".join(lines))
    return rows, clocks


def write_cell_sources(modules, cells, out):
    """Model the clock gates and stub the physical cells that the Liberty models lack"""
    used = {}
    for module in modules.values():
        for instance in module.instances:
            if instance.cell not in modules:
                used.setdefault(instance.cell, []).append(instance)
    gates = []
    stubs = []
    for cell, instances in sorted(used.items()):
        if cell in cells:
            continue
        if cell.startswith("ICG"):
            gates.append(cell)
            cells[cell] = dict(CLOCK_GATE_PINS)
        elif all(not instance.pins for instance in instances):
            stubs.append(cell)
            cells[cell] = {}
        else:
            raise NetlistError(f"no model of {cell} ({instances[0].name})")

    # The Liberty gives the clock gate as a state table, which Yosys leaves out.
    with open(os.path.join(out, "clock_gates.v"), "w") as source:
        for cell in gates:
            source.write(f"module {cell} (CLK, ENA, SE, GCLK);\n"
                         "  input CLK, ENA, SE;\n"
                         "  output GCLK;\n"
                         "  reg enable;\n"
                         "  always @(CLK or ENA or SE)\n"
                         "    if (!CLK)\n"
                         "      enable = ENA | SE;\n"
                         "  assign GCLK = CLK & enable;\n"
                         "endmodule\n")
    with open(os.path.join(out, "physical_cells.v"), "w") as source:
        for cell in stubs:
            source.write(f"module {cell} ();\nendmodule\n")
    return gates, stubs


def read_cell_pins(paths):
    """Read the pin directions of the cell and macro models"""
    cells = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
            pins = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);",
                                           match.group(3), re.M):
                for pin in declaration.group(2).split(","):
                    pins[pin.strip()] = declaration.group(1)
            cells[match.group(1)] = pins
    return cells


def main():
    parser = argparse.ArgumentParser(
        description="Trace the scan chains of a netlist and write the shift bench's table.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", action="append", required=True, help="cell and macro models")
    parser.add_argument("--report", action="append", default=[], metavar="MODULE=FILE",
                        help="the stitch's chain report of a module")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        # Read the netlists, models and reports
        started = time.time()
        os.makedirs(args.out, exist_ok=True)
        modules = read_modules(args.netlist)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in the netlists")
        cells = read_cell_pins(args.models)
        gates, stubs = write_cell_sources(modules, cells, args.out)
        reports = {}
        for entry in args.report:
            name, _, path = entry.partition("=")
            reports[name] = read_report(path)
        print(f"scan_chains: read {len(modules)} modules, {len(cells)} cell models and {len(reports)} "
              f"reports in {time.time() - started:.1f} s", flush=True)
        print(f"scan_chains: clock gate models {' '.join(gates) or 'none'}, "
              f"empty cells {' '.join(stubs) or 'none'}", flush=True)

        # Trace the chains
        design = Design(modules, cells, args.top)
        design.trace(args.top)
        for name, result in sorted(design.traced.items()):
            flops = sum(len(c.flops) for c in result["chains"].values())
            print(f"scan_chains: {name}: {len(result['chains'])} chains, {flops} flops of its own, "
                  f"traced in {result['seconds']:.1f} s", flush=True)
        expected = check(design, reports)
        rows, clocks = write_outputs(design, expected, args.out)
    except (NetlistError, OSError) as error:
        print(f"scan_chains: FAIL: {error}", flush=True)
        return 2
    except Exception:
        traceback.print_exc()
        print("scan_chains: FAIL: the trace stopped on an error", flush=True)
        return 2

    with open(os.path.join(args.out, "chains.rpt")) as report:
        sys.stdout.write(report.read())
    print(f"scan_chains: clocks tied together in the shift: {' '.join(clocks) or 'none'}")
    print(f"scan_chains: {rows} chains in the bench's table")
    failed = 0
    for name, found in design.problems.items():
        for line in found[:10]:
            print(f"scan_chains: {name}: {line}")
        if len(found) > 10:
            print(f"scan_chains: {name}: {len(found) - 10} more")
        print(f"scan_chains: check {name} {'FAIL' if found else 'PASS'}")
        failed += bool(found)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
