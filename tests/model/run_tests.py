import contextlib
import dataclasses
import io
import math
import os
import subprocess
import sys
import tempfile
import time
import traceback

import numpy as np

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..")))

from model import (aperture_profile, casefiles, fixed, geometry, metrics, phantom, reference,  # noqa: E402
                   tables, word_widths)

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CORRUPT_CASE = "--corrupt-case" in sys.argv
APERTURE_FAULT = sys.argv[sys.argv.index("--aperture-fault") + 1] if "--aperture-fault" in sys.argv else None


def small_case(lines=4, depths=32, angles=2, capture_length=256, kind="point", seed=3, fe_mask=0,
               decimation=1):
    frame = tables.default_frame(lines=lines, depths=depths, angles=angles, capture_length=capture_length,
                                 decimation=decimation, fe_mask=fe_mask)
    table_set, design = tables.build(frame)
    rng = np.random.default_rng(seed)
    scene = phantom.make_phantom(kind, frame, rng)
    analog, samples = phantom.channel_data(frame, design, scene, rng)
    return frame, table_set, samples


# SPECIFICATION WRITTEN OUT WITH PYTHON INTEGERS
def saturate(bits, value):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def scalar_aperture(frame, l, k):
    """inside_j and edge_j of one pixel for j = 0 to 31, as lists of booleans."""
    if not frame.aperture_enable:
        return [True] * 32, [False] * 32
    z = frame.depth_start + k * frame.depth_step
    a = max(frame.aperture_min, (z * frame.aperture_slope) >> 15)
    x_line = frame.line_start + l * frame.line_step

    def dx(j):
        return x_line - (2 * j - 31) * frame.column_pitch // 2

    def inside(j):
        return abs(dx(j)) < 2 ** 15 and abs(dx(j)) <= a

    flags = [inside(j) for j in range(32)]
    edges = [inside(j) and not inside(j - 1 if dx(j) >= 0 else j + 1) for j in range(32)]
    return flags, edges


