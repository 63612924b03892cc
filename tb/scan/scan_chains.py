#!/usr/bin/env python3
"""Scan chain trace and shift testbench setup."""

import argparse
import fnmatch
import gzip
import os
import re
import sys
import time


class ScanError(Exception):
    pass


def progress(message):
    print(f"scan: {message}", flush=True)


# Liberty

LIBERTY_LINE = re.compile(
    r'\s*(?:(cell|pin|bus|ff|latch)\s*\(\s*"?([^")]*)"?\s*\)'
    r'|(direction|function|next_state|clocked_on|clear|preset|clock_gating_integrated_cell'
    r'|clock_gate_\w+_pin)\s*:\s*"?([^";]*)"?\s*;)')


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.next_state = None
        self.clocked_on = None
        self.asynchronous = False
        self.latch = False
        self.gate = False
        self.gate_pins = {}
        self.kind = None
        self.scan_polarity = {}

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def read_liberty(paths):
    """Read pins, functions and state of every cell in the Liberty files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        cell_depth = 0
        group = None
        group_depth = 0
        depth = 0
        with opener(path, "rt", encoding="utf-8", errors="replace") as handle:
            for line in handle:
                start = line.lstrip()[:1]
                if start and start in "cpbfldn":
                    match = LIBERTY_LINE.match(line)
                    if match and match.group(1):
                        kind, name = match.group(1), match.group(2).strip()
                        if kind == "cell":
                            cell = cells.setdefault(name, Cell(name))
                            cell_depth = depth + 1
                        elif cell is not None and depth == cell_depth:
                            group = (kind, name)
                            group_depth = depth + 1
                            if kind in ("ff", "latch"):
                                cell.state = [part.strip() for part in name.split(",")]
                                cell.latch = kind == "latch"
                    elif match and cell is not None and group is not None and depth == group_depth:
                        key, value = match.group(3), match.group(4).strip()
                        kind, name = group
                        if kind in ("pin", "bus"):
                            if key == "direction":
                                cell.directions[name] = value
                            elif key == "function":
                                cell.functions[name] = value
                            elif key.startswith("clock_gate_") and value == "true":
                                cell.gate_pins[key[len("clock_gate_"):-len("_pin")]] = name
                        elif kind in ("ff", "latch"):
                            if key == "next_state":
                                cell.next_state = value
                            elif key == "clocked_on":
                                cell.clocked_on = value
                            elif key in ("clear", "preset"):
                                cell.asynchronous = True
                    elif match and cell is not None and depth == cell_depth:
                        if match.group(3) == "clock_gating_integrated_cell":
                            cell.gate = True
                if "{" in line or "}" in line:
                    depth += line.count("{") - line.count("}")
                    if group is not None and depth < group_depth:
                        group = None
                    if cell is not None and depth < cell_depth:
                        cell = None
    if not cells:
        raise ScanError("no cell found in the Liberty files")
    return cells


# Boolean expressions of Liberty

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def evaluate(expression, values):
    """Evaluate a Liberty function for the given variable values."""
    tokens = []
    position = 0
    text = expression.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise ScanError(f"cannot read the Liberty function '{expression}'")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            value = 1 - primary()
        elif token == "(":
            value = disjunction()
            if take() != ")":
                raise ScanError(f"unbalanced Liberty function '{expression}'")
        elif token in ("0", "1"):
            value = int(token)
        elif token is not None and token not in "'()*&+|^":
            if token not in values:
                raise ScanError(f"unknown variable {token} in '{expression}'")
            value = values[token]
        else:
            raise ScanError(f"cannot read the Liberty function '{expression}'")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value ^= conjunction()
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    result = disjunction()
    if peek() is not None:
        raise ScanError(f"cannot read the Liberty function '{expression}'")
    return result


def combinations(names):
    for number in range(1 << len(names)):
        yield {name: (number >> bit) & 1 for bit, name in enumerate(names)}


def classify(cell):
    """Sort a cell into buffer, inverter, scan flop, flop, latch, clock gate or logic."""
    inputs = cell.inputs()
    outputs = cell.outputs()
    if cell.gate:
        if sorted(cell.gate_pins) != ["clock", "enable", "out", "test"]:
            raise ScanError(f"{cell.name}: the clock gate's clock, enable, test and output pins"
                            " are not all marked")
        cell.kind = "gate"
    elif cell.state and cell.latch:
        cell.kind = "latch"
    elif cell.state:
        cell.kind = "flop"
        if "SI" in inputs and "SE" in inputs and not cell.asynchronous:
            cell.kind = "scan"
            others = [pin for pin in inputs if pin not in ("SI", "SE", cell.clocked_on)]
            for pin in outputs:
                polarities = set()
                for values in combinations(others):
                    for scan_in in (0, 1):
                        values.update(SE=1, SI=scan_in)
                        state = evaluate(cell.next_state, values)
                        variables = {cell.state[0]: state}
                        if len(cell.state) > 1:
                            variables[cell.state[1]] = 1 - state
                        polarities.add(evaluate(cell.functions[pin], variables) ^ scan_in)
                if len(polarities) != 1:
                    raise ScanError(f"{cell.name}: with SE at 1, {pin} does not follow SI alone")
                cell.scan_polarity[pin] = polarities.pop()
    elif len(inputs) == 1 and len(outputs) == 1 and outputs[0] in cell.functions:
        values = [evaluate(cell.functions[outputs[0]], {inputs[0]: level}) for level in (0, 1)]
        if values == [0, 1]:
            cell.kind = "buffer"
        elif values == [1, 0]:
            cell.kind = "inverter"
        else:
            cell.kind = "logic"
    else:
        cell.kind = "logic"


# Structural Verilog

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#])", re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokenize(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    tokens = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise ScanError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        if match.group(1):
            tokens.append(match.group(1))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise ScanError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
    return tokens


def constant_bits(token):
    width, _, rest = token.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    if "x" in digits or "z" in digits or "?" in digits:
        bits = ["'x"] * int(width or 1)
        return bits
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    width = int(width) if width else 32
    return ["'1" if (value >> bit) & 1 else "'0" for bit in range(width - 1, -1, -1)]


def read_netlist(path, modules):
    """Add the modules of a structural netlist."""
    tokens = tokenize(path)
    count = len(tokens)
    index = 0

    def fail(message):
        raise ScanError(f"{path}: {message} near token {index} ('{' '.join(tokens[index:index + 8])}')")

    def expect(token):
        nonlocal index
        if index >= count or tokens[index] != token:
            fail(f"expected '{token}'")
        index += 1

    def number():
        nonlocal index
        token = tokens[index]
        if not token.isdigit():
            fail("expected a number")
        index += 1
        return int(token)

    def expression():
        """Return the terms of an expression: (name, msb, lsb) or a constant bit."""
        nonlocal index
        token = tokens[index]
        if token == "{":
            index += 1
            terms = []
            while True:
                terms.extend(expression())
                if tokens[index] == ",":
                    index += 1
                elif tokens[index] == "}":
                    index += 1
                    return terms
                else:
                    fail("expected ',' or '}' in a concatenation")
        if "'" in token:
            index += 1
            return constant_bits(token)
        if token[0] == "\\" or token[0].isalpha() or token[0] == "_":
            index += 1
            if index < count and tokens[index] == "[":
                index += 1
                msb = number()
                lsb = msb
                if tokens[index] == ":":
                    index += 1
                    lsb = number()
                expect("]")
                return [(token, msb, lsb)]
            return [(token, None, None)]
        fail("expected an expression")

    while index < count:
        if tokens[index] != "module":
            fail("expected 'module'")
        index += 1
        module = Module(tokens[index].lstrip("\\"))
        index += 1
        while tokens[index] != ";":
            index += 1
        index += 1
        while tokens[index] != "endmodule":
            keyword = tokens[index]
            if keyword in DECLARATIONS:
                index += 1
                while tokens[index] in ("wire", "reg", "logic", "signed"):
                    index += 1
                declared = None
                if tokens[index] == "[":
                    index += 1
                    msb = number()
                    expect(":")
                    lsb = number()
                    expect("]")
                    declared = (msb, lsb)
                while True:
                    name = tokens[index]
                    index += 1
                    if declared:
                        module.ranges[name] = declared
                    if keyword in ("input", "output", "inout"):
                        module.ports[name] = keyword
                    if tokens[index] == ",":
                        index += 1
                        continue
                    expect(";")
                    break
            elif keyword == "assign":
                index += 1
                while True:
                    target = expression()
                    expect("=")
                    source = expression()
                    module.assigns.append((target, source))
                    if tokens[index] == ",":
                        index += 1
                        continue
                    expect(";")
                    break
            else:
                cell = keyword.lstrip("\\")
                index += 1
                if tokens[index] == "#":
                    depth = 0
                    index += 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                        index += 1
                        if depth == 0:
                            break
                name = tokens[index]
                index += 1
                expect("(")
                pins = {}
                while tokens[index] != ")":
                    if tokens[index] != ".":
                        fail(f"instance {name} of {cell} connects by position")
                    index += 1
                    pin = tokens[index].lstrip("\\")
                    index += 1
                    expect("(")
                    pins[pin] = [] if tokens[index] == ")" else expression()
                    expect(")")
                    if tokens[index] == ",":
                        index += 1
                expect(")")
                expect(";")
                module.instances.append((cell, name, pins))
        index += 1
        if module.name in modules:
            raise ScanError(f"{path}: module {module.name} is defined twice")
        modules[module.name] = module


def bits_of(module, terms):
    """Expand expression terms into single-bit names, most significant first."""
    bits = []
    for term in terms:
        if isinstance(term, str):
            bits.append(term)
            continue
        name, msb, lsb = term
        if msb is None:
            if name in module.ranges:
                msb, lsb = module.ranges[name]
            else:
                bits.append(name)
                continue
        step = -1 if msb >= lsb else 1
        bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
    return bits


def port_bits(module, name):
    return bits_of(module, [(name, None, None)])


def display(name):
    return name.replace("\\", "")


# Flattened design

class Design:
    """Leaf cells of the whole hierarchy on nets merged across module ports and assigns."""

    def __init__(self, modules, top):
        self.parent = []
        self.keys = {}
        self.leaves = []
        self.top = modules[top]
        self.top_ports = {}
        work = [(self.top, "")]
        while work:
            module, scope = work.pop()
            for target, source in module.assigns:
                left = bits_of(module, target)
                right = bits_of(module, source)
                if len(left) != len(right):
                    raise ScanError(f"{module.name}: an assign joins {len(right)} bits to {len(left)}")
                for one, other in zip(left, right):
                    self.join(self.node(scope, one), self.node(scope, other))
            for cell, name, pins in module.instances:
                if cell in modules:
                    child = modules[cell]
                    inner = f"{scope}{display(name)}/"
                    for pin, terms in pins.items():
                        if pin not in child.ports:
                            raise ScanError(f"{module.name}: {name} connects {pin}, which {cell} lacks")
                        outer = bits_of(module, terms)
                        inside = port_bits(child, pin)
                        if len(outer) != len(inside):
                            raise ScanError(f"{module.name}: {name}.{pin} has {len(outer)} bits,"
                                            f" {cell} declares {len(inside)}")
                        for one, other in zip(inside, outer):
                            self.join(self.node(inner, one), self.node(scope, other))
                    work.append((child, inner))
                else:
                    nets = {pin: [self.node(scope, bit) for bit in bits_of(module, terms)]
                            for pin, terms in pins.items()}
                    self.leaves.append((f"{scope}{display(name)}", cell, scope, nets, module.name))
        for name, direction in self.top.ports.items():
            for bit in port_bits(self.top, name):
                self.top_ports[display(bit)] = (direction, self.node("", bit))

    def node(self, scope, bit):
        key = bit if bit.startswith("'") else scope + bit
        number = self.keys.get(key)
        if number is None:
            number = len(self.parent)
            self.parent.append(number)
            self.keys[key] = number
        return number

    def root(self, number):
        parent = self.parent
        while parent[number] != number:
            parent[number] = parent[parent[number]]
            number = parent[number]
        return number

    def join(self, one, other):
        one = self.root(one)
        other = self.root(other)
        if one != other:
            self.parent[one] = other


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.buffers = 0
        self.inverters = 0
        self.polarity = 0
        self.clocks = set()


class Tracer:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.loads = {}
        self.drivers = {}
        self.port_loads = {}
        self.port_driver = {}
        self.pin_net = []
        self.clock_memo = {}
        missing = set()
        for number, (name, cell_name, scope, nets, module) in enumerate(design.leaves):
            cell = cells.get(cell_name)
            pin_net = {}
            if cell is None:
                if any(nets.values()):
                    missing.add(cell_name)
                self.pin_net.append(pin_net)
                continue
            for pin, pin_nets in nets.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise ScanError(f"{name}: cell {cell_name} has no pin {pin} in Liberty")
                roots = [design.root(net) for net in pin_nets]
                if len(roots) == 1:
                    pin_net[pin] = roots[0]
                for root in roots:
                    if direction == "input":
                        self.loads.setdefault(root, []).append((number, pin))
                    elif direction == "output":
                        self.drivers.setdefault(root, []).append((number, pin))
            self.pin_net.append(pin_net)
        if missing:
            raise ScanError(f"no Liberty view for the connected cells {', '.join(sorted(missing))}")
        for port, (direction, net) in design.top_ports.items():
            root = design.root(net)
            if direction == "input":
                self.port_driver[root] = port
            else:
                self.port_loads.setdefault(root, []).append(port)

    def net_name(self, net):
        for key, number in self.design.keys.items():
            if self.design.root(number) == net:
                return display(key)
        return f"#{net}"

    def cell(self, number):
        return self.cells[self.design.leaves[number][1]]

    def name(self, number):
        return self.design.leaves[number][0]

    def reach(self, starts):
        """Follow nets through buffers and inverters to scan inputs and scan outputs."""
        ends = []
        work = list(starts)
        seen = set()
        while work:
            net, polarity, buffers, inverters = work.pop()
            if net in seen:
                continue
            seen.add(net)
            drivers = len(self.drivers.get(net, [])) + (net in self.port_driver)
            if drivers != 1:
                raise ScanError(f"net {self.net_name(net)} on a scan path has {drivers} drivers")
            for port in self.port_loads.get(net, []):
                if port.startswith("scan_out["):
                    ends.append(("port", port, polarity, buffers, inverters))
            for number, pin in self.loads.get(net, []):
                cell = self.cell(number)
                if cell.kind == "scan" and pin == "SI":
                    ends.append(("flop", number, polarity, buffers, inverters))
                elif cell.kind in ("buffer", "inverter"):
                    output = self.pin_net[number].get(cell.outputs()[0])
                    if output is not None:
                        inverts = cell.kind == "inverter"
                        work.append((output, polarity ^ inverts, buffers + (not inverts),
                                     inverters + inverts))
        return ends

    def source(self, net, through_gates, depth=0):
        """Return the input port behind a net and its polarity, through buffers and inverters."""
        key = (net, through_gates)
        if key in self.clock_memo:
            return self.clock_memo[key]
        self.clock_memo[key] = ("a loop", None)
        drivers = self.drivers.get(net, [])
        following = None
        if net in self.port_driver:
            result = (self.port_driver[net], 0)
        elif len(drivers) != 1 or depth > 200:
            result = (f"{len(drivers)} drivers", None)
        else:
            number, pin = drivers[0]
            cell = self.cell(number)
            if cell.kind in ("buffer", "inverter"):
                following = self.pin_net[number].get(cell.inputs()[0])
            elif cell.kind == "gate" and through_gates and pin == cell.gate_pins["out"]:
                following = self.pin_net[number].get(cell.gate_pins["clock"])
            result = (f"{cell.name} {self.name(number)}", None)
            if following is not None:
                port, polarity = self.source(following, through_gates, depth + 1)
                inverts = cell.kind == "inverter"
                result = (port, None if polarity is None else polarity ^ inverts)
        self.clock_memo[key] = result
        return result

    def clock_of(self, number):
        cell = self.cell(number)
        pin = cell.clocked_on.strip()
        falling = 0
        while pin.startswith("!"):
            pin = pin[1:].strip()
            falling ^= 1
        net = self.pin_net[number].get(pin)
        if net is None:
            return f"open clock pin of {self.name(number)}"
        port, polarity = self.source(net, True)
        if polarity is None:
            return f"{port}, not a clock port"
        return port if polarity == falling else f"{port} (falling edge)"

    def enable_of(self, number, pin):
        net = self.pin_net[number].get(pin)
        if net is None:
            return "an open pin"
        port, polarity = self.source(net, False)
        if polarity is None:
            return port
        return port if polarity == 0 else f"{port} inverted"

    def trace(self, index):
        """Walk chain index from scan_in[index] to scan_out[index]."""
        chain = Chain(index)
        start = self.design.top_ports.get(f"scan_in[{index}]")
        if start is None:
            raise ScanError(f"chain {index}: no port scan_in[{index}]")
        starts = [(self.design.root(start[1]), 0, 0, 0)]
        last = f"scan_in[{index}]"
        seen = set()
        while True:
            ends = self.reach(starts)
            if not ends:
                raise ScanError(f"chain {index}: the scan path after {last} reaches no scan flop"
                                " and no scan_out")
            if len(ends) > 1:
                places = ", ".join(self.name(end[1]) if end[0] == "flop" else end[1] for end in ends[:4])
                raise ScanError(f"chain {index}: the scan path after {last} forks to {places}")
            kind, item, polarity, buffers, inverters = ends[0]
            chain.buffers += buffers
            chain.inverters += inverters
            if kind == "port":
                if item != f"scan_out[{index}]":
                    raise ScanError(f"chain {index}: the scan path after {last} ends at {item}")
                chain.polarity = polarity
                return chain
            if item in seen:
                raise ScanError(f"chain {index}: {self.name(item)} is reached twice")
            seen.add(item)
            chain.flops.append(item)
            cell = self.cell(item)
            starts = []
            for pin, inverts in cell.scan_polarity.items():
                net = self.pin_net[item].get(pin)
                if net is not None:
                    starts.append((net, polarity ^ inverts, 0, 0))
            last = self.name(item)


def expand_indices(text):
    indices = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        indices.extend(range(int(first), int(last or first) + 1))
    return indices


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and set up"
                                     " the shift testbench.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--models", required=True, help="cell models written by Yosys")
    parser.add_argument("--gate-model", required=True, help="module that models a clock gate")
    parser.add_argument("--macro-model", action="append", default=[], help="model file of a macro")
    parser.add_argument("--expect", action="append", default=[],
                        help="CHAINS:CLOCK:SCOPE, SCOPE an instance of the top or 'top'")
    parser.add_argument("--keep", action="append", default=[],
                        help="MODULE:PATTERN, a flop of MODULE that may stay off the chains")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in shift")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    started = time.time()
    cells = read_liberty(arguments.liberty)
    for cell in cells.values():
        classify(cell)
    progress(f"{len(cells)} cells read from {len(arguments.liberty)} Liberty files")

    modules = {}
    for path in arguments.netlist:
        read_netlist(path, modules)
    if arguments.top not in modules:
        raise ScanError(f"module {arguments.top} is not in the netlists")
    design = Design(modules, arguments.top)
    tracer = Tracer(design, cells)
    progress(f"{len(design.leaves)} leaf instances of {arguments.top} flattened"
             f" from {len(modules)} modules ({time.time() - started:.0f} s)")

    # Trace every chain
    count = 0
    while f"scan_in[{count}]" in design.top_ports:
        count += 1
    if count == 0:
        raise ScanError(f"{arguments.top} has no scan_in port")
    if f"scan_out[{count - 1}]" not in design.top_ports or f"scan_out[{count}]" in design.top_ports:
        raise ScanError(f"{arguments.top} has {count} scan inputs and a different number of scan outputs")
    chains = [tracer.trace(index) for index in range(count)]
    for chain in chains:
        chain.clocks = {tracer.clock_of(number) for number in chain.flops}
        if len(chain.clocks) > 1:
            raise ScanError(f"chain {chain.index} mixes clocks: {', '.join(sorted(chain.clocks))}")
        if not chain.flops:
            raise ScanError(f"chain {chain.index} holds no flop")
        clock = next(iter(chain.clocks))
        if clock not in design.top_ports:
            raise ScanError(f"chain {chain.index}: the clock of {tracer.name(chain.flops[0])}"
                            f" comes from {clock}")
    progress(f"{count} chains traced")

    # Hold each chain to its clock and place
    expected = {}
    for entry in arguments.expect:
        indices, clock, scope = entry.split(":")
        for index in expand_indices(indices):
            expected[index] = (clock, "" if scope == "top" else f"{scope}/")
    for chain in chains:
        if chain.index not in expected:
            raise ScanError(f"chain {chain.index} has no expected clock and place")
        clock, scope = expected[chain.index]
        if chain.clocks != {clock}:
            raise ScanError(f"chain {chain.index} runs on {', '.join(chain.clocks)}, not {clock}")
        for number in chain.flops:
            if design.leaves[number][2] != scope:
                place = scope.rstrip("/") or "the top's own logic"
                raise ScanError(f"chain {chain.index}: {tracer.name(number)} lies outside {place}")

    # Find flops on no chain
    keep = [entry.split(":", 1) for entry in arguments.keep]
    on_chain = {number for chain in chains for number in chain.flops}
    kept = []
    stray = []
    for number, (name, cell_name, scope, nets, module) in enumerate(design.leaves):
        cell = cells.get(cell_name)
        if cell is None or cell.kind not in ("scan", "flop", "latch") or number in on_chain:
            continue
        local = name[len(scope):]
        if cell.kind != "scan" and any(owner == module and fnmatch.fnmatchcase(local, pattern)
                                       for owner, pattern in keep):
            kept.append(f"{name} ({cell_name})")
        else:
            stray.append(f"{name} ({cell_name})")
    for name in kept:
        progress(f"kept off the chains by the flow's settings: {name}")
    if stray:
        for name in stray[:20]:
            progress(f"on no chain: {name}")
        raise ScanError(f"{len(stray)} flops or latches are on no scan chain")

    # Check the scan enable of every scan flop and clock gate
    enables = {}
    gates = 0
    for number, (name, cell_name, scope, nets, module) in enumerate(design.leaves):
        cell = cells.get(cell_name)
        if cell is None:
            continue
        if cell.kind == "scan":
            source = tracer.enable_of(number, "SE")
        elif cell.kind == "gate":
            gates += 1
            source = tracer.enable_of(number, cell.gate_pins["test"])
        else:
            continue
        if source != "scan_en":
            enables.setdefault(source, []).append(name)
    if enables:
        for source, names in enables.items():
            progress(f"{len(names)} scan enables come from {source}, for example {names[0]}")
        raise ScanError("scan flops or clock gates are not enabled by scan_en")
    progress(f"scan_en reaches all {len(on_chain)} scan flops and {gates} clock gates")

    # Write the chain table
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "chains.txt"), "w", encoding="utf-8") as table:
        table.write("chain clock flops buffers inverters inverting first last\n")
        for chain in chains:
            table.write(f"{chain.index} {next(iter(chain.clocks))} {len(chain.flops)} {chain.buffers}"
                        f" {chain.inverters} {chain.polarity} {tracer.name(chain.flops[0])}"
                        f" {tracer.name(chain.flops[-1])}\n")
    for chain in chains:
        progress(f"chain {chain.index}: {len(chain.flops)} flops on {next(iter(chain.clocks))},"
                 f" {chain.buffers} buffers, {chain.inverters} inverters,"
                 f" {'inverting' if chain.polarity else 'not inverting'}")

    # Write the testbench settings
    clocks = sorted({next(iter(chain.clocks)) for chain in chains})
    longest = max(len(chain.flops) for chain in chains)
    with open(os.path.join(arguments.out, "scan_setup.svh"), "w", encoding="utf-8") as setup:
        setup.write(f"localparam int CHAINS = {count};\n")
        setup.write(f"localparam int LONGEST = {longest};\n")
        setup.write("localparam int LENGTH [CHAINS] = '{"
                    + ", ".join(str(len(chain.flops)) for chain in chains) + "};\n")
        setup.write("localparam bit INVERT [CHAINS] = '{"
                    + ", ".join(str(chain.polarity) for chain in chains) + "};\n")
        setup.write("localparam string CLOCK [CHAINS] = '{"
                    + ", ".join(f'"{next(iter(chain.clocks))}"' for chain in chains) + "};\n")

    # Write the instance of the netlist
    holds = dict(entry.split("=") for entry in arguments.hold)
    connections = []
    for name, direction in design.top.ports.items():
        if name == "scan_in":
            connections.append(f".{name}(scan_in)")
        elif name == "scan_out":
            connections.append(f".{name}(scan_out)")
        elif direction == "output":
            connections.append(f".{name}()")
        elif name in clocks:
            connections.append(f".{name}(clock)")
        elif name in holds:
            connections.append(f".{name}(1'b{holds.pop(name)})")
        else:
            connections.append(f".{name}('0)")
    if holds:
        raise ScanError(f"{arguments.top} has no input {', '.join(holds)}")
    with open(os.path.join(arguments.out, "scan_dut.svh"), "w", encoding="utf-8") as instance:
        instance.write(f"{arguments.top} dut (\n  " + ",\n  ".join(connections) + "\n);\n")
    held = ", ".join(entry for entry in arguments.hold)
    progress(f"clocks {' '.join(clocks)} run at the shift period, {held} held, other inputs at 0")

    # Write the cell models in use
    used = {leaf[1] for leaf in design.leaves}
    with open(arguments.models, encoding="utf-8") as handle:
        text = handle.read()
    models = {match.group(1): match.group(0) for match in
              re.finditer(r"^module ([\w$]+)\(.*?^endmodule\n", text, re.S | re.M)}
    connected = {leaf[1] for leaf in design.leaves if any(leaf[3].values())}
    provided = set()
    for path in arguments.macro_model:
        with open(path, encoding="utf-8") as handle:
            provided.update(re.findall(r"^\s*module\s+([\w$]+)", handle.read(), re.M))
    written = []
    for cell_name in sorted(used):
        cell = cells.get(cell_name)
        if cell_name in models:
            written.append(models[cell_name])
        elif cell is not None and cell.kind == "gate":
            pins = cell.gate_pins
            written.append(f"module {cell_name} ({pins['clock']}, {pins['enable']}, {pins['test']},"
                           f" {pins['out']});\n"
                           f"  input {pins['clock']}, {pins['enable']}, {pins['test']};\n"
                           f"  output {pins['out']};\n"
                           f"  {arguments.gate_model} model (.clock({pins['clock']}),"
                           f" .enable({pins['enable']}), .test_enable({pins['test']}),"
                           f" .gated_clock({pins['out']}));\nendmodule\n")
        elif cell_name not in connected and (cell is None or not cell.directions):
            written.append(f"module {cell_name};\nendmodule\n")
        elif cell_name in provided:
            continue
        else:
            raise ScanError(f"no simulation model for cell {cell_name}")
    with open(os.path.join(arguments.out, "cells.v"), "w", encoding="utf-8") as handle:
        handle.write("".join(written))
    progress(f"{len(written)} cell models written, {time.time() - started:.0f} s in all")


if __name__ == "__main__":
    try:
        main()
    except ScanError as error:
        print(f"scan: FAIL {error}", flush=True)
        sys.exit(1)
