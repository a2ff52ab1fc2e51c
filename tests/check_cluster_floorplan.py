#!/usr/bin/env python3
"""Floorplan and scan targets of the placed cluster, from its database and flow settings."""

import argparse
import os
import re
import sys
import tomllib

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Checks, counted, flow_settings, load, loads_ahead, microns, ports_ahead, through_buffers
from check_notch import notch_contents

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TILE = "bp_tile"
RATIO = 1.5
NOTCH = (0.60, 0.55)
SPINE_UM = 30.0
# 141 sinogram pins at 0.288 um from 1 um above the notch's foot reach 41.6 um up the edge.
SINO_ROW_UM = 45.0
M5_TRACK = (0.012, 0.048)


def box_um(block, box):
    return [microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def inside(outer, inner):
    return inner[0] >= outer[0] - 1e-6 and inner[1] >= outer[1] - 1e-6 \
        and inner[2] <= outer[2] + 1e-6 and inner[3] <= outer[3] + 1e-6


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 \
        and first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def check_outline(checks, block):
    width, height = box_um(block, block.getDieArea())[2:]
    checks.item("bounding box", abs(width / height - RATIO) <= 0.001 * RATIO,
                f"{width:.3f} x {height:.3f} um, {width / height:.4f}:1 against {RATIO}:1")
    return [NOTCH[0] * width, NOTCH[1] * height, width, height]


def check_notch(checks, block, notch):
    hard = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    checks.item("notch placement", any(inside(box, notch) for box in hard),
                f"hard blockage over ({notch[0]:.3f}, {notch[1]:.3f}) to ({notch[2]:.3f}, {notch[3]:.3f})")

    routing = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
               if inside(box_um(block, obstruction.getBBox()), notch)}
    open_layers = [name for name in routing if name not in blocked]
    checks.item("notch routing", not open_layers, f"obstructed on {len(blocked)} layers, open: {open_layers}")

    # the same contents as check_notch.py finds on the routed cluster
    _, found = notch_contents(block)
    inside_notch = {kind: names for kind, names in found.items() if names}
    checks.item("notch empty", not inside_notch,
                "nothing in the notch" if not inside_notch else
                "; ".join(f"{kind} {len(names)} {names[:2]}" for kind, names in inside_notch.items()))


def check_tiles(checks, block, notch):
    tiles = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == TILE}
    names = [f"u_tile_{index}" for index in range(8)]
    checks.item("tiles", sorted(tiles) == names, f"{len(tiles)} instances of {TILE}: {sorted(tiles)}")
    if sorted(tiles) != names:
        return None
    boxes = {name: box_um(block, tiles[name].getBBox()) for name in names}

    wrong = []
    for index, name in enumerate(names):
        inst = tiles[name]
        orient = "MX" if index < 5 else "R0"
        if inst.getOrient() != orient or inst.getPlacementStatus() not in ("FIRM", "FIXED", "LOCKED"):
            wrong.append(f"{name} {inst.getOrient()} {inst.getPlacementStatus()}")
        if overlaps(boxes[name], notch) or not inside(box_um(block, block.getDieArea()), boxes[name]):
            wrong.append(f"{name} outside the L")
    lower = [boxes[f"u_tile_{index}"] for index in range(5)]
    upper = [boxes[f"u_tile_{index}"] for index in range(5, 8)]
    if len({round(box[1], 3) for box in lower}) != 1 or len({round(box[1], 3) for box in upper}) != 1:
        wrong.append("rows not level")
    if any(right[0] <= left[2] for left, right in zip(lower, lower[1:])) or \
            any(right[0] <= left[2] for left, right in zip(upper, upper[1:])):
        wrong.append("rows not ordered left to right")
    if upper[0][1] < notch[1] - 1e-6 or upper[0][1] > notch[1] + 0.27:
        wrong.append(f"upper row at y {upper[0][1]:.3f}, not on the notch's foot")
    checks.item("tile rows", not wrong,
                f"u_tile_0 to 4 MX at y {lower[0][1]:.3f}, u_tile_5 to 7 R0 at y {upper[0][1]:.3f}; wrong: {wrong[:3]}")

    spine = upper[0][1] - lower[0][3]
    checks.item("spine", spine >= SPINE_UM, f"{spine:.3f} um between the rows, at least {SPINE_UM:g} um")

    # Every tile pin lies on an M5 track, in the mirrored copies too.
    offset, pitch = M5_TRACK
    off_track = []
    for name in names:
        for pin in tiles[name].getITerms():
            if pin.getSigType() in ("POWER", "GROUND"):
                continue
            box = pin.getBBox()
            centre = microns(block, (box.xMin() + box.xMax()) / 2)
            if abs((centre - offset) / pitch - round((centre - offset) / pitch)) > 1e-3:
                off_track.append(f"{name}/{pin.getMTerm().getName()}")
    checks.item("tiles on track", not off_track, f"tile pins off the M5 tracks: {len(off_track)} {off_track[:3]}")
    return boxes


