#!/usr/bin/env python3
"""Self-checks of the reference model."""

import math
import pathlib
import sys
import types

import accuracy
import gen_cases
import hbp

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
SETS = gen_cases.ANGLE_SETS + gen_cases.CLOCKWISE_SETS


def tables(model):
    return [model.angle_table(start, step) for start, step, _ in SETS]


# Angle unit

def test_atan_constants(model=hbp):
    expected = tuple(round(math.atan(2.0 ** -k) / (2 * math.pi) * (1 << 20)) for k in range(16))
    assert model.CORDIC_ATAN == expected, model.CORDIC_ATAN


def test_phases_midway(model=hbp):
    for start, step, _ in SETS:
        for i in range(32):
            assert model.angle_phase(start, step, 0, i) == (2 * (start + i * step)) % (1 << 17)
        for level in range(1, 4):
            half = (model.signed(step, 16) << (level - 1)) % (1 << 17)
            for i in range(32 >> level):
                phase = model.angle_phase(start, step, level, i)
                below = model.angle_phase(start, step, level - 1, 2 * i)
                above = model.angle_phase(start, step, level - 1, 2 * i + 1)
                assert (phase - below) % (1 << 17) == half, (start, step, level, i)
                assert (above - phase) % (1 << 17) == half, (start, step, level, i)


def test_signed_step(model=hbp):
    # Level 1, view 0 of the clockwise set lies between 267.5 and 261.9 degrees
    phase = model.angle_phase(0xBE39, 0xFC00, 1, 0)
    assert phase == 0x17872, hex(phase)
    assert model.angle_table(0xBE39, 0xFC00)[32] == (-1517, -16313), model.angle_table(0xBE39, 0xFC00)[32]

    # Every level view lies at the mean angle of the level-0 views beneath it
    # when ANGLE_STEP is read as -180 to +180 degrees.
    unit = 360.0 / (1 << 16)
    steps = [(start, step) for start, step, _ in SETS]
    steps += [(0x0123, step) for step in range(0x8000, 0x10000, 0x0111)] + [(0x0123, 0xFFFF)]
    for start, step in steps:
        turn = (step - (1 << 16) if step >= 0x8000 else step) * unit
        for level in range(4):
            for i in range(32 >> level):
                first = i << level
                mean = start * unit + turn * (first + ((1 << level) - 1) / 2)
                angle = model.angle_phase(start, step, level, i) * unit / 2
                assert abs((angle - mean + 180) % 360 - 180) < 1e-9, (hex(start), hex(step), level, i, angle, mean)

    # Steps below 0x8000 keep their phases
    ends = [(level, i) for level in range(4) for i in (0, (32 >> level) - 1)]
    for step in range(0x8000):
        for level, i in ends:
            unsigned = (2 * 0xBE39 + ((1 << level) - 1) * step + i * (2 << level) * step) % (1 << 17)
            assert model.angle_phase(0xBE39, step, level, i) == unsigned, (hex(step), level, i)
    return "%d step values, clockwise level-1 view 0 at phase 0x%05X" % (len(steps) + 0x8000, phase)


def test_cordic_error(model=hbp):
    for phase, expected in ((0, (16384, 0)), (0x8000, (0, 16384)), (0x10000, (-16384, 0)),
                            (0x18000, (0, -16384))):
        assert model.cordic(phase) == expected, (hex(phase), model.cordic(phase))

    worst = 0.0
    for phase in range(1 << 17):
        cos, sin = model.cordic(phase)
        angle = 2 * math.pi * phase / (1 << 17)
        worst = max(worst, abs(cos - 16384 * math.cos(angle)), abs(sin - 16384 * math.sin(angle)))
    assert worst <= 2.0, worst
    return "worst error %.2f LSB over all 131072 phases" % worst


# Tile arithmetic

