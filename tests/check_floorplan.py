#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level, from its databases and flow settings."""

import argparse
import os
import re
import subprocess
import sys
import tomllib

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

# starting utilization of the tile, in percent
STARTING_UTILIZATION = 52.0
ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
FLOPS = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDFH")


class Checks:
    def __init__(self):
        self.failed = 0
        self.lines = []

    def item(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name:24s} {detail}")
        print(self.lines[-1])
        self.failed += not passed


def flow_settings(config, tech_dir, names, overrides):
    command = ["make", "-s", "-f", f"{FLOW_HOME}/Makefile", f"DESIGN_CONFIG={config}", f"TECH_DIR={tech_dir}",
               *overrides]
    output = subprocess.run(command + [f"print-{name}" for name in names], capture_output=True, text=True,
                            cwd=ROOT, check=True).stdout
    values = dict(line.split(": ", 1) for line in output.splitlines() if ": " in line)
    missing = [name for name in names if name not in values]
    if missing:
        sys.exit(f"check_floorplan: the flow settings lack {' '.join(missing)}")
    return values


def load(path):
    if not os.path.exists(path):
        sys.exit(f"check_floorplan: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return microns(block, box.xMax() - box.xMin()) * microns(block, box.yMax() - box.yMin())


def counted(master):
    return not (master.isBlock() or master.isFiller() or master.isEndCap() or master.getType() == "CORE_WELLTAP")


def utilization(block):
    core = area(block, block.getCoreArea())
    used = sum(area(block, inst.getBBox()) for inst in block.getInsts() if not inst.getMaster().isFiller())
    return 100.0 * used / core


def driver(net):
    for pin in net.getITerms():
        if pin.isOutputSignal():
            return pin
    return None


def through_buffers(net):
    """The net behind any chain of buffers that drives this one, and the inversions on the way."""
    inversions = 0
    # Repair builds wide nets such as scan_en as chains of buffers, 67 deep in the cluster.
    for _ in range(1024):
        pin = driver(net) if net else None
        if pin is None:
            return net, inversions
        name = pin.getInst().getMaster().getName()
        if not re.match(r"^(BUF|INV|CKINV)", name):
            return net, inversions
        inversions += name.startswith(("INV", "CKINV"))
        net = pin.getInst().findITerm("A").getNet()
    return net, inversions


def loads_ahead(net):
    """Input pins reached from a net through buffers and inverters."""
    pins = []
    for pin in net.getITerms():
        if not pin.isInputSignal():
            continue
        name = pin.getInst().getMaster().getName()
        if re.match(r"^(BUF|INV|CKINV)", name):
            pins += loads_ahead(pin.getInst().findITerm("Y").getNet())
        else:
            pins.append(pin)
    return pins


def ports_ahead(net):
    ports = [term.getName() for term in net.getBTerms()]
    for pin in net.getITerms():
        if pin.isInputSignal() and re.match(r"^(BUF|INV|CKINV)", pin.getInst().getMaster().getName()):
            ports += ports_ahead(pin.getInst().findITerm("Y").getNet())
    return ports


def check_layers(checks, settings, signoff):
    top = settings["MAX_ROUTING_LAYER"]
    checks.item("routing layers", top == signoff["routing"]["top_layer"] and settings["MIN_ROUTING_LAYER"] == "M2",
                f"M2 to {top} in the flow, {signoff['routing']['top_layer']} in sign-off")


def check_pins(checks, block, top_layer, groups):
    die = block.getDieArea()
    layers = {layer.getName(): layer.getRoutingLevel() for layer in block.getTech().getLayers()}
    off_edge = []
    too_high = []
    along = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        pins = term.getBPins()
        boxes = [box for pin in pins for box in pin.getBoxes()]
        if not boxes:
            off_edge.append(term.getName())
            continue
        box = boxes[0]
        if box.yMin() != die.yMin() or box.xMin() < die.xMin() or box.xMax() > die.xMax():
            off_edge.append(term.getName())
        if layers[box.getTechLayer().getName()] > layers[top_layer]:
            too_high.append(term.getName())
        along.append((box.xMin(), term.getName()))
    checks.item("pins on bottom edge", not off_edge, f"{len(along)} pins, off the edge: {off_edge[:5]}")
    checks.item("pin layers", not too_high, f"above {top_layer}: {too_high[:5]}")

    # Each interface must form one run along the edge.
    runs = []
    for _, name in sorted(along):
        group = next((label for label, pattern in groups if re.match(pattern, name)), None)
        if group is None:
            runs.append(name)
        elif not runs or runs[-1] != group:
            runs.append(group)
    split = sorted({label for label in runs if runs.count(label) > 1})
    checks.item("pin groups", len(runs) == len(set(runs)) == len(groups),
                f"order {' '.join(runs[:12])}; split: {split}")


def track_pattern(block, layer, axis):
    grid = block.findTrackGrid(block.getTech().findLayer(layer))
    origin, count, step = grid.getGridPatternX(0) if axis == "x" else grid.getGridPatternY(0)
    return origin, step


def check_tile_macros(checks, block):
    # Macros move down and inwards by less than a track pitch to put their pins on the tracks.
    m4_origin, pitch = track_pattern(block, "M4", "y")
    m5_origin, m5_step = track_pattern(block, "M5", "x")
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    columns = {0: [], 1: []}
    wrong = []
    for inst in macros:
        match = re.search(r"u_bank_([ab])([01])([01])(/|$)", inst.getName())
        if not match:
            wrong.append(inst.getName())
            continue
        buffer, view, word = match.group(1), int(match.group(2)), int(match.group(3))
        box = inst.getBBox()
        orient = inst.getOrient()
        if view == 0 and (not 0 <= box.xMin() - core.xMin() < pitch or orient != "MY"):
            wrong.append(f"{inst.getName()} at x {microns(block, box.xMin()):.3f} {orient}")
        if view == 1 and (not 0 <= core.xMax() - box.xMax() < pitch or orient != "R0"):
            wrong.append(f"{inst.getName()} at x {microns(block, box.xMax()):.3f} {orient}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            wrong.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
        columns[view].append((box.yMax(), box.yMin(), 2 * word + (buffer == "b"), inst.getName()))
    checks.item("SRAM columns", len(macros) == 8 and not wrong,
                f"{len(macros)} SRAMs; even views flush left (MY), odd flush right (R0); wrong: {wrong[:4]}")

    gaps = []
    for view, column in columns.items():
        column.sort(reverse=True)
        top = None
        for slot, (high, low, expected, name) in enumerate(column):
            flush = 0 <= core.yMax() - high < pitch if top is None else high == top - pitch
            if not flush or expected != slot:
                gaps.append(name)
            top = low
    checks.item("SRAM stacks", not gaps, f"from the top edge down, one M4 pitch apart, words 0 then 1; wrong: {gaps[:4]}")

    # Pin centres on M4 tracks and at least a quarter pitch from the M5 tracks, for the router's access.
    off_track = []
    for inst in macros:
        for pin in inst.getITerms():
            if pin.getSigType() in ("POWER", "GROUND"):
                continue
            box = pin.getBBox()
            center_x = (box.xMin() + box.xMax()) // 2
            center_y = (box.yMin() + box.yMax()) // 2
            to_m5 = (center_x - m5_origin) % m5_step
            if (center_y - m4_origin) % pitch or min(to_m5, m5_step - to_m5) < m5_step // 4:
                off_track.append(f"{inst.getName()}/{pin.getMTerm().getName()}")
    checks.item("SRAM pin tracks", not off_track, f"pins off the M4 tracks or near an M5 track: {len(off_track)} "
                f"{off_track[:3]}")
    return macros


def check_keepouts(checks, block, macros, halo):
    margin = int(halo * block.getDbUnitsPerMicron())
    inside = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in macros:
            keep = macro.getBBox()
            if (box.xMax() > keep.xMin() - margin and box.xMin() < keep.xMax() + margin
                    and box.yMax() > keep.yMin() - margin and box.yMin() < keep.yMax() + margin):
                inside.append(inst.getName())
                break
    checks.item("keep-outs", not inside, f"cells within {halo} um of an SRAM: {len(inside)} {inside[:3]}")


def check_scan(checks, block, enable, chains, stitched):
    flops = [inst for inst in block.getInsts() if FLOPS.match(inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not SCAN_FLOP.match(inst.getMaster().getName())]
    checks.item("scan flops", flops and not plain, f"{len(flops)} flops, not scan flops: {plain[:3]}")

    enable_term = block.findBTerm(enable)
    off_enable = []
    for inst in flops + [i for i in block.getInsts() if i.getMaster().getName().startswith("ICG")]:
        pin = inst.findITerm("SE")
        net = pin.getNet() if pin else None
        root, inversions = through_buffers(net)
        if root is None or enable_term is None or enable_term.getNet() is None \
                or root.getName() != enable_term.getNet().getName() or inversions % 2:
            off_enable.append(inst.getName())
    checks.item("scan enable", not off_enable, f"SE pins not on {enable}: {len(off_enable)} {off_enable[:3]}")
    gates = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    checks.item("clock gate", len(gates) >= 1, f"{len(gates)} ICG kept: {gates[:2]}")
    if not stitched:
        return

    # walk each chain from scan_in to scan_out
    on_chain = {}
    lengths = []
    problems = []
    for bit in chains:
        term = block.findBTerm(f"scan_in[{bit}]")
        net = term.getNet() if term else None
        length = 0
        while net is not None:
            scan_inputs = [pin for pin in loads_ahead(net) if pin.getMTerm().getName() == "SI"]
            if not scan_inputs:
                break
            if len(scan_inputs) > 1:
                problems.append(f"chain {bit} forks at {net.getName()}")
                break
            inst = scan_inputs[0].getInst()
            if inst.getName() in on_chain:
                problems.append(f"{inst.getName()} on chains {on_chain[inst.getName()]} and {bit}")
                break
            on_chain[inst.getName()] = bit
            length += 1
            net = inst.findITerm("QN").getNet()
        if net is None or f"scan_out[{bit}]" not in ports_ahead(net):
            problems.append(f"chain {bit} does not reach scan_out[{bit}]")
        lengths.append(length)
    missing = [inst.getName() for inst in flops if inst.getName() not in on_chain]
    balanced = lengths and max(lengths) - min(lengths) <= 1
    checks.item("scan chains", not problems and not missing and balanced,
                f"lengths {lengths}, flops off the chains {len(missing)} {missing[:2]}; {problems[:2]}")


def check_slvt(checks, block, cap):
    cells = [inst for inst in block.getInsts() if counted(inst.getMaster())]
    slvt = sum(inst.getMaster().getName().endswith("_SL") for inst in cells)
    share = 100.0 * slvt / max(len(cells), 1)
    checks.item("SLVT share", share <= cap, f"{slvt} of {len(cells)} instances, {share:.1f}% against {cap}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["bp_tile"])
    parser.add_argument("--results", required=True, help="folder with 2_floorplan.odb and 3_place.odb")
    parser.add_argument("--placed", help="placed database, default RESULTS/3_place.odb")
    parser.add_argument("--tech", default=os.path.join(ROOT, "build", "tech"))
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE, as on make's command line")
    parser.add_argument("--report", help="file for a copy of the results")
    args = parser.parse_args()

    checks = Checks()
    config = os.path.join(ROOT, "flow", args.level, "config.mk")
    with open(os.path.join(ROOT, "signoff", f"{args.level}.toml"), "rb") as handle:
        signoff = tomllib.load(handle)
    with open(os.path.join(ROOT, signoff["include"]), "rb") as handle:
        signoff.update(tomllib.load(handle))
    settings = flow_settings(config, args.tech, ["MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER", "TILE_UTILIZATION",
                                                 "MACRO_ROWS_HALO_X", "SCAN_ENABLE_PORT", "SCAN_CHAINS"], args.setting)
    tech = {}
    with open(os.path.join(args.tech, "tech.mk")) as handle:
        for line in handle:
            match = re.match(r"(TECH_\w+) = (.*)", line)
            if match:
                tech[match.group(1)] = match.group(2)

    # floorplan: the outline holds the synthesized cells, as scan flops, at the starting utilization
    _, floorplan = load(os.path.join(args.results, "2_floorplan.odb"))
    target = float(settings["TILE_UTILIZATION"])
    planned = utilization(floorplan)
    checks.item("floorplan utilization", abs(planned - STARTING_UTILIZATION) <= 1.5 and target == STARTING_UTILIZATION,
                f"{planned:.1f}% of the core at the floorplan, setting {target:g}%, "
                f"specification {STARTING_UTILIZATION:g}%")
    check_layers(checks, settings, signoff)

    _, block = load(args.placed or os.path.join(args.results, "3_place.odb"))
    core = block.getCoreArea()
    die = block.getDieArea()
    placed = utilization(block)
    checks.item("placed utilization", placed <= target + 8,
                f"{placed:.1f}% of the {microns(block, core.dx()):.3f} x {microns(block, core.dy()):.3f} um core "
                f"(die {microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f}), at most {target + 8:.0f}%")
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    checks.item("all placed", not unplaced, f"unplaced: {len(unplaced)} {unplaced[:3]}")

    if args.level == "bp_tile":
        groups = [("in_", r"^in_"), ("control", r"^(clk|rst_n|cfg_|scan_)"), ("ang_", r"^ang_"),
                  ("px_", r"^px_"), ("st_", r"^st_")]
        check_pins(checks, block, settings["MAX_ROUTING_LAYER"], groups)
        macros = check_tile_macros(checks, block)
        check_keepouts(checks, block, macros, float(settings["MACRO_ROWS_HALO_X"]))
        chains = [entry.split(":")[1] for entry in settings["SCAN_CHAINS"].split()]
        check_scan(checks, block, settings["SCAN_ENABLE_PORT"], chains, stitched=True)
    check_slvt(checks, block, float(tech["TECH_SLVT_CAP_PCT"]))

    checks.lines.append(f"check_floorplan: {checks.failed} failed")
    print(checks.lines[-1])
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(checks.lines) + "\n")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