def check_pins(checks, block, notch, boxes, top_layer):
    die = box_um(block, block.getDieArea())
    levels = {layer.getName(): layer.getRoutingLevel() for layer in block.getTech().getLayers()}
    channel = (boxes["u_tile_2"][2], boxes["u_tile_3"][0])
    spine = (boxes["u_tile_0"][3], boxes["u_tile_5"][1])
    sides = [
        ("sinogram pins", r"^sino_", lambda box: abs(box[2] - notch[0]) < 1e-3 and notch[1] <= box[1]
         and box[3] <= notch[1] + SINO_ROW_UM, f"on the notch's vertical edge, within {SINO_ROW_UM:.0f} um of its foot"),
        ("pixel pins", r"^pix_", lambda box: box[1] == die[1] and channel[0] <= box[0] and box[2] <= channel[1],
         f"on the bottom edge below the channel at x {channel[0]:.3f} to {channel[1]:.3f}"),
        ("left-edge pins", r"^(reg_|clk$|rst_n$|scan_)", lambda box: box[0] == die[0] and spine[0] <= box[1]
         and box[3] <= spine[1], f"on the left edge within the spine, y {spine[0]:.3f} to {spine[1]:.3f}"),
    ]
    sorted_out = set()
    for label, pattern, rule, where in sides:
        wrong = []
        count = 0
        for term in block.getBTerms():
            if not re.match(pattern, term.getName()):
                continue
            count += 1
            sorted_out.add(term.getName())
            shapes = [shape for pin in term.getBPins() for shape in pin.getBoxes()]
            if not shapes or not all(rule(box_um(block, shape)) for shape in shapes) or \
                    any(levels[shape.getTechLayer().getName()] > levels[top_layer] for shape in shapes):
                wrong.append(term.getName())
        checks.item(label, count and not wrong, f"{count} pins {where}; wrong: {len(wrong)} {wrong[:3]}")
    others = [term.getName() for term in block.getBTerms()
              if term.getSigType() not in ("POWER", "GROUND") and term.getName() not in sorted_out]
    checks.item("pin sides", not others, f"pins on no planned side: {others[:5]}")


def check_layers(checks, block, settings, signoff):
    top = signoff["routing"]["top_layer"]
    supply = signoff["routing"]["top_supply_layer"]
    checks.item("routing layers", settings["MAX_ROUTING_LAYER"] == top and settings["MIN_ROUTING_LAYER"] == "M2",
                f"{settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']} in the flow, {top} in sign-off")
    levels = {layer.getName(): layer.getRoutingLevel() for layer in block.getTech().getLayers()}
    used = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for shape in wire.getWires():
                if not shape.isVia():
                    used.add(shape.getTechLayer().getName())
    highest = max(used, key=lambda name: levels[name]) if used else None
    checks.item("grid layers", highest == supply and {"M7", "M8", "M9"} <= used,
                f"supply straps on {' '.join(sorted(used, key=lambda name: levels[name]))}, up to {supply}")


def clock_of(block, inst):
    net, _ = through_buffers(inst.findITerm("CLK").getNet())
    ports = [term.getName() for term in net.getBTerms()] if net else []
    return ports[0] if ports else None


def source_flop(pin):
    """The flop behind a D pin through buffers and inverters, or the input port there."""
    net, _ = through_buffers(pin.getNet())
    if net is None:
        return None
    for term in net.getITerms():
        if term.isOutputSignal() and term.getMTerm().getName() == "QN":
            return term.getInst().getName()
    ports = [term.getName() for term in net.getBTerms()]
    return f"port {ports[0]}" if ports else None


