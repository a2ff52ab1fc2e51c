"""Bit-exact model of the bp_tile datapath and the cluster's angle unit."""

VIEWS = 32
BINS = 48
SIZE = 32
BEATS_PER_VIEW = 6
ANGLE_ENTRIES = 60
LEVEL_BASE = (0, 32, 48, 56)

# Register map: name, address, reset value
REGISTERS = (
    ("ID", 0x000, 0x48420100),
    ("ANGLE_START", 0x004, 0x0000),
    ("ANGLE_STEP", 0x008, 0x0400),
    ("COMMIT", 0x00C, 0),
    ("TILE_ENABLE", 0x010, 0xFF),
    ("STATUS", 0x014, 0),
    ("ERROR", 0x018, 0),
    ("SUBIMAGES", 0x01C, 0),
)
RESET_START = REGISTERS[1][2]
RESET_STEP = REGISTERS[2][2]

# CORDIC gain 0.607253 with 18 fraction bits, angles in 2^-20 turn
CORDIC_GAIN = 159188
CORDIC_ATAN = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
               652, 326, 163, 81, 41, 20, 10, 5)
CORDIC_BITS = 21

ONE = 1 << 14


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# Angle unit

def angle_phase(start, step, level, index):
    # ANGLE_STEP is signed, from -180 to just under +180 degrees
    step = signed(step, 16)
    return (2 * start + ((1 << level) - 1) * step + index * (2 << level) * step) % (1 << 17)


def cordic(phase):
    quadrant = (phase >> 15) & 3
    x = CORDIC_GAIN
    y = 0
    z = (phase & 0x7FFF) << 3

    for k, atan in enumerate(CORDIC_ATAN):
        d = 1 if z >= 0 else -1
        x, y, z = (signed(x - d * (y >> k), CORDIC_BITS),
                   signed(y + d * (x >> k), CORDIC_BITS),
                   signed(z - d * atan, CORDIC_BITS))

    c = signed((x + 8) >> 4, 16)
    s = signed((y + 8) >> 4, 16)
    cos, sin = ((c, s), (-s, c), (-c, -s), (s, -c))[quadrant]
    return signed(cos, 16), signed(sin, 16)


def angle_table(start=RESET_START, step=RESET_STEP):
    table = []
    for level, base in enumerate(LEVEL_BASE):
        for index in range(VIEWS >> level):
            assert len(table) == base + index
            table.append(cordic(angle_phase(start, step, level, index)))
    return table


# Tile arithmetic

def interp(samples, i, f):
    # Python would wrap a negative index silently, so every position is checked
    if not 0 <= i < len(samples) - 1:
        raise IndexError(f"position {i} outside a view of {len(samples)} bins")
    return samples[i] + (((samples[i + 1] - samples[i]) * f) >> 8)


def quadrant_signs(quadrant):
    return 2 * (quadrant & 1) - 1, 2 * (quadrant >> 1) - 1


def pass_position(width, child_bin, quadrant, cos, sin):
    sx, sy = quadrant_signs(quadrant)
    return (child_bin + 3 * width // 8) * ONE + (sx * cos + sy * sin) * (width // 4)


def backprojection_position(column, row, cos, sin):
    return (2 * column - 3) * cos + (2 * row - 3) * sin + 5 * ONE


def decimate(parents, width, level, table):
    base = LEVEL_BASE[level]
    children = []

    for parent in parents:
        for quadrant in range(4):
            child = []
            for j in range(len(parent) // 2):
                view = []
                for child_bin in range(3 * width // 4):
                    total = 0
                    for v in (2 * j, 2 * j + 1):
                        cos, sin = table[base + v]
                        position = pass_position(width, child_bin, quadrant, cos, sin)
                        total += interp(parent[v], position >> 14, (position >> 6) & 255)
                    view.append(total >> 1)
                child.append(view)
            children.append(child)

    return children


def block_origin(index):
    q1, q2, q3 = index >> 4, (index >> 2) & 3, index & 3
    x0 = 16 * (q1 & 1) + 8 * (q2 & 1) + 4 * (q3 & 1)
    y0 = 16 * (q1 >> 1) + 8 * (q2 >> 1) + 4 * (q3 >> 1)
    return x0, y0


def backproject(blocks, table):
    beats = []

    for index, block in enumerate(blocks):
        x0, y0 = block_origin(index)
        for row in range(4):
            pixels = []
            for column in range(4):
                total = 0
                for h, view in enumerate(block):
                    cos, sin = table[LEVEL_BASE[3] + h]
                    position = backprojection_position(column, row, cos, sin)
                    total += interp(view, position >> 15, (position >> 7) & 255)
                pixels.append(total >> 2)
            beats.append((y0 + row, x0, pack(pixels)))

    return beats


def levels(sino, table):
    """Subimages of levels 0 to 3, each a list of views, child 4c + q of parent c."""
    # Level-3 views keep their six bins here. The RTL pads them to eight with
    # zeros, which no backprojection position reaches.
    result = [[sino]]
    for n, width in enumerate((32, 16, 8)):
        result.append(decimate(result[-1], width, n, table))
    return result


def tile(sino, table):
    """Pixel beats (y, x, data64) of one subimage, in output order."""
    assert len(sino) == VIEWS and all(len(view) == BINS for view in sino)
    assert len(table) == ANGLE_ENTRIES

    return backproject(levels(sino, table)[3], table)


def image(beats):
    pixels = [[None] * SIZE for _ in range(SIZE)]
    for y, x, data in beats:
        for i, value in enumerate(unpack(data, 4)):
            assert pixels[y][x + i] is None
            pixels[y][x + i] = value
    return pixels


# Packing

def pack(samples):
    word = 0
    for i, value in enumerate(samples):
        word |= (value & 0xFFFF) << (16 * i)
    return word


def unpack(word, count):
    return [signed(word >> (16 * i), 16) for i in range(count)]


def sino_beats(sino):
    return [pack(view[8 * k:8 * k + 8]) for view in sino for k in range(BEATS_PER_VIEW)]


def sino_from_beats(beats):
    assert len(beats) == VIEWS * BEATS_PER_VIEW
    views = []
    for v in range(VIEWS):
        view = []
        for k in range(BEATS_PER_VIEW):
            view += unpack(beats[BEATS_PER_VIEW * v + k], 8)
        views.append(view)
    return views


def pixel_word(beat):
    y, x, data = beat
    return (y << 69) | (x << 64) | data
