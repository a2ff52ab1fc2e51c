#!/usr/bin/env python3
"""Scan shift through every chain of a gate-level netlist, simulated with cell models from the Liberty files."""

import argparse
import glob
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "../.."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBRARY = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
LIBRARY_GROUPS = ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"]
FLAVORS = ["LVT", "RVT", "SLVT"]
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
# chain lines of the tile's chain report, and of the cluster's place log
HEADERS = [re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s*$"),
           re.compile(r"^scan: chain (\d+) \((\S+)\) has (\d+) flops")]
PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;\s]+)\s*;")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)$")


class Failure(Exception):
    pass


def fail(text):
    raise Failure(text)


# netlist reading
def write_netlist(database, work):
    """Writes the Verilog of an OpenROAD database into the work folder."""
    if not os.path.exists(database):
        fail(f"no database {database}")
    folder, name = os.path.split(os.path.splitext(database)[0])
    if os.path.basename(folder) == "results":
        folder = os.path.dirname(folder)
    # a timing ECO's results lie one folder deeper, in the level's eco/
    if os.path.basename(folder) == "eco":
        folder = os.path.dirname(folder)
    stem = f"{os.path.basename(folder)}_{name}"
    netlist = os.path.join(work, f"{stem}.v")
    script = os.path.join(work, f"{stem}.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.exists(netlist):
        fail(f"openroad could not write {netlist}: {(result.stdout + result.stderr).strip()[-300:]}")
    return netlist


def read_modules(paths):
    modules = {}
    for path in paths:
        if not os.path.exists(path):
            fail(f"no netlist {path}")
        name = None
        for line in open(path):
            if name is None:
                found = re.match(r"^\s*module\s+(\S+?)\s*[(;]", line)
                if found:
                    name = found.group(1)
                    modules[name] = {"ports": {}, "instances": [], "file": path}
                continue
            if re.match(r"^\s*endmodule", line):
                name = None
                continue
            port = PORT.match(line)
            if port:
                direction, msb, lsb, port_name = port.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                modules[name]["ports"][port_name] = (direction, width)
                continue
            instance = INSTANCE.match(line)
            if instance and instance.group(1) not in ("assign", "wire", "module", "input", "output", "inout", "reg"):
                modules[name]["instances"].append((instance.group(1), instance.group(2).strip(),
                                                   instance.group(3).strip() != ");"))
    if not modules:
        fail("the netlists hold no module")
    return modules


def count_scan_flops(modules, name, memo):
    if name in memo:
        return memo[name]
    total = 0
    for cell, _, _ in modules[name]["instances"]:
        if cell in modules:
            total += count_scan_flops(modules, cell, memo)
        elif SCAN_FLOP.match(cell):
            total += 1
    memo[name] = total
    return total


def leaf_cells(modules, name, seen=None):
    seen = set() if seen is None else seen
    cells = {}
    if name in seen:
        return cells
    seen.add(name)
    for cell, _, connected in modules[name]["instances"]:
        if cell in modules:
            for child, child_connected in leaf_cells(modules, cell, seen).items():
                cells[child] = cells.get(child, False) or child_connected
        else:
            cells[cell] = cells.get(cell, False) or connected
    return cells


# chain lengths
def read_report(path, chains, offsets):
    if not os.path.exists(path):
        fail(f"no chain report {path}")
    found = 0
    for line in open(path):
        header = next((match for match in (pattern.match(line) for pattern in HEADERS) if match), None)
        if not header:
            continue
        bit, clock, length = int(header.group(1)), header.group(2), int(header.group(3))
        for offset in offsets:
            if bit + offset in chains:
                fail(f"chain {bit + offset} is given twice")
            chains[bit + offset] = (clock, length)
        found += 1
    if found == 0:
        fail(f"{path} holds no 'chain N clock length' line")


# cell models
def strip_cells(text, names):
    """Drops every cell group whose name matches, by brace counting."""
    kept = []
    position = 0
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        if match.start() < position or not names.match(match.group(1)):
            continue
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        kept.append(text[position:match.start()])
        position = index + 1
    kept.append(text[position:])
    return "".join(kept)


def build_models(folder):
    """Writes cells.v from the TT Liberty files, unless it is already there."""
    models = os.path.join(folder, "cells.v")
    if os.path.exists(models):
        return models
    os.makedirs(folder, exist_ok=True)
    sources = []
    clock_gates = set()
    for group in LIBRARY_GROUPS:
        for flavor in FLAVORS:
            matches = sorted(glob.glob(os.path.join(LIBRARY, f"asap7sc7p5t_{group}_{flavor}_TT_nldm_*.lib*")))
            if len(matches) != 1:
                fail(f"expected one {group} {flavor} TT Liberty file in {LIBRARY}, found {len(matches)}")
            opener = gzip.open if matches[0].endswith(".gz") else open
            with opener(matches[0], "rt") as handle:
                text = handle.read()
            clock_gates.update(re.findall(r"cell\s*\(\s*\"?(ICG\w+)\"?\s*\)", text))

            # read_liberty stops at the clock gates' state_function, so they get models of their own below.
            target = os.path.join(folder, f"{group}_{flavor}.lib")
            with open(target, "w") as handle:
                handle.write(strip_cells(text, CLOCK_GATE))
            sources.append(target)

    script = " ".join(f"read_liberty {source};" for source in sources)
    generated = os.path.join(folder, "liberty_cells.v")
    result = subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {generated}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys read_liberty failed: {result.stderr.strip()[-400:]}")

    with open(models + ".part", "w") as handle:
        handle.write("// Cell models generated by tests/scan_shift/run.py from the kit's TT Liberty files\n\n")
        with open(generated) as source:
            handle.write(source.read())
        for name in sorted(clock_gates):
            handle.write(clock_gate_model(name))
    os.replace(models + ".part", models)
    return models


def clock_gate_model(name):
    # latch_posedge_precontrol: the enable latch is open while CLK is low
    return f"""
module {name} (CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def stub_models(modules, top, models, extra_sources):
    """Empty modules for cells without signal pins (taps, fillers); any other unknown cell stops the run."""
    known = set(modules)
    for path in [models] + extra_sources:
        known.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    stubs = []
    for cell, connected in sorted(leaf_cells(modules, top).items()):
        if cell in known:
            continue
        if connected:
            fail(f"no model for cell {cell}")
        stubs.append(f"module {cell} ();\nendmodule\n")
    return "".join(stubs)


# bench
def write_bench(path, modules, top, chains, clocks, resets, cycles, pattern_file, trace_file):
    ports = modules[top]["ports"]
    width = max(chains) + 1
    declarations = []
    connections = []
    for name, (direction, bits) in ports.items():
        vector = f"[{bits - 1}:0] " if bits > 1 else ""
        declarations.append(f"  logic {vector}{name};")
        connections.append(f"    .{name}({name})")
        if direction != "input" or name == "scan_in" or name in clocks:
            continue
        value = "1'b1" if name == "scan_en" or name in resets else "'0"
        declarations.append(f"  assign {name} = {value};")
    clock_lines = "\n".join(f"  assign {clock} = clock;" for clock in clocks)
    joined = ",\n".join(connections)
    text = f"""// Scan shift bench generated by tests/scan_shift/run.py
`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CYCLES = {cycles};

{chr(10).join(declarations)}

  logic clock = 1'b0;
{clock_lines}

  {top} dut (
{joined}
  );

  logic [{width - 1}:0] pattern [CYCLES];
  integer trace;

  // Inputs change and outputs are sampled at the falling edge, away from the shifting edge.
  initial begin
    $readmemh("{pattern_file}", pattern);
    trace = $fopen("{trace_file}", "w");
    scan_in = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      $fdisplay(trace, "%b", scan_out);
      scan_in = pattern[cycle][{ports['scan_in'][1] - 1}:0];
    end
    $fclose(trace);
    $finish;
  end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


# analysis
def read_trace(path, width, cycles):
    if not os.path.exists(path):
        fail(f"the simulation wrote no trace {path}")
    lines = [line.strip() for line in open(path) if line.strip()]
    if len(lines) != cycles:
        fail(f"the trace holds {len(lines)} cycles, not {cycles}")
    trace = []
    for line in lines:
        if len(line) != width or any(bit not in "01xzXZ" for bit in line):
            fail(f"unparsed trace line '{line[:60]}'")
        trace.append(line[::-1])
    return trace


def delays(sent, seen, window):
    """Every delay and polarity at which seen repeats sent over at least window cycles."""
    found = []
    for delay in range(1, len(seen) - window + 1):
        for invert in (0, 1):
            if all(seen[cycle] == str(sent[cycle - delay] ^ invert) for cycle in range(delay, len(seen))):
                found.append((delay, invert))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True,
                        help="gate-level Verilog or an OpenROAD database, repeatable")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", action="append", default=[],
                        help="chain report with 'chain N clock length' lines, repeatable")
    parser.add_argument("--tile-report", help="a tile's chain report, applied to chains 4t+k of TILES tiles")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--tile-chains", type=int, default=4)
    parser.add_argument("--reset", action="append", default=[], help="reset port held high, repeatable")
    parser.add_argument("--extra", type=int, default=128, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/scan_shift"))
    parser.add_argument("--cells", default=os.path.join(ROOT, "build/checks/cells"),
                        help="folder of the generated cell models, kept between runs")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    passed = failed = 0
    try:
        for tool in ("yosys", "verilator"):
            if shutil.which(tool) is None:
                fail(f"{tool} is not on the path")
        netlists = [write_netlist(os.path.abspath(path), work) if path.endswith(".odb") else os.path.abspath(path)
                    for path in args.netlist]
        modules = read_modules(netlists)
        if args.top not in modules:
            fail(f"no module {args.top} in the netlists")
        ports = modules[args.top]["ports"]
        for name in ("scan_en", "scan_in", "scan_out"):
            if name not in ports:
                fail(f"{args.top} has no port {name}")
        width = ports["scan_out"][1]
        if ports["scan_in"][1] != width:
            fail("scan_in and scan_out differ in width")

        # expected lengths
        chains = {}
        for path in args.report:
            read_report(path, chains, [0])
        if args.tile_report:
            offsets = [tile * args.tile_chains for tile in range(args.tiles)]
            read_report(args.tile_report, chains, offsets)
        missing = [bit for bit in range(width) if bit not in chains]
        extra = [bit for bit in chains if bit >= width]
        if missing or extra:
            fail(f"the reports give no length for chains {missing} or give chains {extra} beyond scan_out")
        flops = count_scan_flops(modules, args.top, {})
        listed = sum(length for _, length in chains.values())
        if flops != listed:
            fail(f"the netlist holds {flops} scan flops and the reports list {listed}")
        clocks = sorted({clock for clock, _ in chains.values()})
        for clock in clocks:
            if clock not in ports or ports[clock][0] != "input":
                fail(f"chain clock {clock} is not an input of {args.top}")
        resets = args.reset or [name for name in ports if re.match(r"^(\w+_)?rst_n$", name)]
        for reset in resets:
            if reset not in ports:
                fail(f"no reset port {reset}")

        # models and bench
        models = build_models(os.path.abspath(args.cells))
        memory = os.path.join(ROOT, "sim/fakeram7_128x64.sv")
        stubs = stub_models(modules, args.top, models, [memory])
        stub_file = os.path.join(work, "stubs.v")
        with open(stub_file, "w") as handle:
            handle.write(stubs)

        longest = max(length for _, length in chains.values())
        cycles = longest + args.extra
        generator = random.Random(args.seed)
        sent = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(width)]
        pattern_file = os.path.join(work, "pattern.hex")
        with open(pattern_file, "w") as handle:
            for cycle in range(cycles):
                word = sum(sent[bit][cycle] << bit for bit in range(width))
                handle.write(f"{word:x}\n")
        trace_file = os.path.join(work, "trace.txt")
        if os.path.exists(trace_file):
            os.remove(trace_file)
        bench = os.path.join(work, "scan_shift_tb.sv")
        write_bench(bench, modules, args.top, chains, clocks, resets, cycles, pattern_file, trace_file)

        # Verilator is two-state, so a cut or crossed chain shows up as a wrong delay or as no match.
        # DFG and the C++ optimizer are off, because the run itself is short and DFG alone took
        # about 11 of the 13.5 minutes that the cluster's build took with it.
        objects = os.path.join(work, "obj")
        command = ["verilator", "--binary", "--timing", "-fno-dfg", "--top-module", "scan_shift_tb",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                   "-j", str(args.threads), "--Mdir", objects, "-CFLAGS", "-O0",
                   bench, models, memory, stub_file, *netlists]
        compiled = time.time()
        result = subprocess.run(command, capture_output=True, text=True, cwd=work, timeout=3600)
        with open(os.path.join(work, "build.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        if result.returncode != 0:
            errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
            fail(f"verilator failed: {' | '.join(errors[:3]) or 'see build.log'}")
        compiled = time.time() - compiled
        simulated = time.time()
        result = subprocess.run([os.path.join(objects, "Vscan_shift_tb")], capture_output=True, text=True,
                                cwd=work, timeout=600)
        with open(os.path.join(work, "run.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        if result.returncode != 0:
            fail(f"the simulation stopped with exit {result.returncode}; see run.log")
        simulated = time.time() - simulated

        # delay of each chain
        trace = read_trace(trace_file, width, cycles)
        print(f"{args.top}: {flops} scan flops in {width} chains, {cycles} shift cycles, "
              f"compile {compiled:.0f} s, simulation {simulated:.1f} s")
        for bit in range(width):
            clock, length = chains[bit]
            expected = (length, length % 2)
            seen = "".join(line[bit] for line in trace)
            found = delays(sent[bit], seen, args.extra // 2)
            measured = ", ".join(f"{delay}{' inverted' if invert else ''}" for delay, invert in found) or "none"
            good = found == [expected]
            print(f"{'PASS' if good else 'FAIL'}  chain {bit:2d} on {clock:8s} length {length:5d}"
                  f"{' inverting' if length % 2 else '          '}  pattern seen after: {measured}")
            passed += good
            failed += not good
    except Failure as problem:
        print(f"FAIL  {problem}")
        failed += 1
    except subprocess.TimeoutExpired as expired:
        print(f"FAIL  {os.path.basename(str(expired.cmd[0]))} timed out after {expired.timeout} s")
        failed += 1
    print(f"run time {time.time() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
