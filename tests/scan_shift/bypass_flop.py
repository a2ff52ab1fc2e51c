#!/usr/bin/env python3
"""Copy of a netlist in which one scan flop of the top module drops out of its chain, for levels whose chain report lists no flop names."""

import argparse
import re
import sys

FLOP = re.compile(r"\n(\s*)(SDF\w+)\s+(\\\S+ |[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="bp_cluster")
    parser.add_argument("--pair", type=int, default=0, help="which flop, in netlist order, whose SI comes straight from another flop")
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = re.search(rf"^module {args.top}\b", text, re.M)
    if not start:
        sys.exit(f"bypass_flop: no module {args.top} in {args.netlist}")
    end = text.index("\nendmodule", start.end())

    # flops of the top, by the net on QN
    flops = []
    for match in FLOP.finditer(text, start.end(), end):
        pins = {pin: (net, offset) for pin, net, offset in
                ((found.group(1), found.group(2), found.start(2)) for found in PIN.finditer(match.group(4)))}
        if "QN" in pins and "SI" in pins:
            flops.append((match.group(3).strip(), pins, match.start(4)))
    by_output = {pins["QN"][0]: name for name, pins, _ in flops}
    chained = [(name, pins, body) for name, pins, body in flops if pins["SI"][0] in by_output]
    if args.pair >= len(chained):
        sys.exit(f"bypass_flop: {len(chained)} flops of {args.top} take SI straight from another flop")

    # SI of the chosen flop takes the SI of the flop ahead of it, so that one drops out
    name, pins, body = chained[args.pair]
    ahead = by_output[pins["SI"][0]]
    ahead_input = next(pins_ahead["SI"][0] for flop, pins_ahead, _ in flops if flop == ahead)
    net, offset = pins["SI"]
    at = body + offset
    with open(args.output, "w") as handle:
        handle.write(text[:at] + ahead_input + text[at + len(net):])
    print(f"bypass_flop: {name} SI now on {ahead_input.strip()}, so {ahead} drops out of its chain")


if __name__ == "__main__":
    main()
