import argparse
import math
import os
import random

COLUMNS = 32

# The release 1.0 styles run with the aperture cleared and their old cases unchanged
RELEASE_STYLES = ["normal", "depth_edge", "lateral_edge", "capture_edge", "extreme", "zero"]
APERTURE_STYLES = ["disabled", "slope_zero", "slope_full", "min_zero", "min_wide", "depth_limits", "deep",
                   "off_array", "on_column", "end_columns", "no_column", "wrap", "lateral_aperture",
                   "capture_aperture", "aperture_random", "passes"]
STYLES = RELEASE_STYLES + APERTURE_STYLES

# Default grid of the register map
DEFAULT_GRID = {"DEPTH_START": 0, "DEPTH_STEP": 32, "LINE_START": -1544, "LINE_STEP": 49, "COLUMN_PITCH": 98}


def choose_parameters(rng, style, seed):
    p = {
        "DEPTH_START": rng.randrange(0, 400),
        "DEPTH_STEP": rng.choice([16, 24, 32, 48, 64]),
        "LINE_START": -1544 + rng.randrange(-200, 200),
        "LINE_STEP": rng.choice([49, 32, 64, -49]),
        "COLUMN_PITCH": rng.choice([98, 96, 100, 120]),
        "CAPTURE_LENGTH": rng.choice([2048, 1024, 600, 256]),
        "CHANNEL_ENABLE": rng.choice([0xFFFFFFFF, 0xFFFF00FF, 0x00FFFFFF]),
        "LINES": rng.choice([3, 5, 8]),
        "DEPTHS": rng.choice([16, 32, 48]),
        "ANGLES": 2,
    }
    if style in ("depth_edge", "deep"):
        # z crosses 2^15 within a line, so R sits near 2^15 as well
        p["DEPTH_START"] = rng.randrange(30500, 32700)
        p["DEPTH_STEP"] = rng.choice([37, 100, 211])
        p["LINE_START"] = rng.randrange(-300, 300)
        p["LINE_STEP"] = rng.choice([3, -5, 11])
        p["COLUMN_PITCH"] = rng.choice([2, 4, 10])
        p["CAPTURE_LENGTH"] = 2048
    if style in ("lateral_edge", "lateral_aperture"):
        # |dx| crosses 2^15 across the columns and the lines
        p["DEPTH_START"] = rng.randrange(0, 200)
        p["DEPTH_STEP"] = rng.choice([1, 5])
        p["LINE_START"] = rng.choice([-32768, 32767, -31000, 30000])
        p["LINE_STEP"] = rng.choice([-300, 300, 1000, -1000])
        p["COLUMN_PITCH"] = rng.choice([98, 200, 500])
        p["CAPTURE_LENGTH"] = 2048
    if style in ("capture_edge", "capture_aperture"):
        # n + 1 meets CAPTURE_LENGTH through a large transmit delay
        p["CAPTURE_LENGTH"] = rng.choice([16, 600, 1500, 2048])
        p["DEPTH_START"] = rng.randrange(0, 64)
        p["DEPTH_STEP"] = rng.choice([1, 2])
    if style == "extreme":
        p["DEPTH_START"] = rng.randrange(20000, 32767)
        p["DEPTH_STEP"] = rng.choice([1000, 4095, 32767])
        p["LINE_START"] = rng.choice([-32768, 32767, -20000, 15000])
        p["LINE_STEP"] = rng.choice([-32768, 32767, 4000, -7000])
        p["COLUMN_PITCH"] = rng.choice([32766, 2000, 0, 30000])
        p["CAPTURE_LENGTH"] = rng.choice([16, 2048, 1500])
    if style == "zero":
        p["DEPTH_START"] = 0
        p["DEPTH_STEP"] = rng.choice([0, 1, 32])
        p["LINE_START"] = 0
        p["LINE_STEP"] = rng.choice([0, 1, -1])
        p["COLUMN_PITCH"] = rng.choice([0, 2])

    # APERTURE GRIDS
    if style == "depth_limits":
        # The seed picks one corner of DEPTH_START and DEPTH_STEP
        p["DEPTH_START"], p["DEPTH_STEP"] = [(0, 0), (0, 32767), (32767, 0), (32767, 32767)][seed % 4]
        p["LINE_START"] = rng.choice([-31000, 30500])
        p["LINE_STEP"] = rng.choice([-64, 64])
        p["CAPTURE_LENGTH"] = 2048
        p["ANGLES"] = 4
    if style == "deep":
        # ... with the half-width near the array's own, so the edges move
        p["LINE_START"] = -1544 + rng.randrange(-200, 200)
        p["LINE_STEP"] = rng.choice([49, -49, 100])
        p["COLUMN_PITCH"] = 98
    if style == "off_array":
        p["LINE_START"] = rng.choice([-2600, 2400, -4000, 3500])
        p["LINE_STEP"] = rng.choice([-60, 60, 200, -200])
        p["LINES"] = 8
        p["CAPTURE_LENGTH"] = 2048
    if style == "on_column":
        # Line l lies exactly under column l
        p["COLUMN_PITCH"] = rng.choice([98, 96, 100])
        p["LINE_START"] = -31 * p["COLUMN_PITCH"] // 2
        p["LINE_STEP"] = p["COLUMN_PITCH"]
        p["LINES"] = 32
        p["DEPTHS"] = 16
        p["ANGLES"] = 4
        p["CAPTURE_LENGTH"] = 2048
    if style in ("end_columns", "no_column"):
        p.update(DEFAULT_GRID)
        p["LINES"] = 64
        p["DEPTHS"] = 16
        p["CAPTURE_LENGTH"] = 2048
        p["CHANNEL_ENABLE"] = 0xFFFFFFFF
    if style == "wrap":
        # Column 16 (or 15) meets abs(dx) = 2^15 on line 0, inside by one unit on line 1
        sign = 1 if seed % 2 else -1
        p["LINE_START"] = sign * 32719
        p["LINE_STEP"] = -sign
        p["COLUMN_PITCH"] = 98
        p["LINES"] = 3
        p["CAPTURE_LENGTH"] = 2048
    if style == "passes":
        p["ANGLES"] = 8
        p["LINES"] = 3
    return p