def test_packing(model=hbp):
    sino = [[(v << 8) | b for b in range(48)] for v in range(32)]
    beats = model.sino_beats(sino)
    assert len(beats) == 192
    for v in range(32):
        for k in range(6):
            for i in range(8):
                assert (beats[6 * v + k] >> (16 * i)) & 0xFFFF == (v << 8) | (8 * k + i)
    assert model.sino_from_beats(beats) == sino
    assert model.pack([-1, 0, -32768, 32767]) == 0x7FFF_8000_0000_FFFF
    assert model.unpack(0x7FFF_8000_0000_FFFF, 4) == [-1, 0, -32768, 32767]
    assert model.pixel_word((31, 28, 0x1234)) == (31 << 69) | (28 << 64) | 0x1234


def test_pixel_order(model=hbp):
    beats = model.tile(gen_cases.constant(0), model.angle_table())
    assert len(beats) == 256
    for n, (y, x, _) in enumerate(beats):
        block, row = divmod(n, 4)
        q1, q2, q3 = block >> 4, (block >> 2) & 3, block & 3
        assert x == 16 * (q1 & 1) + 8 * (q2 & 1) + 4 * (q3 & 1), n
        assert y == 16 * (q1 >> 1) + 8 * (q2 >> 1) + 4 * (q3 >> 1) + row, n
    assert sorted((y, x) for y, x, _ in beats) == [(y, x) for y in range(32) for x in range(0, 32, 4)]


def test_constant_sinograms(model=hbp):
    for value in (32767, -32768, -1, 0, 12345):
        for table in tables(model):
            pixels = model.image(model.tile(gen_cases.constant(value), table))
            assert all(p == value for row in pixels for p in row), (value, pixels[0][:4])


def test_impulse_lines(model=hbp):
    # At 0, 90, 180 and 270 degrees every position is a whole bin, so an
    # impulse must come through unchanged as one column or one row.
    for start in (0x0000, 0x4000, 0x8000, 0xC000):
        table = model.angle_table(start, 0)
        for position in range(8, 40):
            line = position - 8 if start in (0x0000, 0x4000) else 39 - position
            pixels = model.image(model.tile(gen_cases.impulse(position, 16384), table))
            for y in range(32):
                for x in range(32):
                    on = (x if start in (0x0000, 0x8000) else y) == line
                    assert pixels[y][x] == (16384 if on else 0), (hex(start), position, y, x)


def test_odd_window_start(model=hbp):
    # Bin 8 at angle 0 with shift -8: child bins 0 to 3 of the left quadrants
    # read from bin 4, so the two-word window starts on word 1.
    table = model.angle_table(0, 0)
    cos, sin = table[0]
    for quadrant in range(4):
        position = model.pass_position(32, 0, quadrant, cos, sin)
        assert position >> 16 == (1 if quadrant & 1 == 0 else 5), (quadrant, position)

    children = model.decimate([gen_cases.impulse(8, 16384)], 32, 0, table)
    for quadrant, child in enumerate(children):
        expected = [16384 if quadrant & 1 == 0 and b == 4 else 0 for b in range(24)]
        assert child == [expected] * 16, quadrant


