#!/usr/bin/env python3
"""Changed registers and ports of a patched netlist against a base netlist, and the cones to copy.

Both netlists are simulated with the same random words on ports, register outputs and macro
outputs. A register is new when the base lacks it and changed when its D signature differs; an
output port is changed when its signature differs. Each changed cone is walked back from its
register or port, and stops at any net whose signature a base net shares. The result is a heuristic
only: sign-off's equivalence check on the final netlist is the proof.
"""

import argparse
import collections
import fnmatch
import glob
import gzip
import json
import random
import re
import subprocess
import sys
import tempfile
from pathlib import Path

WIDTH = 16384
GROUP = 4096
SOURCES = {}
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


# Liberty functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        pieces = re.split(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)
        for name, body in zip(pieces[1::2], pieces[2::2]):
            sequential = re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) is not None \
                or "clock_gating_integrated_cell" in body
            inputs, outputs = [], {}
            pins = re.split(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body)
            for pin, pin_body in zip(pins[1::2], pins[2::2]):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                direction = direction.group(1) if direction else ""
                function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction == "input":
                    inputs.append(pin)
                elif direction in ("output", "inout"):
                    outputs[pin] = function.group(1) if function else None
            cells[name] = {"sequential": sequential, "inputs": inputs, "outputs": outputs}
    return cells


def compile_function(text, inputs):
    """A Liberty function as a Python expression over the pin values p[...] and the mask M."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^']|\d", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand_start(token):
        return token is not None and (token in "!(" or re.match(r"\w", token) is not None)

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            result = f"({inner})"
        elif token in ("0", "1"):
            result = "0" if token == "0" else "M"
        elif token in inputs:
            result = f"p['{token}']"
        else:
            raise ValueError(f"function {text} names {token}, which is no input")
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def conjunction():
        result = primary()
        while peek() in ("*", "&") or operand_start(peek()):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = f"({result} ^ {conjunction()})"
        return result

    def either():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    expression = either()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return eval(f"lambda p, M: {expression}")


# netlists
def read_netlist(path, liberty_paths, work):
    """Yosys's JSON of a flat gate-level netlist, with the cells read from Liberty as black boxes."""
    script = "".join(f"read_liberty -lib -ignore_miss_func {lib}; " for lib in liberty_paths)
    target = Path(work) / (Path(path).stem + ".json")
    script += f"read_verilog {path}; hierarchy -top {{top}}; write_json {target}"
    return script, target


def load_module(path, top):
    modules = json.load(open(path))["modules"]
    if top not in modules:
        sys.exit(f"cone_match: no module {top} in {path}")
    return modules[top]


class Netlist:
    def __init__(self, module, cells, label):
        self.label = label
        self.ports = {}
        self.port_of_bit = {}
        for name, port in module["ports"].items():
            bits = port["bits"]
            for index, bit in enumerate(bits):
                key = f"{name}[{index}]" if len(bits) > 1 else name
                self.ports[key] = (port["direction"], bit)
                if not isinstance(bit, str):
                    self.port_of_bit.setdefault(bit, key)
        self.names = {}
        for name, entry in module["netnames"].items():
            bits = entry["bits"]
            for index, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                key = f"{name}[{index}]" if len(bits) > 1 or entry.get("upto") else name
                if bit not in self.names or (self.names[bit][0] and not entry["hide_name"]):
                    self.names[bit] = (entry["hide_name"], key)
        self.cells = module["cells"]
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.registers = {}
        for name, cell in self.cells.items():
            kind = cells.get(cell["type"])
            if kind is None:
                sys.exit(f"cone_match: {label} cell {name} is of type {cell['type']}, which no Liberty file holds")
            for pin, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(pin)
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        if bit in self.driver:
                            sys.exit(f"cone_match: {label} net {self.net_name(bit)} has two drivers")
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
            if kind["sequential"] and "D" in cell["connections"]:
                self.registers[register_key(name)] = name

    def net_name(self, bit):
        if bit in self.port_of_bit:
            return self.port_of_bit[bit]
        return self.names.get(bit, (1, f"bit{bit}"))[1]

    def pin_bit(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin, [])
        return bits[0] if bits else None


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


