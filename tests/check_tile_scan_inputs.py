#!/usr/bin/env python3
"""Proof for the cluster's func-mode false path to the tiles' scan inputs, on the tile's final netlist."""

import argparse
import os
import re
import sys

SCAN_IN_BITS = 4
LIBRARY_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL|SRAM)$")

# single-input cells of the ASAP7 INVBUF library, A to Y
BUFFERS = {"BUFx2", "BUFx3", "BUFx4", "BUFx4f", "BUFx5", "BUFx6f", "BUFx8", "BUFx10", "BUFx12", "BUFx12f",
           "BUFx16f", "BUFx24", "HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67"}
INVERTERS = {"INVxp33", "INVxp67", "INVx1", "INVx2", "INVx3", "INVx4", "INVx5", "INVx6", "INVx8", "INVx11",
             "INVx13", "CKINVDCx5p33", "CKINVDCx6p67", "CKINVDCx8", "CKINVDCx9p33", "CKINVDCx10", "CKINVDCx11",
             "CKINVDCx12", "CKINVDCx14", "CKINVDCx16", "CKINVDCx20"}

# QN = !(SE ? SI : D) at the clock edge
SCAN_FLOPS = {"SDFHx1", "SDFHx2", "SDFHx3", "SDFHx4", "SDFLx1", "SDFLx2", "SDFLx3", "SDFLx4"}

# Output pin names of every standard cell in the ASAP7 Liberty files. A pin of any other cell on
# a net of the scan_en path might be a driver, so it fails the proof.
LIBRARY_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