# APERTURE SETTINGS
# One (enable, slope, minimum) per pass. The release 1.0 styles keep the
# enable clear with arbitrary slope and minimum, which must be ignored.
def slope_for(f_number):
    return round((1 << 14) / f_number)


def choose_aperture(rng, style, p):
    def any_slope():
        return rng.choice([0, 1, 8192, 10923, 16384, 32767, rng.randrange(1 << 15)])

    def any_minimum():
        return rng.choice([0, 98, 32767, rng.randrange(1 << 15), rng.randrange(400)])

    passes = []
    for index in range(p["ANGLES"]):
        enable, slope, minimum = 1, rng.randrange(4000, 32768), rng.randrange(0, 300)
        if style in RELEASE_STYLES or style == "disabled":
            enable, slope, minimum = 0, any_slope(), any_minimum()
        elif style == "slope_zero":
            slope = 0
            minimum = rng.choice([0, 49, 98, 150, rng.randrange(600)])
        elif style == "slope_full":
            slope = 32767
        elif style == "min_zero":
            minimum = 0
        elif style == "min_wide":
            minimum = 32767
        elif style == "depth_limits":
            slope, minimum = [(0, 0), (32767, 0), (30000, 0), (rng.randrange(1 << 15), 32767)][index]
        elif style == "deep":
            slope, minimum = rng.randrange(700, 3000), rng.randrange(0, 20)
        elif style == "off_array":
            # The second pass leaves no column inside
            slope = rng.randrange(4000, 16384)
            minimum = [rng.choice([1200, 2000, 3000]), 0][index]
            if index == 1:
                slope = 0
        elif style == "on_column":
            # Half-widths equal to one and two pitches put abs(dx) = a on the neighbours
            pitch = p["COLUMN_PITCH"]
            slope, minimum = [(0, pitch), (0, 2 * pitch), (0, pitch - 1), (slope_for(1.0), 0)][index]
        elif style == "end_columns":
            slope, minimum = slope_for(1.0), 0
        elif style == "no_column":
            # The default lines sit 24 or 25 from the nearest column
            slope, minimum = [(0, 23), (4000, 0)][index]
        elif style == "wrap":
            minimum = 32767
            slope = rng.choice([0, 32767])
        elif style == "lateral_aperture":
            minimum = rng.choice([32767, 32000, 1000])
        elif style == "capture_aperture":
            slope, minimum = rng.choice([slope_for(1.0), slope_for(1.5)]), rng.choice([0, 98, 300])
        elif style == "aperture_random":
            enable = int(rng.random() < 0.8)
            slope, minimum = any_slope(), any_minimum()
        elif style == "passes":
            enable = [1, 1, 0, 1, 1, 0, 1, 1][index]
            slope, minimum = any_slope(), any_minimum()
        passes.append((enable, slope, minimum))
    return passes