# simulation
def source_word(key, seed):
    generator = random.Random(f"{seed}:{key}")
    words = [generator.getrandbits(GROUP) for _ in range(3 * 4)]
    sparse = generator.random() < 0.5
    groups = [
        words[0],
        words[1] & words[2],
        words[3] | words[4],
        (words[5] & words[6] & words[7]) if sparse else (words[5] | words[6] | words[7]),
    ]
    return sum(group << (GROUP * index) for index, group in enumerate(groups))


class Simulator:
    def __init__(self, netlist, cells, seed):
        self.netlist = netlist
        self.cells = cells
        self.seed = seed
        self.mask = (1 << WIDTH) - 1
        self.values = {}
        self.support = {}
        self.functions = {}

    def source(self, bit, key):
        # Each source's support bit is shared by both netlists through SOURCES.
        self.values[bit] = source_word(key, self.seed)
        self.support[bit] = 1 << SOURCES.setdefault(key, len(SOURCES))

    def function(self, cell_type, pin):
        key = (cell_type, pin)
        if key not in self.functions:
            kind = self.cells[cell_type]
            text = kind["outputs"].get(pin)
            self.functions[key] = None if text is None else compile_function(text, kind["inputs"])
        return self.functions[key]

    def source_key(self, cell_name, pin):
        cell = self.netlist.cells[cell_name]
        if self.cells[cell["type"]]["sequential"]:
            return f"register:{register_key(cell_name)}/{pin}"
        return f"cell:{cell_name}/{pin}"

    def key(self, bit):
        """Signature and structural support of a net."""
        return (self.value(bit), 0 if isinstance(bit, str) else self.support[bit])

    def value(self, bit):
        if isinstance(bit, str):
            return self.mask if bit == "1" else 0
        if bit in self.values:
            return self.values[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                port = self.netlist.port_of_bit.get(current)
                direction = self.netlist.ports[port][0] if port else None
                # A net that nobody drives reads 0, as in sign-off's comparison.
                if direction == "input":
                    self.source(current, f"port:{port}")
                else:
                    self.values[current] = 0
                    self.support[current] = 0
                stack.pop()
                continue
            cell_name, pin = driver
            cell = self.netlist.cells[cell_name]
            function = None if self.cells[cell["type"]]["sequential"] else self.function(cell["type"], pin)
            if function is None:
                self.source(current, self.source_key(cell_name, pin))
                stack.pop()
                continue
            pending = []
            inputs = {}
            support = 0
            for name in self.cells[cell["type"]]["inputs"]:
                bits = cell["connections"].get(name, [])
                source = bits[0] if bits else "0"
                if isinstance(source, str) or source in self.values:
                    inputs[name] = self.value(source)
                    support |= self.support.get(source, 0)
                else:
                    pending.append(source)
            if pending:
                if len(stack) > 200000:
                    sys.exit(f"cone_match: {self.netlist.label} has a combinational loop near {cell_name}")
                stack.extend(pending)
                continue
            self.values[current] = function(inputs, self.mask) & self.mask
            self.support[current] = support
            stack.pop()
        return self.values[bit]


# clock root of a register's clock pin, through buffers and inverters
def clock_root(netlist, cells, bit):
    for _ in range(64):
        port = netlist.port_of_bit.get(bit)
        if port is not None:
            return port
        driver = netlist.driver.get(bit)
        if driver is None:
            return None
        cell = netlist.cells[driver[0]]
        inputs = cells[cell["type"]]["inputs"]
        if len(inputs) != 1:
            return None
        bit = netlist.pin_bit(driver[0], inputs[0])
    return None


def tcl_reference(reference):
    if "new" in reference:
        return f"{{new {{{reference['new']}}}}}"
    kind, name = next(iter(reference["base"].items()))
    return f"{{{kind} {{{name}}}}}"


def tcl_patch(patch):
    """The patch as calls of eco_net, eco_cell, eco_register and eco_port for the database step."""
    lines = ["# generated by flow/eco/cone_match.py"]
    lines += [f"eco_net {net}" for net in patch["nets"]]
    for cell in patch["cells"]:
        pins = " ".join(f"{{{pin} {tcl_reference(reference)}}}" for pin, reference in sorted(cell["pins"].items()))
        lines.append(f"eco_cell {{{cell['name']}}} {cell['master']} {{{cell.get('clock') or ''}}} {{{pins}}}")
    for register in patch["registers"]:
        lines.append(f"eco_register {{{register['name']}}} {tcl_reference(register['D'])}")
    for port in patch["ports"]:
        lines.append(f"eco_port {{{port['port']}}} {tcl_reference(port['net'])}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--base", required=True, help="gate-level Verilog of the base database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, type=Path, help="the patch, as JSON")
    parser.add_argument("--summary", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ignore-port", nargs="*", default=[],
                        help="output ports left out of the comparison, such as the scan outputs that layout connects")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    modules = {}
    with tempfile.TemporaryDirectory() as work:
        for label, path in (("base", args.base), ("patched", args.patched)):
            script, target = read_netlist(path, args.liberty, work)
            script = script.replace("{top}", args.top)
            result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
            if result.returncode != 0:
                sys.exit(f"cone_match: yosys could not read {path}: {result.stderr.strip()[-400:]}")
            modules[label] = load_module(target, args.top)
    base = Netlist(modules["base"], cells, "base")
    patched = Netlist(modules["patched"], cells, "patched")
    if sorted(base.ports) != sorted(patched.ports):
        sys.exit("cone_match: the netlists differ in their ports")

    base_sim = Simulator(base, cells, args.seed)
    patched_sim = Simulator(patched, cells, args.seed)

    # changed registers and ports
    # A cone that reads a new register has changed, however rarely that register is selected: the
    # random words alone can miss a decode such as one address among 1,024.
    for name in patched.registers.values():
        patched_sim.value(patched.pin_bit(name, "D"))
    outputs = [port for port, (direction, _) in sorted(patched.ports.items())
               if direction == "output" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in args.ignore_port)]
    for port in outputs:
        patched_sim.value(patched.ports[port][1])
    new_sources = 0
    for key, index in SOURCES.items():
        if key.startswith("register:") and key[len("register:"):].rsplit("/", 1)[0] not in base.registers:
            new_sources |= 1 << index

    def changed(patched_bit, base_bit):
        value, support = patched_sim.key(patched_bit)
        return value != base_sim.value(base_bit) or support & new_sources != 0

    new_registers, changed_registers = [], []
    for key, name in sorted(patched.registers.items()):
        if key not in base.registers:
            new_registers.append(name)
        elif changed(patched.pin_bit(name, "D"), base.pin_bit(base.registers[key], "D")):
            changed_registers.append(name)
    changed_ports = [port for port in outputs if changed(patched.ports[port][1], base.ports[port][1])]
    redriven = {base.ports[port][1] for port in changed_ports}

    # base nets by signature
    # Constant nets and the nets of changed ports are left out: the first would catch rare
    # functions, and the second get a new driver. Of the nets that carry one signal, a buffer's
    # output is taken first, so that a new cone loads a repeater and not the gate ahead of the
    # repeaters, which may lie on a base path with little slack. Hold delay cells come last.
    def preference(bit):
        driver = base.driver.get(bit)
        if driver is None:
            return (2, base.net_name(bit))
        cell_type = base.cells[driver[0]]["type"]
        if re.match(r"^BUF", cell_type):
            return (0, base.net_name(bit))
        return (3 if re.match(r"^(HB|INV)", cell_type) else 1, base.net_name(bit))

    by_signature = {}
    for bit in sorted(set(base.driver) | set(base.port_of_bit), key=preference):
        if isinstance(bit, str) or bit in redriven:
            continue
        if bit in base.port_of_bit and base.ports[base.port_of_bit[bit]][0] == "output":
            continue
        key = base_sim.key(bit)
        if key[0] in (0, base_sim.mask):
            continue
        by_signature.setdefault(key, bit)

    # cones
    new_cells = {}
    new_nets = {}
    matched = {}

    def reference(bit):
        if isinstance(bit, str):
            tie = f"eco_tie_{'hi' if bit == '1' else 'lo'}_{len(new_cells)}"
            net = f"eco_net_{len(new_nets)}"
            new_nets[net] = tie
            master = "TIEHIx1_ASAP7_75t_R" if bit == "1" else "TIELOx1_ASAP7_75t_R"
            new_cells[tie] = {"master": master, "pins": {"H" if bit == "1" else "L": {"new": net}}}
            return {"new": net}
        if bit in matched:
            return matched[bit]
        key = patched_sim.key(bit)
        if key in by_signature:
            base_bit = by_signature[key]
            port = base.port_of_bit.get(base_bit)
            matched[bit] = {"base": {"port": port} if port else {"net": base.net_name(base_bit)}}
            return matched[bit]
        driver = patched.driver.get(bit)
        if driver is None:
            sys.exit(f"cone_match: patched net {patched.net_name(bit)} has no driver and no base match")
        net = f"eco_net_{len(new_nets)}"
        new_nets[net] = bit
        matched[bit] = {"new": net}
        copy_cell(driver[0])
        return matched[bit]

    def copy_cell(name):
        if name in new_cells:
            return
        cell = patched.cells[name]
        kind = cells[cell["type"]]
        entry = {"master": cell["type"], "pins": {}, "patched": name}
        new_cells[name] = entry
        if kind["sequential"]:
            entry["register"] = True
            entry["clock"] = clock_root(patched, cells, patched.pin_bit(name, "CLK"))
            data_pins = ["D"]
        else:
            data_pins = list(kind["inputs"])
        for pin, bits in cell["connections"].items():
            if not bits:
                continue
            if pin in kind["outputs"]:
                # A second output that the base already has is left on a net of its own.
                bit = bits[0]
                if bit not in matched or "base" in matched[bit]:
                    net = f"eco_net_{len(new_nets)}"
                    new_nets[net] = bit
                    matched.setdefault(bit, {"new": net})
                    entry["pins"][pin] = {"new": net}
                else:
                    entry["pins"][pin] = matched[bit]
        for pin in data_pins:
            bits = cell["connections"].get(pin, [])
            entry["pins"][pin] = reference(bits[0] if bits else "0")

    for name in new_registers:
        copy_cell(name)
    register_changes = []
    for name in changed_registers:
        bit = patched.pin_bit(name, "D")
        register_changes.append({"name": base.registers[register_key(name)], "D": reference(bit)})
    port_changes = []
    for port in changed_ports:
        port_changes.append({"port": port, "net": reference(patched.ports[port][1])})

    # Registers that were already new are named as in the patched netlist; other cells get a prefix.
    cell_list = []
    for name, entry in new_cells.items():
        final = name if entry.get("register") else "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")
        cell_list.append({"name": final, **entry})
    patch = {
        "cells": cell_list,
        "nets": sorted(new_nets, key=lambda net: int(net.rsplit("_", 1)[1])),
        "registers": register_changes,
        "ports": port_changes,
    }
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps(patch, indent=1) + "\n")
    args.out.with_suffix(".tcl").write_text(tcl_patch(patch))

    masters = collections.Counter(entry["master"] for entry in cell_list)
    boundary = collections.Counter("port" if "port" in ref["base"] else "net"
                                   for ref in matched.values() if "base" in ref)
    lines = [
        f"patched netlist: {len(patched.cells)} cells, {len(patched.registers)} registers",
        f"base netlist: {len(base.cells)} cells, {len(base.registers)} registers",
        f"new registers: {len(new_registers)}",
        *[f"  {name} (clock {new_cells[name].get('clock')})" for name in new_registers],
        f"changed registers: {len(changed_registers)}",
        *[f"  {name}" for name in changed_registers],
        f"changed output ports: {len(changed_ports)}",
        *[f"  {port}" for port in changed_ports],
        f"new cells: {len(cell_list)} ({len(cell_list) - len(new_registers)} combinational)",
        *[f"  {master} {count}" for master, count in sorted(masters.items())],
        f"new nets: {len(new_nets)}",
        f"cone inputs taken from the base: {boundary['net']} nets, {boundary['port']} ports",
    ]
    args.summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