def test_position_bounds(model=hbp):
    margins = {8: math.inf, 16: math.inf, 32: math.inf}
    tightest = None
    for phase in range(1 << 17):
        cos, sin = model.cordic(phase)
        for width in (32, 16, 8):
            last = 3 * width // 2 - 1
            for quadrant in range(4):
                low = model.pass_position(width, 0, quadrant, cos, sin)
                high = model.pass_position(width, 3 * width // 4 - 1, quadrant, cos, sin)
                assert low >> 14 >= 0 and (high >> 14) + 1 <= last, (phase, width, quadrant)
                margin = min(low, (last << 14) - high) / (1 << 14)
                if margin < margins[width]:
                    margins[width] = margin
                    if width == 8:
                        tightest = phase
        for column in (0, 3):
            for row in (0, 3):
                position = model.backprojection_position(column, row, cos, sin)
                assert 0 <= position >> 15 <= 4, (phase, column, row)

    assert all(margin > 0 for margin in margins.values()), margins
    assert 0.16 < margins[8] < 0.18, margins
    assert (tightest % 0x8000) in range(0x3F00, 0x4100), hex(tightest)
    return "margins in bins: pass 1 %.3f, pass 2 %.3f, pass 3 %.3f (phase 0x%05X)" % (
        margins[32], margins[16], margins[8], tightest)


def test_float_cross_check(model=hbp):
    # A floating-point rewrite with every rounding switched on must agree exactly
    count = 0
    for start, step, _ in SETS:
        table = model.angle_table(start, step)
        quantized = [(cos / 16384, sin / 16384) for cos, sin in table]
        for s in (0, 11, 13, 14, 15):
            sino = gen_cases.SUBIMAGES[s][1]
            expected = accuracy.hierarchical(sino, quantized, 8, True)
            assert model.image(model.tile(sino, table)) == expected, (hex(start), hex(step), s)
            count += 1
    return "%d cases agree" % count


def test_phantom_accuracy(model=hbp):
    sino = gen_cases.SUBIMAGES[11][1]
    reference = accuracy.direct(sino, accuracy.exact_table(0, 0x0400))
    rms, worst, _, span = accuracy.compare(model.image(model.tile(sino, model.angle_table())), reference)
    assert rms < 0.01 * span and worst < 0.05 * span, (rms, worst, span)
    return "RMS %.1f LSB, max %.1f LSB against direct backprojection" % (rms, worst)


CHECKS = [
    test_atan_constants,
    test_phases_midway,
    test_signed_step,
    test_packing,
    test_pixel_order,
    test_constant_sinograms,
    test_odd_window_start,
    test_impulse_lines,
    test_cordic_error,
    test_float_cross_check,
    test_phantom_accuracy,
    test_position_bounds,
]


# Generated files

def test_cases_current():
    files = gen_cases.build()
    for name, text in files.items():
        path = CASES / name
        assert path.is_file(), "missing %s" % path
        assert path.read_text() == text, "%s differs from the model; rerun model/gen_cases.py" % path


# Broken models

MUTATIONS = [
    ("pixel wraps to 16 bits before the drop",
     "pixels.append(total >> 2)", "pixels.append(signed(total, 16) >> 2)"),
    ("odd-start window reads the previous word",
     "interp(parent[v], position >> 14,", "interp(parent[v], (position >> 14) - 4 * ((position >> 16) & 1),"),
    ("quadrant signs swapped",
     "return 2 * (quadrant & 1) - 1, 2 * (quadrant >> 1) - 1",
     "return 2 * (quadrant >> 1) - 1, 2 * (quadrant & 1) - 1"),
    ("CORDIC gain off by 0.25%", "CORDIC_GAIN = 159188", "CORDIC_GAIN = 159588"),
    ("CORDIC arctangent typo", "10417, 5213", "10471, 5213"),
    ("level phase offset", "((1 << level) - 1) * step", "(1 << level) * step"),
    ("ANGLE_STEP taken unsigned", "    step = signed(step, 16)\n", ""),
    ("fraction from the wrong bits", "(position >> 6) & 255", "(position >> 5) & 255"),
    ("interpolation rounds toward zero",
     "(((samples[i + 1] - samples[i]) * f) >> 8)", "int((samples[i + 1] - samples[i]) * f / 256)"),
    ("backprojection reads the next bin", "position >> 15, (position >> 7)", "(position >> 15) + 1, (position >> 7)"),
]


def mutant(old, new):
    source = pathlib.Path(hbp.__file__).read_text()
    assert source.count(old) == 1, "mutation no longer applies: %r" % old
    module = types.ModuleType("hbp_mutant")
    exec(compile(source.replace(old, new), "hbp_mutant", "exec"), module.__dict__)
    return module


def first_failure(model):
    for check in CHECKS:
        try:
            check(model)
        except Exception:
            return check.__name__
    return None


def test_checks_catch_mutants():
    caught = []
    for name, old, new in MUTATIONS:
        failed = first_failure(mutant(old, new))
        assert failed, "no check fails for: %s" % name
        caught.append("%s (%s)" % (name, failed))
    return "caught " + "; ".join(caught)


def main():
    passed = failed = 0
    for check in CHECKS + [test_cases_current, test_checks_catch_mutants]:
        try:
            note = check()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s: %s" % (check.__name__, type(error).__name__, error))
        else:
            passed += 1
            print("PASS %s%s" % (check.__name__, ": " + note if note else ""))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
