import argparse
import os
import random

import delay_reference

COLUMNS = 32

# Directed cases of the edge weight, written with the delay reference of this
# bench and not with the model. Every weight is odd, so W >> 1 differs from
# W / 2 rounded. With constant samples v = 16 s, so each product is s x W'.
CASES = {
    "constant": dict(grid=delay_reference.DEFAULT_GRID, lines=64, depths=48, angles=1, slope=16384,
                     minimum=0, fe_mask=0x0, samples="constant"),
    "random": dict(grid=dict(delay_reference.DEFAULT_GRID, LINE_START=-800, LINE_STEP=100), lines=16,
                   depths=64, angles=2, slope=10923, minimum=98, fe_mask=0x2, samples="random"),
}
CAPTURE_LENGTH = 2048


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def build(name, seed):
    case = CASES[name]
    rng = random.Random(seed)
    p = dict(case["grid"], CAPTURE_LENGTH=CAPTURE_LENGTH,
             CHANNEL_ENABLE=sum(0xFF << (8 * f) for f in range(4) if not (case["fe_mask"] >> f) & 1))
    transmit = [rng.randrange(0, 4000) for _ in range(4096)]
    weights = [[rng.choice([1, 3, 255, 2 * rng.randrange(128) + 1]) for _ in range(COLUMNS)]
               for _ in range(case["lines"])]
    if case["samples"] == "constant":
        level = [[rng.choice([-2048, 2047, rng.randrange(-2048, 2048)]) for _ in range(COLUMNS)]
                 for _ in range(case["angles"])]
        samples = [[[level[a][j]] * CAPTURE_LENGTH for j in range(COLUMNS)] for a in range(case["angles"])]
    else:
        samples = [[[rng.randrange(-2048, 2048) for _ in range(CAPTURE_LENGTH)] for _ in range(COLUMNS)]
                   for _ in range(case["angles"])]
    setting = (1, case["slope"], case["minimum"])

    # CHANNEL SUMS
    sums = []
    halved = 0
    for a in range(case["angles"]):
        for l in range(case["lines"]):
            for k in range(case["depths"]):
                inside, edge = delay_reference.aperture(p, setting, l, k)
                total = 0
                for j in range(COLUMNS):
                    result = delay_reference.column_outputs(p, transmit, l, k, a, j)
                    if result is None or not inside[j]:
                        continue
                    even, odd, f, parity = result
                    n = 2 * odd + parity
                    s0, s1 = samples[a][j][n], samples[a][j][n + 1]
                    v = 16 * s0 + f * (s1 - s0)
                    weight = weights[l][j] >> 1 if edge[j] else weights[l][j]
                    total += (v * weight) >> 4
                    halved += edge[j]
                sums.append(signed(total, 26))
    return case, p, transmit, weights, samples, sums, halved


def write(folder, name, seed):
    case, p, transmit, weights, samples, sums, halved = build(name, seed)
    if halved < 200:
        raise SystemExit("edge_case %s: only %d edge column-pixels contribute" % (name, halved))
    os.makedirs(folder, exist_ok=True)
    writes = []
    for a in range(case["angles"]):
        for k in range(case["depths"]):
            writes.append((0x1000 + a * 512 + k, transmit[a * 512 + k]))
    for l in range(case["lines"]):
        for j in range(COLUMNS):
            writes.append((0x2000 + l * 32 + j, weights[l][j]))
    writes += [(0x0010, case["lines"]), (0x0011, case["depths"]), (0x0012, case["angles"]),
               (0x0013, CAPTURE_LENGTH), (0x0016, p["DEPTH_START"]), (0x0017, p["DEPTH_STEP"]),
               (0x0018, p["LINE_START"] & 0xFFFF), (0x0019, p["LINE_STEP"] & 0xFFFF),
               (0x001A, p["COLUMN_PITCH"]), (0x001D, case["fe_mask"]),
               (0x001E, case["slope"] | 1 << 16), (0x001F, case["minimum"])]
    with open(os.path.join(folder, "registers.txt"), "w") as out:
        out.write("".join("%04x %08x\n" % write for write in writes))
    with open(os.path.join(folder, "channels.hex"), "w") as out:
        for a in range(case["angles"]):
            for index in range(CAPTURE_LENGTH):
                out.write("".join("%03x\n" % (samples[a][j][index] & 0xFFF) for j in range(COLUMNS)))
    with open(os.path.join(folder, "channel_sum.hex"), "w") as out:
        out.write("".join("%07x\n" % (value & 0x3FFFFFF) for value in sums))
    print("%s: %d pixels, %d edge column-pixels at W >> 1" % (folder, len(sums), halved))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", choices=sorted(CASES), required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    write(args.out, args.case, args.seed)


if __name__ == "__main__":
    main()
