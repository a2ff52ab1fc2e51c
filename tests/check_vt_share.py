#!/usr/bin/env python3
"""SLVT share of the standard-cell instances at each level, on the routed databases."""

import argparse
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

LIMIT_PCT = 28.0


def counted(master):
    # Macros, fill, endcaps and taps are no logic of the level.
    return not (master.isBlock() or master.isFiller() or master.isEndCap() or master.getType() == "CORE_WELLTAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", nargs="+", help="NAME=DATABASE, such as bp_tile=build/bp_tile/eco/results/7_timing_eco.odb")
    args = parser.parse_args()

    failed = 0
    for entry in args.level:
        name, _, path = entry.partition("=")
        if not os.path.exists(path):
            print(f"FAIL  {name:10s} no database {path}")
            failed += 1
            continue
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        cells = [inst.getMaster().getName() for inst in db.getChip().getBlock().getInsts() if counted(inst.getMaster())]
        slvt = sum(cell.endswith("_ASAP7_75t_SL") for cell in cells)
        share = 100.0 * slvt / len(cells) if cells else 100.0
        bad = not cells or share > LIMIT_PCT
        failed += bad
        print(f"{'FAIL' if bad else 'PASS'}  {name:10s} {slvt} of {len(cells)} instances SLVT, {share:.1f}% "
              f"against {LIMIT_PCT:g}%")
        odb.dbDatabase.destroy(db)
    print(f"check_vt_share: {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
