#!/usr/bin/env python3
"""Error of the tile's fixed-point hierarchical backprojection on the phantom."""

import argparse
import math
import sys

import gen_cases
import hbp


def exact_table(start, step):
    table = []
    for level in range(4):
        for index in range(hbp.VIEWS >> level):
            angle = 2.0 * math.pi * hbp.angle_phase(start, step, level, index) / (1 << 17)
            table.append((math.cos(angle), math.sin(angle)))
    return table


def quantized_table(start, step):
    return [(cos / hbp.ONE, sin / hbp.ONE) for cos, sin in hbp.angle_table(start, step)]


def lerp(view, position, fraction_bits, floor_drops):
    if fraction_bits is not None:
        position = math.floor(position * (1 << fraction_bits)) / (1 << fraction_bits)
    i = math.floor(position)
    if not 0 <= i < len(view) - 1:
        raise IndexError(f"position {position} outside a view of {len(view)} bins")
    step = (view[i + 1] - view[i]) * (position - i)
    return view[i] + (math.floor(step) if floor_drops else step)


def mean(values, floor_drops):
    total = sum(values) / len(values)
    return math.floor(total) if floor_drops else total


def direct(sino, table):
    """Mean over the 32 views of each view interpolated at t = X cos + Y sin."""
    image = [[0.0] * hbp.SIZE for _ in range(hbp.SIZE)]
    for y in range(hbp.SIZE):
        for x in range(hbp.SIZE):
            values = [lerp(view, (x - 15.5) * cos + (y - 15.5) * sin + 23.5, None, False)
                      for view, (cos, sin) in zip(sino, table)]
            image[y][x] = mean(values, False)
    return image


def hierarchical(sino, table, fraction_bits=None, floor_drops=False):
    """The tile's passes and backprojection, with each rounding step optional."""
    level = [sino]

    for n, width in enumerate((32, 16, 8)):
        base = hbp.LEVEL_BASE[n]
        children = []
        for parent in level:
            for quadrant in range(4):
                sx, sy = hbp.quadrant_signs(quadrant)
                child = []
                for j in range(len(parent) // 2):
                    view = []
                    for b in range(3 * width // 4):
                        values = []
                        for v in (2 * j, 2 * j + 1):
                            cos, sin = table[base + v]
                            position = b + 3 * width / 8 + (sx * cos + sy * sin) * width / 4
                            values.append(lerp(parent[v], position, fraction_bits, floor_drops))
                        view.append(mean(values, floor_drops))
                    child.append(view)
                children.append(child)
        level = children

    image = [[None] * hbp.SIZE for _ in range(hbp.SIZE)]
    for index, block in enumerate(level):
        x0, y0 = hbp.block_origin(index)
        for row in range(4):
            for column in range(4):
                values = []
                for h, view in enumerate(block):
                    cos, sin = table[hbp.LEVEL_BASE[3] + h]
                    position = (column - 1.5) * cos + (row - 1.5) * sin + 2.5
                    values.append(lerp(view, position, fraction_bits, floor_drops))
                image[y0 + row][x0 + column] = mean(values, floor_drops)
    return image


def compare(image, reference):
    errors = [a - b for row_a, row_b in zip(image, reference) for a, b in zip(row_a, row_b)]
    span = max(map(max, reference)) - min(map(min, reference))
    rms = math.sqrt(sum(e * e for e in errors) / len(errors))
    worst = max(abs(e) for e in errors)
    bias = sum(errors) / len(errors)
    return rms, worst, bias, span


def run(start, step):
    sino = gen_cases.phantom(start, step)
    exact = exact_table(start, step)
    quantized = quantized_table(start, step)

    reference = direct(sino, exact)
    floating = hierarchical(sino, exact)
    fixed = hbp.image(hbp.tile(sino, hbp.angle_table(start, step)))

    rows = [
        ("total", "bit-exact", "direct", fixed, reference),
        ("hierarchy", "hierarchical", "direct", floating, reference),
        ("fixed point", "bit-exact", "hierarchical", fixed, floating),
        ("Q2.14 angles", "angles only", "hierarchical", hierarchical(sino, quantized), floating),
        ("8-bit fractions", "fractions only", "hierarchical", hierarchical(sino, exact, 8), floating),
        ("6-bit fractions", "fractions only", "hierarchical", hierarchical(sino, exact, 6), floating),
        ("LSB drops", "drops only", "hierarchical", hierarchical(sino, exact, None, True), floating),
    ]
    return [(name, image_name, reference_name) + compare(image, against)
            for name, image_name, reference_name, image, against in rows]


RUNS = [
    (0x0000, 0x0400, "reset values, 32 views over 180 degrees"),
    (0x0000, 0x0200, "32 views over 90 degrees"),
    (0x1234, 0x0000, "every view at 25.6 degrees"),
    (0xBE39, 0xFC00, "clockwise, 32 views from 267.5 down to 93.1 degrees"),
    (0x4239, 0x0400, "the same views counter-clockwise"),
]

# The clockwise run and its mirror give the same pixels, and their direct
# images differ only in the order of the floating-point sums, by about 3e-16
# points of range. The tolerance of 0.01 points (about 2 LSB RMS) covers that
# with a wide margin, and a level view half a turn away costs over 50 points.
CLOCKWISE = (0xBE39, 0xFC00)
MIRROR = ((0xBE39 - 31 * 0x0400) % (1 << 16), 0x0400)
TOLERANCE = 0.01


def total_error(start, step):
    sino = gen_cases.phantom(start, step)
    fixed = hbp.image(hbp.tile(sino, hbp.angle_table(start, step)))
    rms, _, _, span = compare(fixed, direct(sino, exact_table(start, step)))
    return 100 * rms / span


def check():
    views = [sorted(hbp.angle_phase(start, step, 0, index) for index in range(hbp.VIEWS))
             for start, step in (CLOCKWISE, MIRROR)]
    if views[0] != views[1]:
        print("FAIL the clockwise run and its mirror do not have the same 32 views")
        return 1

    clockwise = total_error(*CLOCKWISE)
    mirror = total_error(*MIRROR)
    runs = "START 0x%04X, STEP 0x%04X against START 0x%04X, STEP 0x%04X" % (CLOCKWISE + MIRROR)
    if clockwise > mirror + TOLERANCE:
        print(f"FAIL clockwise total error {clockwise:.3f}% RMS of range is above the counter-clockwise "
              f"{mirror:.3f}% by more than {TOLERANCE} points ({runs})")
        return 1
    print(f"PASS clockwise total error {clockwise:.3f}% RMS of range, counter-clockwise {mirror:.3f}%, "
          f"difference {clockwise - mirror:.1e} points ({runs})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="fail if the clockwise run is less accurate than its mirror")
    args = parser.parse_args()
    if args.check:
        return check()

    for start, step, text in RUNS:
        print(f"phantom, START 0x{start:04X}, STEP 0x{step:04X} ({text})")
        results = run(start, step)
        print(f"  image range {results[0][6]:.0f} LSB")
        print("  %-16s %-15s %-13s %7s %7s %7s %7s %7s" % (
            "error", "image", "against", "RMS", "max", "mean", "RMS %", "max %"))
        for name, image_name, reference_name, rms, worst, bias, span in results:
            print("  %-16s %-15s %-13s %7.2f %7.2f %7.2f %7.3f %7.3f" % (
                name, image_name, reference_name, rms, worst, bias, 100 * rms / span, 100 * worst / span))
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