# pseudo cells for assign statements, from a net or from a constant
ASSIGN = "assign"
CONSTANT = "constant"

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=])
""", re.S | re.X)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "tri", "wand", "wor",
            "supply0", "supply1", "parameter", "localparam", "defparam", "always", "initial", "generate",
            "function", "task", "specify", "integer", "genvar"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.references = []


def tokens_of(text):
    """Tokens as (kind, text, line)."""
    tokens = []
    end = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != end:
            break
        end = match.end()
        if match.lastgroup in ("space", "comment"):
            line += match.group().count("\n")
        else:
            tokens.append((match.lastgroup, match.group(), line))
    if end != len(text):
        raise NetlistError(f"unparsed text at line {line}: {text[end:end + 40]!r}")
    return tokens


class Parser:
    def __init__(self, text):
        self.tokens = tokens_of(text)
        self.index = 0

    def line(self):
        return self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 1

    def fail(self, what):
        raise NetlistError(f"{what} at line {self.line()}")

    def peek(self):
        if self.index >= len(self.tokens):
            return None, None
        return self.tokens[self.index][:2]

    def take(self, kind=None, value=None):
        token_kind, token_value = self.peek()
        if token_kind is None:
            self.fail("unexpected end of file")
        if (kind and token_kind != kind) or (value and token_value != value):
            self.fail(f"expected {value or kind}, found {token_value!r}")
        self.index += 1
        return token_value

    def identifier(self):
        kind, value = self.peek()
        if kind == "escaped":
            self.index += 1
            return value[1:]
        if kind == "name" and value not in KEYWORDS:
            self.index += 1
            return value
        self.fail(f"expected a name, found {value!r}")

    def integer(self):
        return int(self.take("number"))

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.peek()[1] != "module":
                self.fail(f"unparsed statement {self.peek()[1]!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("name", "module")
        module = Module(self.identifier())
        self.take("symbol", "(")
        while self.peek()[1] != ")":
            if self.peek()[1] in ("input", "output", "inout"):
                self.fail("ANSI port declarations are not read")
            module.ports[self.identifier()] = None
            if self.peek()[1] == ",":
                self.take()
        self.take("symbol", ")")
        self.take("symbol", ";")

        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif value == "assign":
                self.assignment(module)
            elif kind in ("name", "escaped") and value not in KEYWORDS:
                self.instance(module)
            else:
                self.fail(f"unparsed statement {value!r}")

        for port, direction in module.ports.items():
            if direction is None:
                raise NetlistError(f"port {port} of {module.name} has no direction")
        return module

    def bounds(self):
        if self.peek()[1] != "[":
            return None
        self.take()
        high = self.integer()
        low = high
        if self.peek()[1] == ":":
            self.take()
            low = self.integer()
        self.take("symbol", "]")
        return high, low

    def declaration(self, module):
        keyword = self.take()
        if keyword != "wire" and self.peek()[1] == "wire":
            self.take()
        bounds = self.bounds()
        while True:
            name = self.identifier()
            if bounds:
                module.ranges[name] = bounds
            if keyword != "wire":
                if name not in module.ports:
                    self.fail(f"{keyword} {name} is not in the port list")
                module.ports[name] = keyword
            if self.take("symbol") == ";":
                break

    def expression(self):
        """Parsed references, each ('net', name, bounds) or ('constant', width)."""
        kind, value = self.peek()
        if value == "{":
            self.take()
            parts = []
            while True:
                parts.extend(self.expression())
                separator = self.take("symbol")
                if separator == "}":
                    return parts
                if separator != ",":
                    self.fail(f"unparsed concatenation at {separator!r}")
        if kind == "number":
            self.take()
            width, _, _ = value.partition("'")
            if not _:
                self.fail(f"unsized constant {value}")
            return [("constant", int(width) if width else 32)]
        name = self.identifier()
        return [("net", name, self.bounds())]

    def assignment(self, module):
        self.take("name", "assign")
        target = self.expression()
        self.take("symbol", "=")
        source = self.expression()
        self.take("symbol", ";")
        module.references.append((ASSIGN, target, source, self.line()))

    def instance(self, module):
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.fail(f"parameters of {cell} are not read")
        name = self.identifier()
        if name in module.cells:
            self.fail(f"instance {name} given twice")
        module.cells[name] = cell
        self.take("symbol", "(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(f"positional connection on {name}")
            self.take()
            pin = self.identifier()
            self.take("symbol", "(")
            expression = [] if self.peek()[1] == ")" else self.expression()
            self.take("symbol", ")")
            module.references.append((name, pin, expression, self.line()))
            if self.peek()[1] == ",":
                self.take()
        self.take("symbol", ")")
        self.take("symbol", ";")


def bits(module, expression):
    """Net bit names, most significant first, with None for a constant bit."""
    result = []
    for reference in expression:
        if reference[0] == "constant":
            result.extend([None] * reference[1])
            continue
        _, name, bounds = reference
        if bounds is None:
            bounds = module.ranges.get(name)
            if bounds is None:
                result.append(name)
                continue
        high, low = bounds
        step = -1 if high >= low else 1
        result.extend(f"{name}[{index}]" for index in range(high, low + step, step))
    return result


class Netlist:
    """Connectivity of one flat module: every net's connections as (instance, pin)."""

    def __init__(self, module):
        self.module = module
        self.cells = dict(module.cells)
        self.pins = {}
        self.nets = {}
        self.inputs = set()
        self.outputs = set()
        for port, direction in module.ports.items():
            for bit in bits(module, [("net", port, None)]):
                (self.inputs if direction == "input" else self.outputs).add(bit)

        for instance, pin, expression, line in module.references:
            if instance == ASSIGN:
                targets, sources = bits(module, pin), bits(module, expression)
                if len(targets) != len(sources):
                    raise NetlistError(f"assign of {len(sources)} bits to {len(targets)} at line {line}")
                for target, source in zip(targets, sources):
                    if target is None:
                        raise NetlistError(f"assign to a constant at line {line}")
                    name = f"{ASSIGN} {target}"
                    self.cells[name] = ASSIGN if source is not None else CONSTANT
                    self.connect(name, "Y", target)
                    self.connect(name, "A", source)
                continue
            nets = bits(module, expression)
            if len(nets) == 1:
                self.connect(instance, pin, nets[0])
            else:
                for offset, net in enumerate(nets):
                    self.connect(instance, f"{pin}[{len(nets) - 1 - offset}]", net)

    def connect(self, instance, pin, net):
        self.pins.setdefault(instance, {})[pin] = net
        if net is not None:
            self.nets.setdefault(net, []).append((instance, pin))

    def kind(self, instance):
        """The cell's library name without its Vt suffix, or None outside the library."""
        cell = self.cells[instance]
        if cell in (ASSIGN, CONSTANT):
            return cell
        match = LIBRARY_CELL.match(cell)
        return match.group(1) if match else None

    def describe(self, instance, pin):
        return f"{pin} of {instance} ({self.cells[instance]})"


def follow_scan_input(netlist, start):
    """Scan flops whose SI the bit reaches, and the connections that break the proof."""
    flops = []
    problems = []
    visited = set()
    pending = [(start, None, [])]
    while pending:
        net, driver, stages = pending.pop()
        if net in visited:
            problems.append(f"net {net} reached twice")
            continue
        visited.add(net)
        if net in netlist.outputs:
            problems.append(f"reaches output port {net} {through(stages)}")
        if net != start and net in netlist.inputs:
            problems.append(f"reaches input port {net} {through(stages)}")

        for instance, pin in netlist.nets.get(net, []):
            if (instance, pin) == driver:
                continue
            kind = netlist.kind(instance)
            if pin == "A" and (kind in BUFFERS or kind in INVERTERS or kind == ASSIGN):
                output = netlist.pins[instance].get("Y")
                if output is None:
                    problems.append(f"reaches {instance} ({netlist.cells[instance]}) with its output open")
                else:
                    pending.append((output, (instance, "Y"), stages + [instance]))
            elif pin == "SI" and kind in SCAN_FLOPS:
                flops.append((instance, stages))
            else:
                problems.append(f"reaches {netlist.describe(instance, pin)} {through(stages)}")
    return flops, problems