def check_scan(checks, block, domains):
    flops = [inst for inst in block.getInsts() if re.match(r"^(DFF|SDF|DHL|DLL)", inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
    checks.item("scan flops", flops and not plain, f"{len(flops)} flops, not scan flops: {plain[:3]}")

    enable = block.findBTerm("scan_en").getNet()
    off_enable = []
    for inst in flops:
        root, inversions = through_buffers(inst.findITerm("SE").getNet())
        if root is None or root.getName() != enable.getName() or inversions % 2:
            off_enable.append(inst.getName())
    checks.item("scan enable", not off_enable, f"SE pins not on scan_en: {len(off_enable)} {off_enable[:3]}")

    clock = {inst.getName(): clock_of(block, inst) for inst in flops}
    first_stages = {}
    for inst in flops:
        origin = source_flop(inst.findITerm("D"))
        if origin in ("port rst_n", "port reg_rst_n") or (origin in clock and clock[origin] != clock[inst.getName()]):
            first_stages[inst.getName()] = origin

    on_chain = {}
    for bit, domain in domains.items():
        term = block.findBTerm(f"scan_in[{bit}]")
        if term is None or block.findBTerm(f"scan_out[{bit}]") is None:
            checks.item(f"chain {bit}", False, f"no port scan_in[{bit}] or scan_out[{bit}]")
            continue
        net = term.getNet()
        order = []
        problems = []
        while net is not None:
            scan_inputs = [pin for pin in loads_ahead(net) if pin.getMTerm().getName() == "SI"]
            if len(scan_inputs) != 1:
                if len(scan_inputs) > 1:
                    problems.append(f"forks at {net.getName()}")
                break
            inst = scan_inputs[0].getInst()
            if inst.getName() in on_chain:
                problems.append(f"{inst.getName()} twice")
                break
            on_chain[inst.getName()] = bit
            order.append(inst.getName())
            net = inst.findITerm("QN").getNet()
        if net is None or f"scan_out[{bit}]" not in ports_ahead(net):
            problems.append(f"does not reach scan_out[{bit}]")
        foreign = [name for name in order if clock[name] != domain]
        split = []
        for index, name in enumerate(order):
            if name in first_stages:
                follower = order[index + 1] if index + 1 < len(order) else None
                if follower is None or source_flop(block.findInst(follower).findITerm("D")) != name:
                    split.append(name)
        checks.item(f"chain {bit}", order and not problems and not foreign and not split,
                    f"{len(order)} {domain} flops; other clocks {foreign[:2]}; "
                    f"synchronizers split {split[:2]}; {problems[:2]}")
    missing = [name for name in clock if name not in on_chain]
    checks.item("flops on chains", not missing, f"off every chain: {len(missing)} {missing[:3]}")

    # Each tile's four chains come out on cluster ports 4t to 4t+3.
    wrong = []
    for tile in range(8):
        inst = block.findInst(f"u_tile_{tile}")
        for chain in range(4):
            pin_in = inst.findITerm(f"scan_in[{chain}]")
            pin_out = inst.findITerm(f"scan_out[{chain}]")
            root, inversions = through_buffers(pin_in.getNet()) if pin_in and pin_in.getNet() else (None, 0)
            source = [term.getName() for term in root.getBTerms()] if root else []
            ahead = ports_ahead(pin_out.getNet()) if pin_out and pin_out.getNet() else []
            if source != [f"scan_in[{4 * tile + chain}]"] or inversions % 2 or \
                    f"scan_out[{4 * tile + chain}]" not in ahead:
                wrong.append(f"u_tile_{tile} chain {chain}")
    checks.item("tile chains", not wrong, f"32 tile chains on ports 0 to 31; wrong: {wrong[:3]}")


def check_area(checks, block, notch, boxes, cap):
    die = box_um(block, block.getDieArea())
    free = (die[2] - die[0]) * (die[3] - die[1]) - (notch[2] - notch[0]) * (notch[3] - notch[1]) \
        - sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
    cells = [inst for inst in block.getInsts() if counted(inst.getMaster())]
    used = sum((lambda box: (box[2] - box[0]) * (box[3] - box[1]))(box_um(block, inst.getBBox())) for inst in cells)
    checks.item("utilization", used < free, f"{len(cells)} cells of {used:.0f} um2 in {free:.0f} um2 outside "
                f"tiles and notch, {100 * used / free:.1f}%")
    slvt = sum(inst.getMaster().getName().endswith("_SL") for inst in cells)
    share = 100.0 * slvt / max(len(cells), 1)
    checks.item("SLVT share", share <= cap, f"{slvt} of {len(cells)} instances, {share:.1f}% against {cap:g}%")
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    checks.item("all placed", not unplaced, f"unplaced: {len(unplaced)} {unplaced[:3]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="placed cluster, such as build/bp_cluster/results/3_place.odb")
    parser.add_argument("--tech", default=os.path.join(ROOT, "build", "tech"))
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE, as on make's command line")
    args = parser.parse_args()

    checks = Checks()
    with open(os.path.join(ROOT, "signoff", "bp_cluster.toml"), "rb") as handle:
        signoff = tomllib.load(handle)
    with open(os.path.join(ROOT, signoff["include"]), "rb") as handle:
        signoff.update(tomllib.load(handle))
    settings = flow_settings(os.path.join(ROOT, "flow", "bp_cluster", "config.mk"), args.tech,
                             ["MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER", "TECH_SLVT_CAP_PCT"], args.setting)

    _, block = load(args.database)
    notch = check_outline(checks, block)
    check_notch(checks, block, notch)
    boxes = check_tiles(checks, block, notch)
    if boxes:
        check_pins(checks, block, notch, boxes, settings["MAX_ROUTING_LAYER"])
        check_area(checks, block, notch, boxes, float(settings["TECH_SLVT_CAP_PCT"]))
    check_layers(checks, block, settings, signoff)
    check_scan(checks, block, {32: "clk", 33: "clk", 34: "clk", 35: "clk", 36: "clk", 37: "reg_clk"})

    print(f"check_cluster_floorplan: {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
