#!/usr/bin/env python3
"""Bad inputs for the layout checks of our own: a copy of a database with one fault planted."""

import argparse
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_notch import notch_box


def std_cells(block):
    return [inst for inst in block.getInsts() if inst.isPlaced() and inst.getMaster().getType() == "CORE"
            and not inst.getMaster().isFiller()]


def notch_cell(block):
    notch = notch_box(block)
    inst = next(inst for inst in std_cells(block) if inst.getMaster().getName().startswith("BUF"))
    inst.setPlacementStatus("PLACED")
    inst.setLocation((notch[0] + notch[2]) // 2, (notch[1] + notch[3]) // 2)
    return f"{inst.getName()} moved into the notch"


def notch_strap(block):
    notch = notch_box(block)
    middle = (notch[0] + notch[2]) // 2
    wire = odb.dbSWire_create(block.findNet("VDD"), "ROUTED")
    odb.dbSBox_create(wire, block.getTech().findLayer("M8"), middle - 800, notch[1], middle + 800, notch[3], "STRIPE")
    return "VDD strap on M8 across the notch"


def wide_channel(block):
    # 2 um to the right widens the channel between u_tile_0 and u_tile_1 to about 14 um.
    inst = block.findInst("u_tile_1")
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x + 2 * block.getDbUnitsPerMicron(), y)
    return "u_tile_1 moved 2 um to the right"


def all_slvt(block):
    db = block.getDataBase()
    swapped = 0
    for inst in std_cells(block):
        name = inst.getMaster().getName()
        twin = db.findMaster(name[:-2] + "_SL") if name.endswith("_L") else None
        if twin:
            # the scan enable tree's buffers are dont_touch, which odb enforces on a swap
            inst.setDoNotTouch(False)
            inst.swapMaster(twin)
            swapped += 1
    return f"{swapped} LVT instances swapped to SLVT"


def small_core(block):
    # The core shrinks to 80% of its height, so the same cells fill more of it.
    core = block.getCoreArea()
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMin() + int(core.dy() * 0.8)))
    return "core height cut to 80%"


def open_scan(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    flop = flops[len(flops) // 2]
    flop.findITerm("SI").disconnect()
    return f"scan input of {flop.getName()} disconnected"


FAULTS = {"notch-cell": notch_cell, "notch-strap": notch_strap, "wide-channel": wide_channel,
          "all-slvt": all_slvt, "small-core": small_core, "open-scan": open_scan}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("output", help="may be the database itself")
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
    args = parser.parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    print(f"plant_fault: {FAULTS[args.fault](db.getChip().getBlock())}")
    odb.write_db(db, args.output)


if __name__ == "__main__":
    main()