def trace_scan_enable(netlist, flop):
    """Stages from scan_en to the flop's SE pin and their inversions, or the reason there are none."""
    net = netlist.pins[flop].get("SE")
    if net is None:
        return None, f"SE of {flop} is open or tied to a constant"
    stages = []
    inversions = 0
    visited = set()
    while True:
        if net in visited:
            return None, f"SE of {flop} comes from a loop at net {net}"
        visited.add(net)

        drivers = [(None, net)] if net in netlist.inputs else []
        for instance, pin in netlist.nets.get(net, []):
            kind = netlist.kind(instance)
            if kind is None:
                return None, f"SE of {flop} shares net {net} with {netlist.describe(instance, pin)}, outside the library"
            if pin == "Y" or (kind not in (ASSIGN, CONSTANT) and pin in LIBRARY_OUTPUTS):
                drivers.append((instance, pin))
        if len(drivers) != 1:
            named = ", ".join(f"input {pin}" if instance is None else netlist.describe(instance, pin)
                              for instance, pin in drivers)
            return None, f"SE of {flop} has {len(drivers)} drivers on net {net}" + (f": {named}" if named else "")

        instance, pin = drivers[0]
        if instance is None:
            if net != "scan_en":
                return None, f"SE of {flop} comes from input {net}, not scan_en"
            if inversions % 2:
                return None, f"SE of {flop} is the inverse of scan_en ({inversions} inversions)"
            return (stages, inversions), None
        kind = netlist.kind(instance)
        if kind in BUFFERS or kind == ASSIGN:
            pass
        elif kind in INVERTERS:
            inversions += 1
        else:
            return None, f"SE of {flop} is driven by {netlist.describe(instance, pin)}"
        stages.insert(0, instance)
        net = netlist.pins[instance].get("A")
        if net is None:
            return None, f"SE of {flop} comes from {instance}, whose input is open or tied to a constant"


def through(stages):
    return "through " + ", ".join(stages) if stages else "directly"


def check_bit(netlist, bit):
    flops, problems = follow_scan_input(netlist, bit)
    if not flops:
        problems.append("no scan flop reached")
    reached = []
    for flop, stages in flops:
        enable, problem = trace_scan_enable(netlist, flop)
        if problem:
            problems.append(problem)
            continue
        enable_stages, inversions = enable
        reached.append(f"SI of {flop} ({netlist.cells[flop]}) {through(stages)}, SE from scan_en "
                       f"{through(enable_stages)} ({inversions} inversions)")
    if problems:
        print(f"FAIL  {bit}  " + "; ".join(problems))
        return False
    print(f"PASS  {bit}  " + "; ".join(reached))
    return True


def read_netlist(path, top):
    with open(path) as handle:
        modules = Parser(handle.read()).modules()
    if top not in modules:
        raise NetlistError(f"module {top} not found (found {', '.join(sorted(modules)) or 'none'})")
    module = modules[top]
    if module.ports.get("scan_en") != "input" or "scan_en" in module.ranges:
        raise NetlistError(f"{top} has no one-bit input scan_en")
    if module.ports.get("scan_in") != "input":
        raise NetlistError(f"{top} has no input scan_in")
    width = len(bits(module, [("net", "scan_in", None)]))
    if width != SCAN_IN_BITS:
        raise NetlistError(f"scan_in of {top} has {width} bits, not {SCAN_IN_BITS}")
    return Netlist(module)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the tile's final netlist, such as build/bp_tile/eco/results/7_timing_eco.v")
    parser.add_argument("--top", default="bp_tile")
    args = parser.parse_args()

    if not os.path.exists(args.netlist):
        print(f"FAIL  netlist {args.netlist} is missing")
        print("check_tile_scan_inputs: could not run")
        sys.exit(1)
    try:
        netlist = read_netlist(args.netlist, args.top)
    except NetlistError as error:
        print(f"FAIL  {args.netlist}: {error}")
        print("check_tile_scan_inputs: could not run")
        sys.exit(1)

    scan_inputs = bits(netlist.module, [("net", "scan_in", None)])
    failed = sum(not check_bit(netlist, bit) for bit in reversed(scan_inputs))
    print(f"check_tile_scan_inputs: {failed} of {len(scan_inputs)} scan_in bits failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
