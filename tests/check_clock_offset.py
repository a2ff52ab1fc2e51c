#!/usr/bin/env python3
"""Tile port registers against the spine registers facing them, from the cluster flow's tile clock offset report."""

import argparse
import os
import re
import sys

LIMIT_PS = 10.0
# Figures are printed to 0.1 ps, so a sum of two may be off by one in the last place.
ROUNDING_PS = 0.15
CORNERS = ("slow", "fast")
TILES = [f"u_tile_{index}" for index in range(8)]
NUMBER = r"([-+]?\d+\.\d+)"
TITLE_LINE = re.compile(r"^tile clock offsets in ps, review item R5$")
VIEW_LINE = re.compile(rf"^(\w+) view (\S+) insertion {NUMBER} to {NUMBER} port registers {NUMBER}$")
CLUSTER_LINE = re.compile(rf"^(\w+) cluster registers (\d+) mean {NUMBER}$")
OFFSET_LINE = re.compile(rf"^(\w+) (u_tile_\d+) clock pin {NUMBER} port registers {NUMBER} "
                         rf"spine registers (\d+) mean {NUMBER} offset ([-+]\d+\.\d+)$")
RANGE_LINE = re.compile(r"^(\w+) (u_tile_\d+) tile registers ([-+]\d+\.\d+) to ([-+]\d+\.\d+) from cluster mean$")


def read_report(path):
    """Port delay by corner, offset lines by corner and tile, and the number of lines that failed."""
    port_delays = {}
    offsets = {}
    failed = 0
    titled = False
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if TITLE_LINE.match(line):
                titled = True
            elif match := VIEW_LINE.match(line):
                port_delays[match.group(1)] = float(match.group(5))
            elif match := OFFSET_LINE.match(line):
                corner, tile = match.group(1), match.group(2)
                if (corner, tile) in offsets:
                    print(f"FAIL  {corner:4s} {tile:9s} offset given twice")
                    failed += 1
                offsets[(corner, tile)] = (float(match.group(3)), float(match.group(4)), int(match.group(5)),
                                           float(match.group(6)), float(match.group(7)))
            elif CLUSTER_LINE.match(line) or RANGE_LINE.match(line):
                pass
            else:
                print(f"FAIL  unparsed line {line!r}")
                failed += 1
    if not titled:
        print("FAIL  no title line")
        failed += 1
    return port_delays, offsets, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="such as build/bp_cluster/eco/reports/6_final_tile_clock_offset.rpt")
    args = parser.parse_args()
    if not os.path.exists(args.report):
        print(f"FAIL  no report {args.report}")
        print("check_clock_offset: 1 failed")
        sys.exit(1)

    port_delays, offsets, failed = read_report(args.report)
    for corner in CORNERS:
        if corner not in port_delays:
            print(f"FAIL  {corner:4s} no view line with the port register delay")
            failed += 1
        for tile in TILES:
            if (corner, tile) not in offsets:
                print(f"FAIL  {corner:4s} {tile:9s} no offset")
                failed += 1
                continue
            pin, port, count, spine, offset = offsets[(corner, tile)]
            # The figures must agree with each other before the offset is judged.
            if corner in port_delays and abs(pin + port_delays[corner] - port) > ROUNDING_PS:
                print(f"FAIL  {corner:4s} {tile:9s} port registers {port:.1f} ps are not clock pin {pin:.1f} "
                      f"plus {port_delays[corner]:.1f} ps")
                failed += 1
            if abs(port - spine - offset) > ROUNDING_PS:
                print(f"FAIL  {corner:4s} {tile:9s} offset {offset:+.1f} ps is not {port:.1f} less {spine:.1f} ps")
                failed += 1
            if count == 0:
                print(f"FAIL  {corner:4s} {tile:9s} no spine registers")
                failed += 1
                continue
            bad = abs(offset) > LIMIT_PS
            failed += bad
            print(f"{'FAIL' if bad else 'PASS'}  {corner:4s} {tile:9s} port registers {offset:+6.1f} ps from "
                  f"{count} spine registers, within {LIMIT_PS:g} ps")
    print(f"check_clock_offset: {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