def scalar_beamform(frame, table_set, samples, aperture=False):
    """Release 1.0 rule, with the receive aperture added when aperture is set."""
    sums = {}
    store = {}
    for l in range(frame.lines):
        x_line = frame.line_start + l * frame.line_step
        for k in range(frame.depths):
            z = frame.depth_start + k * frame.depth_step
            inside, edge = scalar_aperture(frame, l, k) if aperture else ([True] * 32, [False] * 32)
            accumulator = 0
            for a in range(frame.angles):
                total = 0
                for j in range(32):
                    dx = x_line - (2 * j - 31) * frame.column_pitch // 2
                    if z >= 2 ** 15 or abs(dx) >= 2 ** 15 or (frame.fe_mask >> (j // 8)) & 1:
                        continue
                    if not inside[j]:
                        continue
                    delay = int(table_set.transmit[a][k]) + math.isqrt(z * z + dx * dx)
                    n, f = delay >> 4, delay & 15
                    if n + 1 >= frame.capture_length:
                        continue
                    s0, s1 = int(samples[a][n][j]), int(samples[a][n + 1][j])
                    v = 16 * s0 + f * (s1 - s0)
                    weight = int(table_set.apodization[l][j])
                    total += (v * (weight >> 1 if edge[j] else weight)) >> 4
                sums[a, l, k] = total
                t = (total * frame.angle_weights[a]) >> 12
                accumulator = t if a == 0 else accumulator + t
            store[l, k] = saturate(18, (accumulator + 32) >> 6)

    h = [int(value) for value in table_set.fir]
    iq = {}
    for l in range(frame.lines):
        for table, part in ((table_set.mixer_cos, 0), (table_set.mixer_sin, 1)):
            mixed = [saturate(18, (store[l, k] * int(table[k])) >> 17) for k in range(frame.depths)]

            def m(index):
                return mixed[index] if 0 <= index < frame.depths else 0

            for k in range(frame.depths):
                y = h[6] * m(k) + sum(h[j] * (m(k - 6 + j) + m(k + 6 - j)) for j in range(6))
                iq[part, l, k] = saturate(16, (y + (1 << 18)) >> 19)
    return sums, store, iq


# PLANTED APERTURE FAULTS
def faulty_aperture(frame, fault):
    shape = (frame.lines, frame.depths, geometry.COLUMNS)
    if not frame.aperture_enable and fault != "ignore-enable":
        return np.ones(shape, dtype=bool), np.zeros(shape, dtype=bool)
    z = np.array(geometry.depth_positions(frame), dtype=np.int64)
    half_width = (z * frame.aperture_slope) >> 15
    if fault != "ignore-min":
        half_width = np.maximum(frame.aperture_min, half_width)
    dx = (np.array(geometry.line_positions(frame), dtype=np.int64)[:, None]
          - np.array(geometry.aperture_column_positions(frame), dtype=np.int64)[None, :])
    distance = np.abs(dx)[:, None, :]
    if fault == "abs-wrap":
        distance = np.abs(dx.astype(np.int16)).astype(np.int64)[:, None, :]
    limit = distance < 2 ** 15
    if fault == "strict-compare":
        covered = distance < half_width[None, :, None]
    else:
        covered = distance <= half_width[None, :, None]
    inside = np.broadcast_to(limit & covered, shape[:2] + (geometry.COLUMNS + 2,)).copy()
    if fault == "no-virtual-columns":
        inside[:, :, 0] = inside[:, :, -1] = True
    if fault == "mask-is-outside":
        inside[:, :, 1:-1] &= fixed.column_enables(frame)[None, None, :]
    real = np.arange(1, geometry.COLUMNS + 1)
    if fault == "near-neighbour":
        outer = np.where(dx[:, real] >= 0, real + 1, real - 1)
    else:
        outer = np.where(dx[:, real] >= 0, real - 1, real + 1)
    outer_inside = np.take_along_axis(inside, np.broadcast_to(outer[:, None, :], shape), axis=2)
    inside = inside[:, :, real]
    edge = inside & ~outer_inside
    if fault == "inside-ignored":
        inside = np.ones(shape, dtype=bool)
    if fault == "no-edge":
        edge = np.zeros(shape, dtype=bool)
    return inside, edge


def reference_without_edges(frame, design, rule=reference.aperture_weights):
    return np.where(rule(frame, design) > 0, 1.0, 0.0)


def registers_without_enable(frame, values=geometry.Frame.register_values):
    registers = values(frame)
    registers["APERTURE_CONTROL"] &= 0x7FFF
    return registers


if APERTURE_FAULT == "reference-no-edge":
    reference.aperture_weights = reference_without_edges
elif APERTURE_FAULT == "register-no-enable":
    geometry.Frame.register_values = registers_without_enable
elif APERTURE_FAULT:
    fixed.aperture = lambda frame: faulty_aperture(frame, APERTURE_FAULT)


# APERTURE HELPERS
def aperture_frame(f_number=1.0, aperture_min=0, **fields):
    frame = geometry.Frame(**dict(dict(lines=4, depths=16, angles=1, capture_length=512), **fields))
    frame.aperture_enable = True
    frame.aperture_slope = geometry.aperture_slope(f_number) if f_number else 0
    frame.aperture_min = aperture_min
    frame.check()
    return frame


def noise_case(frame, weight=200, seed=7):
    """Tables of the frame with a flat apodization, and uniform random 12-bit channels."""
    table_set, _ = tables.build(frame)
    table_set.apodization[:] = weight
    rng = np.random.default_rng(seed)
    samples = rng.integers(-2048, 2048, (frame.angles, frame.capture_length, geometry.COLUMNS))
    return table_set, samples


def without_aperture(frame):
    return dataclasses.replace(frame, aperture_enable=False)


def column_product(frame, table_set, samples, angle, l, k, j, weight):
    z = frame.depth_start + k * frame.depth_step
    dx = frame.line_start + l * frame.line_step - (2 * j - 31) * frame.column_pitch // 2
    delay = int(table_set.transmit[angle][k]) + math.isqrt(z * z + dx * dx)
    n, f = delay >> 4, delay & 15
    assert n + 1 < frame.capture_length
    s0, s1 = int(samples[angle][n][j]), int(samples[angle][n + 1][j])
    return ((16 * s0 + f * (s1 - s0)) * weight) >> 4


def columns_of(flags):
    return np.flatnonzero(flags).tolist()


# TESTS
def test_aperture_matches_scalar_specification():
    rng = np.random.default_rng(23)
    seen = {"outside": 0, "edge": 0, "invalid": 0}
    for trial in range(10):
        frame = aperture_frame(
            f_number=float(rng.choice([0.7, 1.0, 1.3, 1.5, 2.0])),
            aperture_min=int(rng.choice([0, 49, 98, 400])),
            lines=int(rng.integers(3, 6)), angles=int(rng.integers(1, 3)),
            depth_start=int(rng.integers(0, 3000)), depth_step=int(rng.integers(16, 64)),
            line_start=int(rng.integers(-2000, 1500)), line_step=int(rng.integers(20, 200)),
            fe_mask=int(rng.integers(0, 16)))
        table_set, samples = noise_case(frame, seed=trial)
        table_set.apodization[:frame.lines] = rng.integers(0, 256, (frame.lines, geometry.COLUMNS))
        result = fixed.beamform(frame, table_set, samples)
        sums, store, iq = scalar_beamform(frame, table_set, samples, aperture=True)
        inside, edge = fixed.aperture(frame)
        for l in range(frame.lines):
            for k in range(frame.depths):
                flags, edges = scalar_aperture(frame, l, k)
                assert inside[l, k].tolist() == flags, "inside differs at %d %d of %s" % (l, k, frame)
                assert edge[l, k].tolist() == edges, "edge differs at %d %d of %s" % (l, k, frame)
        for (a, l, k), value in sums.items():
            assert result.channel_sum[a, l, k] == value, "S differs at %d %d %d of %s" % (a, l, k, frame)
        for (l, k), value in store.items():
            assert result.frame_store[l, k] == value, "r differs at %d %d" % (l, k)
        for (part, l, k), value in iq.items():
            assert (result.i, result.q)[part][l, k] == value, "IQ differs at %d %d" % (l, k)
        seen["outside"] += int(np.count_nonzero(~inside))
        seen["edge"] += int(np.count_nonzero(edge))
        seen["invalid"] += result.statistics["invalid_column_pixels"]
    assert all(seen.values()), seen


def test_aperture_end_column_is_an_edge():
    frame = aperture_frame(f_number=1.0, aperture_min=0)
    table_set, samples = noise_case(frame)
    inside, edge = fixed.aperture(frame)
    for l, column in ((0, 0), (1, 0), (2, 1), (3, 1)):
        for k in (2, 3, 4):
            assert columns_of(inside[l, k]) == [column], (l, k, columns_of(inside[l, k]))
            assert columns_of(edge[l, k]) == [column], (l, k, columns_of(edge[l, k]))
    sums = fixed.beamform(frame, table_set, samples).channel_sum
    for k in (2, 3, 4):
        assert sums[0, 1, k] == column_product(frame, table_set, samples, 0, 1, k, 0, 100), k


def test_aperture_column_at_the_coordinate_limit():
    frame = aperture_frame(f_number=1.0, aperture_min=32767, lines=1, depth_step=2, capture_length=2048,
                           line_start=-32719)
    table_set, samples = noise_case(frame)
    inside, edge = fixed.aperture(frame)
    for k in range(frame.depths):
        assert columns_of(inside[0, k]) == list(range(16)), k
        assert columns_of(edge[0, k]) == [15], k
    sums = fixed.beamform(frame, table_set, samples).channel_sum
    full = fixed.beamform(without_aperture(frame), table_set, samples).channel_sum
    for k in range(frame.depths):
        lost = (column_product(frame, table_set, samples, 0, 0, k, 15, 200)
                - column_product(frame, table_set, samples, 0, 0, k, 15, 100))
        assert sums[0, 0, k] == full[0, 0, k] - lost, k


def test_aperture_line_on_a_column():
    for aperture_min, slope_f, expect in ((97, None, "alone"), (98, None, "three"), (196, None, "five"),
                                          (0, 1.0, "depth")):
        frame = aperture_frame(f_number=slope_f, aperture_min=aperture_min, lines=32,
                               line_start=-1519, line_step=98)
        inside, edge = fixed.aperture(frame)
        for l in range(32):
            for k in range(frame.depths):
                if expect == "depth":
                    half_columns = 16 * k // 98
                else:
                    half_columns = {"alone": 0, "three": 1, "five": 2}[expect]
                wanted = [j for j in range(l - half_columns, l + half_columns + 1) if 0 <= j < 32]
                edges = [j for j in (l - half_columns, l + half_columns) if 0 <= j < 32]
                assert columns_of(inside[l, k]) == wanted, (aperture_min, l, k, columns_of(inside[l, k]))
                assert columns_of(edge[l, k]) == sorted(set(edges)), (aperture_min, l, k,
                                                                      columns_of(edge[l, k]))
    table_set, samples = noise_case(frame)
    sums, _, _ = scalar_beamform(frame, table_set, samples, aperture=True)
    result = fixed.beamform(frame, table_set, samples)
    assert all(result.channel_sum[key] == value for key, value in sums.items())


def test_aperture_pixel_with_no_column_inside():
    frame = aperture_frame(f_number=1.0, aperture_min=0, lines=64, angles=2)
    table_set, samples = noise_case(frame)
    inside, _ = fixed.aperture(frame)
    assert not inside[:, :2].any() and inside[:, 2].any()
    result = fixed.beamform(frame, table_set, samples)
    full = fixed.beamform(without_aperture(frame), table_set, samples)
    assert np.count_nonzero(full.channel_sum[:, :, :2]) > 250
    assert not result.channel_sum[:, :, :2].any() and not result.frame_store[:, :2].any()
    assert np.count_nonzero(result.channel_sum[:, :, 2]) > 100


def test_aperture_disabled_is_release_1_0():
    rng = np.random.default_rng(31)
    for fe_mask, angles, kind in ((0, 2, "point"), (0b0110, 3, "cyst"), (0b1000, 1, "cyst")):
        frame, table_set, samples = small_case(lines=3, depths=16, angles=angles, capture_length=200,
                                               kind=kind, fe_mask=fe_mask, decimation=0)
        release = fixed.beamform(frame, table_set, samples)
        sums, store, iq = scalar_beamform(frame, table_set, samples)
        frame.aperture_slope = int(rng.integers(0, 2 ** 15))
        frame.aperture_min = int(rng.integers(0, 2 ** 15))
        result = fixed.beamform(frame, table_set, samples)
        assert all(result.channel_sum[key] == value for key, value in sums.items())
        assert all(result.frame_store[key] == value for key, value in store.items())
        assert all((result.i, result.q)[part][l, k] == value for (part, l, k), value in iq.items())
        for name in ("channel_sum", "frame_store", "i", "q"):
            assert np.array_equal(getattr(result, name), getattr(release, name)), name
        assert result.statistics == release.statistics
        inside, edge = fixed.aperture(frame)
        assert inside.all() and not edge.any()


def test_aperture_beyond_the_array_is_release_1_0():
    frame = tables.default_frame()
    table_set, design = tables.build(frame)
    rng = np.random.default_rng(4)
    scene = phantom.make_phantom("point", frame, rng)
    _, samples = phantom.channel_data(frame, design, scene, rng)
    release = fixed.beamform(frame, table_set, samples)
    wide = dataclasses.replace(frame, aperture_enable=True, aperture_slope=16384, aperture_min=32767)
    result = fixed.beamform(wide, table_set, samples)
    for name in ("channel_sum", "frame_store", "i", "q"):
        assert np.array_equal(getattr(result, name), getattr(release, name)), name

    # 3161 reaches the far virtual column from line 0, 3160 only from line 63
    narrow = aperture_frame(f_number=None, aperture_min=3161, lines=64, angles=1)
    table_set, samples = noise_case(narrow)
    release = fixed.beamform(without_aperture(narrow), table_set, samples).channel_sum
    assert np.array_equal(fixed.beamform(narrow, table_set, samples).channel_sum, release)
    narrow.aperture_min = 3160
    _, edge = fixed.aperture(narrow)
    assert columns_of(edge[0, 0]) == [31] and not edge[1:].any()
    assert not np.array_equal(fixed.beamform(narrow, table_set, samples).channel_sum, release)


def test_aperture_masked_front_end_is_a_gap():
    frame = aperture_frame(f_number=1.0, aperture_min=0, lines=64, depth_start=900, depth_step=16,
                           fe_mask=0b0010)
    unmasked = dataclasses.replace(frame, fe_mask=0)
    inside, edge = fixed.aperture(frame)
    clear_inside, clear_edge = fixed.aperture(unmasked)
    assert np.array_equal(inside, clear_inside) and np.array_equal(edge, clear_edge)
    line = 23
    assert columns_of(inside[line, 15]) == list(range(6, 18)) and columns_of(edge[line, 15]) == [6, 17]
    table_set, samples = noise_case(frame)
    sums = fixed.beamform(frame, table_set, samples).channel_sum
    for k in range(frame.depths):
        kept = sum(column_product(frame, table_set, samples, 0, line, k, j, 100 if edge[line, k, j] else 200)
                   for j in columns_of(inside[line, k]) if not 8 <= j < 16)
        assert sums[0, line, k] == kept, k


def test_aperture_registers_and_case_files():
    values = geometry.Frame().register_values()
    assert (values["APERTURE_CONTROL"], values["APERTURE_MIN"]) == (0x2AAB, 98)
    assert [geometry.aperture_slope(f) for f in (1.0, 1.5, 2.0)] == [16384, 10923, 8192]
    for bad in (dict(aperture_slope=2 ** 15), dict(aperture_min=2 ** 15), dict(aperture_min=-1)):
        try:
            geometry.Frame(**bad).check()
        except ValueError:
            continue
        raise AssertionError("check() accepted %s" % bad)
    try:
        casefiles.apply_writes([(0x001E, 0x00008000)])
    except ValueError:
        pass
    else:
        raise AssertionError("APERTURE_CONTROL with bit 15 set was accepted")

    frame = tables.default_frame(lines=16, depths=32, angles=2, capture_length=256, f_number=1.5,
                                 aperture_min=40)
    table_set, _ = tables.build(frame, 1.5)
    writes = casefiles.register_writes(frame, table_set)
    addresses = [address for address, _ in writes]
    position = addresses.index(0x001E)
    assert addresses[position - 1:position + 3] == [0x001D, 0x001E, 0x001F, 0x0020]
    assert [data for _, data in writes[position:position + 2]] == [0x12AAB, 40]
    decoded, _ = casefiles.apply_writes(writes)
    assert decoded == frame

    with tempfile.TemporaryDirectory() as folder:
        completed = subprocess.run(
            [sys.executable, "-m", "model.write_case", "--out", folder, "--lines", "16", "--depths", "32",
             "--angles", "2", "--capture-length", "256", "--aperture", "1.5", "--aperture-min", "40"],
            cwd=ROOT, capture_output=True, text=True, timeout=60)
        assert completed.returncode == 0, completed.stderr
        lines = casefiles.read_lines(os.path.join(folder, "registers.txt"))
        assert "001e 00012aab" in lines and "001f 00000028" in lines
        frame = casefiles.read_case(folder)["frame"]
        assert (frame.aperture_enable, frame.aperture_slope, frame.aperture_min) == (True, 10923, 40)
        assert casefiles.check_case(folder) == []


def test_reference_aperture_follows_the_fixed_rule():
    for f_number in (1.0, 1.5, 2.0):
        for aperture_min in (0, 98, 400):
            frame = tables.default_frame(depths=128, f_number=f_number, aperture_min=aperture_min)
            _, design = tables.build(frame, f_number)
            inside, edge = fixed.aperture(frame)
            expected = np.where(inside, np.where(edge, 0.5, 1.0), 0.0)
            weights = reference.aperture_weights(frame, design)
            assert np.array_equal(weights, expected), (f_number, aperture_min)
    _, design = tables.build(frame)
    assert design.f_number == 2 ** 14 / frame.aperture_slope
    _, design = tables.build(without_aperture(frame), 2.0)
    assert design.f_number is None and (reference.aperture_weights(frame, design) == 1).all()


def test_isqrt_matches_math_isqrt():
    rng = np.random.default_rng(11)
    roots = np.concatenate([np.arange(0, 300), rng.integers(0, 2 ** 16, 2000), [2 ** 16 - 1]])
    values = np.concatenate([
        rng.integers(0, 2 ** 32, 20000),
        roots * roots, np.maximum(roots * roots - 1, 0), roots * roots + 1,
        [0, 1, 2, 3, 2 ** 31 - 1, 2 ** 31, 2 ** 32 - 1],
    ]).astype(np.int64)
    values = values[values < 2 ** 32]
    got = fixed.isqrt(values)
    expected = np.array([math.isqrt(int(v)) for v in values])
    assert np.array_equal(got, expected), "%d roots differ" % np.count_nonzero(got != expected)
    try:
        fixed.isqrt(np.array([2 ** 32]))
    except ValueError:
        return
    raise AssertionError("isqrt accepted an input above u32")


def test_recurrence_gives_same_squares():
    rng = np.random.default_rng(5)
    frames = [geometry.Frame(), tables.default_frame(lines=4, depths=32, angles=2, capture_length=256)]
    for _ in range(20):
        frames.append(geometry.Frame(
            lines=int(rng.integers(1, 65)), depths=int(rng.integers(1, 33)) * 16,
            depth_start=int(rng.integers(0, 2 ** 15)), depth_step=int(rng.integers(0, 2 ** 15)),
            line_start=int(rng.integers(-2 ** 15, 2 ** 15)), line_step=int(rng.integers(-2 ** 15, 2 ** 15)),
            column_pitch=2 * int(rng.integers(0, 2 ** 14))))
    for frame in frames:
        direct = fixed.squares_direct(frame)
        stepped = fixed.squares_by_recurrence(frame)
        for name, a, b in zip(("z", "Z2", "dx", "X2"), direct, stepped):
            assert np.array_equal(a, b), "%s differs for %s" % (name, frame)


def test_vectorised_path_matches_scalar_specification():
    for fe_mask, angles, kind in ((0, 2, "point"), (0b0110, 3, "cyst")):
        frame, table_set, samples = small_case(lines=3, depths=16, angles=angles, capture_length=200,
                                               kind=kind, fe_mask=fe_mask, decimation=0)
        result = fixed.beamform(frame, table_set, samples)
        sums, store, iq = scalar_beamform(frame, table_set, samples)
        for (a, l, k), value in sums.items():
            assert result.channel_sum[a, l, k] == value, "S differs at %d %d %d" % (a, l, k)
        for (l, k), value in store.items():
            assert result.frame_store[l, k] == value, "r differs at %d %d" % (l, k)
        for (part, l, k), value in iq.items():
            got = (result.i, result.q)[part][l, k]
            assert got == value, "%s differs at %d %d" % ("IQ"[part], l, k)
        assert result.statistics["invalid_column_pixels"] > 0


def test_masked_front_ends_ignore_their_columns():
    frame, table_set, samples = small_case(fe_mask=0b1001)
    result = fixed.beamform(frame, table_set, samples)
    disturbed = samples.copy()
    disturbed[:, :, 0:8] = 2047
    disturbed[:, :, 24:32] = -2048
    assert np.array_equal(fixed.beamform(frame, table_set, disturbed).channel_sum, result.channel_sum)
    unmasked, _, _ = small_case()
    assert not np.array_equal(fixed.beamform(unmasked, table_set, samples).channel_sum, result.channel_sum)


def test_tables():
    frame = tables.default_frame()
    table_set, design = tables.build(frame)
    h = table_set.fir
    assert h[6] + 2 * h[:6].sum() == 2 ** 17
    assert table_set.mixer_cos[0] == 131071 and table_set.mixer_sin[0] == 0
    assert table_set.mixer_cos.min() >= -2 ** 17 and table_set.mixer_sin.max() < 2 ** 17
    assert table_set.transmit.min() >= 0 and table_set.transmit.max() < 2 ** 16
    assert table_set.apodization.min() >= 0 and table_set.apodization.max() <= 255
    assert frame.angle_weights == (255,) * 8
    assert [tables.angle_weight(a) for a in range(1, 9)] == [255] * 8
    assert (frame.line_start, frame.depth_start) == (-1544, 0)
    defaults = geometry.Frame()
    assert all(getattr(frame, name) == getattr(defaults, name)
               for name in ("depth_step", "line_step", "column_pitch", "trigger_lead", "adc_latency"))
    # the outer row fires at history address 0, never before
    for a, degrees in enumerate(design.angles):
        rows = (np.arange(geometry.ROWS) - (geometry.ROWS - 1) / 2) * frame.column_pitch / 16
        firing = design.crossing_times[a] + rows * math.sin(math.radians(degrees))
        assert firing.min() > -1e-9 and abs(firing.min()) < 1e-9


def test_case_written_and_read_back():
    frame, table_set, samples = small_case(kind="cyst", fe_mask=0b0100)
    result = fixed.beamform(frame, table_set, samples)
    with tempfile.TemporaryDirectory() as folder:
        casefiles.write_case(folder, frame, table_set, samples, result, seed=3, frames=2)
        with open(os.path.join(folder, "case.txt")) as handle:
            keys = [line.split("=")[0] for line in handle.read().split()]
        assert tuple(keys) == casefiles.CASE_KEYS
        widths = {"channels.hex": 3, "channel_sum.hex": 7, "frame_store.hex": 5, "iq.hex": 8}
        counts = {"channels.hex": 2 * 256 * 32, "channel_sum.hex": 2 * 4 * 32, "frame_store.hex": 4 * 32,
                  "iq.hex": 4 * 16}
        for name, digits in widths.items():
            lines = casefiles.read_lines(os.path.join(folder, name))
            assert len(lines) == counts[name], name
            assert all(len(line) == digits for line in lines), name
        writes = [line.split() for line in casefiles.read_lines(os.path.join(folder, "registers.txt"))]
        addresses = [int(address, 16) for address, _ in writes]
        parameters = [index for index, address in enumerate(addresses) if 0x10 <= address < 0x30]
        assert parameters == list(range(len(addresses) - len(parameters), len(addresses)))
        assert (0x001D, 0b0100) in [(a, int(d, 16)) for a, d in zip(addresses, (d for _, d in writes))]

        if CORRUPT_CASE:
            path = os.path.join(folder, "iq.hex")
            lines = casefiles.read_lines(path)
            lines[5] = "%08x" % (int(lines[5], 16) ^ 0x00010000)
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")

        data = casefiles.read_case(folder)
        assert data["case"]["FRAMES"] == 2 and data["frame"].fe_mask == 0b0100
        assert np.array_equal(data["channels"], samples)
        assert np.array_equal(data["tables"].transmit[:2, :32], table_set.transmit[:2, :32])
        mismatches = casefiles.check_case(folder)
        assert not mismatches, "; ".join(mismatches)


def test_small_cli_case_exercises_the_path():
    with tempfile.TemporaryDirectory() as folder:
        start = time.time()
        completed = subprocess.run(
            [sys.executable, "-m", "model.write_case", "--out", folder, "--lines", "4", "--depths", "32",
             "--angles", "2", "--capture-length", "256", "--decimation", "1", "--phantom", "point",
             "--seed", "1"], cwd=ROOT, capture_output=True, text=True, timeout=60)
        elapsed = time.time() - start
        assert completed.returncode == 0, completed.stderr
        assert elapsed < 5, "write_case took %.1f s" % elapsed
        fields = dict(item.split("=") for item in completed.stdout.split())
        assert int(fields["fractions_used"]) == 16
        assert 0 < int(fields["invalid_column_pixels"]) < int(fields["column_pixels"])
        assert int(fields["nonzero_sums"]) > 0
        for key in ("store_saturations", "mixer_saturations", "output_saturations"):
            assert int(fields[key]) == 0, key
        assert casefiles.check_case(folder) == []


def test_write_case_rejects_bad_arguments():
    with tempfile.TemporaryDirectory() as folder:
        for bad in (["--depths", "40"], ["--angles", "9"], ["--capture-length", "255"],
                    ["--masked-front-ends", "16"], ["--aperture", "0.4"], ["--aperture", "0"],
                    ["--aperture-min", "32768"]):
            completed = subprocess.run([sys.executable, "-m", "model.write_case", "--out", folder] + bad,
                                       cwd=ROOT, capture_output=True, text=True, timeout=60)
            assert completed.returncode != 0, bad
            assert not os.listdir(folder), bad


def test_metrics_on_known_images():
    frame = geometry.Frame(lines=40, depths=64, line_start=-20 * 16, line_step=16, depth_step=16)
    x, z = metrics.pixel_coordinates(frame)
    cyst = (0.0, 32.0, 12.0)
    inside, outside = metrics.cyst_regions(frame, cyst)
    assert inside.sum() > 100 and outside.sum() > 100 and not (inside & outside).any()
    image = np.where(np.hypot(x, z - 32) < 12, 1.0, 10.0)
    result = metrics.contrast(image, inside, outside)
    assert abs(result["cr_db"] - 20.0) < 1e-9 and result["gcnr"] == 1.0 and math.isinf(result["cnr"])

    rng = np.random.default_rng(2)
    speckle = rng.rayleigh(1.0, image.shape)
    same = metrics.contrast(speckle, inside, outside)
    assert abs(same["cr_db"]) < 0.5 and same["gcnr"] < 0.2
    scaled = np.where(inside, speckle * 0.1, speckle)
    result = metrics.contrast(scaled, inside, outside)
    assert abs(result["cr_db"] - 20.0) < 0.5

    sigma = 3.0
    profile = np.exp(-(np.arange(41) - 20.3) ** 2 / (2 * sigma ** 2))
    expected = 2 * sigma * math.sqrt(2 * math.log(2))
    assert abs(metrics.width_6db(profile, 20) - expected) < 0.1
    assert math.isnan(metrics.width_6db(profile[18:], 2))


def test_full_scale_word_widths():
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        status = word_widths.main(["--levels", "none"])
    assert status == 0, output.getvalue()


def test_full_scale_word_widths_with_aperture():
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        status = word_widths.main(["--levels", "none", "--apertures", "1.0,1.5,2.0",
                                   "--phantoms", "point,cyst,shallow"])
    assert status == 0, output.getvalue()


def test_aperture_end_lines_profile():
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        status = aperture_profile.main(["--apodization", "flat"])
    assert status == 0, output.getvalue()


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    passed = failed = 0
    for name, function in tests:
        start = time.time()
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc(file=sys.stdout)
        else:
            passed += 1
            print("ok   %s (%.1f s)" % (name, time.time() - start))
    print("%d passed, %d failed" % (passed, failed))
    return 0 if passed and not failed else 1


if __name__ == "__main__":
    sys.exit(main())