# DELAY ARITHMETIC
# Plain integers, written from the specification and not from the RTL
def column_position(p, column):
    return (2 * column - 31) * p["COLUMN_PITCH"] // 2


def column_outputs(p, transmit, line, depth, angle, column):
    z = p["DEPTH_START"] + depth * p["DEPTH_STEP"]
    x_line = p["LINE_START"] + line * p["LINE_STEP"]
    dx = x_line - column_position(p, column)
    if z >= 1 << 15 or abs(dx) >= 1 << 15:
        return None
    r = math.isqrt(z * z + dx * dx)
    d = transmit[angle * 512 + depth] + r
    n, f = d >> 4, d & 15
    if n + 1 >= p["CAPTURE_LENGTH"] or not (p["CHANNEL_ENABLE"] >> column) & 1:
        return None
    return ((n + 1) >> 1) & 1023, (n >> 1) & 1023, f, n & 1


# RECEIVE APERTURE
# inside and edge of columns 0 to 31, from the geometry alone. Columns -1
# and 32 are the virtual columns beyond each end of the array.
def aperture(p, setting, line, depth):
    enable, slope, minimum = setting
    if not enable:
        return [True] * COLUMNS, [False] * COLUMNS
    z = p["DEPTH_START"] + depth * p["DEPTH_STEP"]
    x_line = p["LINE_START"] + line * p["LINE_STEP"]
    half_width = max(minimum, (z * slope) >> 15)
    dx = {j: x_line - column_position(p, j) for j in range(-1, COLUMNS + 1)}
    inside = {j: abs(dx[j]) < 1 << 15 and abs(dx[j]) <= half_width for j in dx}
    edge = []
    for j in range(COLUMNS):
        outer = j - 1 if dx[j] >= 0 else j + 1
        edge.append(inside[j] and not inside[outer])
    return [inside[j] for j in range(COLUMNS)], edge


def check_worked_cases():
    """The reference must give the worked cases of the aperture rule."""
    problems = []

    # F = 1, APERTURE_MIN 0, lines 0 to 3 at depths 2 to 4: one column inside, an edge
    grid = dict(DEFAULT_GRID)
    for line in range(4):
        for depth in (2, 3, 4):
            inside, edge = aperture(grid, (1, 16384, 0), line, depth)
            columns = [j for j in range(COLUMNS) if inside[j]]
            if len(columns) != 1 or not edge[columns[0]] or (line == 1 and columns != [0]):
                problems.append("default grid line %d depth %d: inside %s" % (line, depth, columns))

    # abs(dx) of column 16 is exactly 2^15, so column 15 is the edge
    grid = dict(DEFAULT_GRID, LINE_START=-32719)
    inside, edge = aperture(grid, (1, 0, 32767), 0, 0)
    if inside[16] or not inside[15] or not edge[15] or edge[0] or not inside[0]:
        problems.append("wrap case: inside 15 %s 16 %s, edge 15 %s" % (inside[15], inside[16], edge[15]))

    # A line exactly under a column: the edge bit is the same from either side
    grid = dict(DEFAULT_GRID, LINE_START=-1519, LINE_STEP=98)
    for line in range(32):
        for minimum in (0, 97, 98, 196):
            inside, edge = aperture(grid, (1, 0, minimum), line, 0)
            x_line = grid["LINE_START"] + line * grid["LINE_STEP"]
            if x_line != column_position(grid, line):
                problems.append("line %d is not under column %d" % (line, line))
            widths = [abs(x_line - column_position(grid, j)) for j in (line - 1, line + 1)]
            neighbours = [width <= minimum for width in widths]
            if edge[line] != (not neighbours[0]) or edge[line] != (not neighbours[1]):
                problems.append("line %d under its column: edge %s" % (line, edge[line]))

    if problems:
        raise SystemExit("delay_reference: worked cases disagree: " + "; ".join(problems))


