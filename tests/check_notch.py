#!/usr/bin/env python3
"""Nothing of the cluster in the notch of the L, on a placed or routed database."""

import argparse
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

# The notch spans the upper 45% of the height and the right 40% of the width.
NOTCH = (0.60, 0.55)


def notch_box(block):
    """The notch in database units, from the die's bounding box."""
    die = block.getDieArea()
    return (round(die.xMin() + NOTCH[0] * die.dx()), round(die.yMin() + NOTCH[1] * die.dy()), die.xMax(), die.yMax())


def overlaps(notch, x_min, y_min, x_max, y_max):
    # A shape that only touches the notch's edge, such as a sinogram pin, is outside.
    return x_min < notch[2] and x_max > notch[0] and y_min < notch[3] and y_max > notch[1]


def box_overlaps(notch, box):
    return overlaps(notch, box.xMin(), box.yMin(), box.xMax(), box.yMax())


def notch_contents(block):
    """Names of what lies in the notch, by kind; blockages and obstructions are left out, since they keep it free."""
    notch = notch_box(block)
    found = {"cells": [], "rows": [], "signal wires": [], "signal vias": [], "supply shapes": [], "pins": [], "fill": []}

    found["cells"] = [inst.getName() for inst in block.getInsts() if inst.isPlaced()
                      and box_overlaps(notch, inst.getBBox())]
    found["rows"] = [row.getName() for row in block.getRows() if box_overlaps(notch, row.getBBox())]

    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    if box_overlaps(notch, shape.shape.getBox()):
                        kind = "signal vias" if shape.shape.isVia() else "signal wires"
                        found[kind].append(f"{net.getName()} {shape.shape.getTechLayer().getName()}")
        for special in net.getSWires():
            for box in special.getWires():
                if box_overlaps(notch, box):
                    layer = box.getTechLayer().getName() if not box.isVia() else "via"
                    found["supply shapes"].append(f"{net.getName()} {layer}")

    found["pins"] = [term.getName() for term in block.getBTerms() for pin in term.getBPins()
                     for box in pin.getBoxes() if box_overlaps(notch, box)]
    found["fill"] = [fill.getTechLayer().getName() for fill in block.getFills() if box_overlaps(notch, fill.getBox())]
    return notch, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="the cluster, such as build/bp_cluster/eco/results/7_timing_eco.odb")
    parser.add_argument("--routed", action="store_true", help="the database must hold signal wires")
    args = parser.parse_args()
    if not os.path.exists(args.database):
        print(f"FAIL  no database {args.database}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    notch, found = notch_contents(block)
    failed = 0
    print(f"notch from ({notch[0] / dbu:.3f}, {notch[1] / dbu:.3f}) to ({notch[2] / dbu:.3f}, {notch[3] / dbu:.3f}) um")
    for kind, names in found.items():
        failed += bool(names)
        print(f"{'FAIL' if names else 'PASS'}  {kind:14s} {len(names)} in the notch {names[:3]}")
    wired = sum(1 for net in block.getNets() if net.getWire() is not None)
    if args.routed and wired == 0:
        print("FAIL  routed        no net has signal wires, so this is not a routed database")
        failed += 1
    print(f"check_notch: {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