# CASE FILES
# Expected word per column: [33] edge, [32] valid, [29:20] even address,
# [17:8] odd address, [7:4] fraction, [0] parity. The edge bits are exact at
# every depth, z >= 2^15 included, although such a pixel has no product.
def write_case(folder, seed, style):
    rng = random.Random(seed)
    p = choose_parameters(rng, style, seed)
    if style in ("depth_edge", "lateral_edge", "deep", "lateral_aperture"):
        transmit = [rng.randrange(0, 1000) for _ in range(4096)]
    elif style in ("capture_edge", "capture_aperture"):
        # Some delays reach 2^15 and wrap in 15 bits to values that look valid
        limit = 16 * (p["CAPTURE_LENGTH"] - 1)
        transmit = [(1 << 15) + rng.randrange(0, 600) if rng.random() < 0.1
                    else max(0, limit - rng.randrange(0, 1200)) for _ in range(4096)]
    elif style == "extreme":
        transmit = [rng.randrange(0, 1 << 16) for _ in range(4096)]
    else:
        transmit = [rng.randrange(0, 20000) for _ in range(4096)]
    settings = choose_aperture(random.Random("aperture %d %s" % (seed, style)), style, p)
    scramble = style in ("aperture_random", "passes")

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "parameters.txt"), "w") as out:
        for key in ("DEPTH_START", "DEPTH_STEP", "LINE_START", "LINE_STEP", "COLUMN_PITCH",
                    "CAPTURE_LENGTH", "CHANNEL_ENABLE", "LINES", "DEPTHS", "ANGLES"):
            value = p[key]
            if key in ("LINE_START", "LINE_STEP"):
                value &= 0xFFFF
            out.write("%x\n" % value)
        out.write("%x\n" % seed)
        out.write("%x\n" % scramble)
        for enable, slope, minimum in settings:
            out.write("%x\n%x\n%x\n" % (enable, slope, minimum))
    with open(os.path.join(folder, "transmit.hex"), "w") as out:
        for value in transmit:
            out.write("%04x\n" % value)

    inside_count = edge_count = 0
    with open(os.path.join(folder, "expected.hex"), "w") as out:
        for angle in range(p["ANGLES"]):
            for line in range(p["LINES"]):
                for depth in range(p["DEPTHS"]):
                    inside, edge = aperture(p, settings[angle], line, depth)
                    for column in range(COLUMNS):
                        result = column_outputs(p, transmit, line, depth, angle, column)
                        flags = 2 if edge[column] else 0
                        if result is None or not inside[column]:
                            out.write("%x00000000\n" % flags)
                        else:
                            even, odd, f, parity = result
                            out.write("%x%03x%03x%x%x\n" % (flags | 1, even, odd, f, parity))
                            inside_count += 1
                        edge_count += bool(flags & 2)
    print("%s: %d column-pixels valid, %d edges" % (folder, inside_count, edge_count))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--style", choices=STYLES, default="normal")
    args = parser.parse_args()
    check_worked_cases()
    write_case(args.out, args.seed, args.style)


if __name__ == "__main__":
    main()
