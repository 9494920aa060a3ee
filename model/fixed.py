import dataclasses

import numpy as np

from model import geometry


def saturate(bits, values):
    limit = 1 << (bits - 1)
    return np.clip(values, -limit, limit - 1)


def saturation_count(bits, values):
    limit = 1 << (bits - 1)
    return int(np.count_nonzero((values < -limit) | (values >= limit)))


def isqrt(values):
    """floor(sqrt(x)) for 0 <= x < 2^32 by the restoring digit recurrence."""
    remainder = np.array(values, dtype=np.int64, copy=True)
    if remainder.size and (remainder.min() < 0 or remainder.max() >= 2 ** 32):
        raise ValueError("isqrt input outside u32")
    root = np.zeros_like(remainder)
    bit = np.int64(1 << 30)
    while bit:
        trial = root + bit
        take = remainder >= trial
        remainder = np.where(take, remainder - trial, remainder)
        root = np.where(take, (root >> 1) + bit, root >> 1)
        bit >>= 2
    return root


def squares_direct(frame):
    z = np.array(geometry.depth_positions(frame), dtype=np.int64)
    dx = (np.array(geometry.line_positions(frame), dtype=np.int64)[:, None]
          - np.array(geometry.column_positions(frame), dtype=np.int64)[None, :])
    return z, z * z, dx, dx * dx


def squares_by_recurrence(frame):
    """Z2 and X2 stepped by addition alone, as the delay generator forms them."""
    step = frame.depth_step
    z = np.zeros(frame.depths, dtype=np.int64)
    z2 = np.zeros(frame.depths, dtype=np.int64)
    depth, square = frame.depth_start, frame.depth_start * frame.depth_start
    increment = 2 * step * frame.depth_start + step * step
    for k in range(frame.depths):
        z[k], z2[k] = depth, square
        depth += step
        square += increment
        increment += 2 * step * step

    columns = np.array(geometry.column_positions(frame), dtype=np.int64)
    dx = np.zeros((frame.lines, geometry.COLUMNS), dtype=np.int64)
    x2 = np.zeros((frame.lines, geometry.COLUMNS), dtype=np.int64)
    step = frame.line_step
    offset = frame.line_start - columns
    square = offset * offset
    increment = 2 * step * offset + step * step
    for l in range(frame.lines):
        dx[l], x2[l] = offset, square
        offset = offset + step
        square = square + increment
        increment = increment + 2 * step * step
    return z, z2, dx, x2


def receive_paths(frame):
    """R for every line, depth and column, and the geometric validity."""
    z, z2, dx, x2 = squares_direct(frame)
    geometric = (z < 2 ** 15)[None, :, None] & (np.abs(dx) < 2 ** 15)[:, None, :]
    total = np.where(geometric, z2[None, :, None] + x2[:, None, :], 0)
    return isqrt(total), geometric


def column_enables(frame):
    return np.array([frame.column_enabled(j) for j in range(geometry.COLUMNS)])


def aperture(frame):
    """inside_j and edge_j of every line, depth and column, [LINES, DEPTHS, 32] each."""
    shape = (frame.lines, frame.depths, geometry.COLUMNS)
    if not frame.aperture_enable:
        return np.ones(shape, dtype=bool), np.zeros(shape, dtype=bool)

    # Half-width a is computed exactly for every z, so pixels at z >= 2^15 still get
    # inside and edge bits, although their products are cleared by the delay rule.
    z = np.array(geometry.depth_positions(frame), dtype=np.int64)
    half_width = np.maximum(frame.aperture_min, (z * frame.aperture_slope) >> 15)
    dx = (np.array(geometry.line_positions(frame), dtype=np.int64)[:, None]
          - np.array(geometry.aperture_column_positions(frame), dtype=np.int64)[None, :])
    distance = np.abs(dx)
    inside = (distance < 2 ** 15)[:, None, :] & (distance[:, None, :] <= half_width[None, :, None])

    # neighbour one pitch further from the line, columns offset by one for j = -1
    real = np.arange(1, geometry.COLUMNS + 1)
    outer = np.where(dx[:, real] >= 0, real - 1, real + 1)
    outer_inside = np.take_along_axis(inside, np.broadcast_to(outer[:, None, :], shape), axis=2)
    inside = inside[:, :, real]
    return inside, inside & ~outer_inside


def delay(frame, tables, radius, geometric, angle):
    """n, f and validity of every line, depth and column for one angle."""
    total = tables.transmit[angle, :frame.depths][None, :, None] + radius
    n = total >> 4
    f = total & 15
    valid = geometric & (n + 1 < frame.capture_length) & column_enables(frame)[None, None, :]
    return n, f, valid


@dataclasses.dataclass
class Result:
    channel_sum: np.ndarray     # [A, L, K] S
    accumulator: np.ndarray     # [L, K] A after the last angle
    frame_store: np.ndarray     # [L, K] r
    mixed: np.ndarray           # [2, L, K] mi, mq
    filtered: np.ndarray        # [2, L, K] yi, yq
    i: np.ndarray               # [L, K / D]
    q: np.ndarray               # [L, K / D]
    statistics: dict


def channel_sums(frame, tables, channels, statistics):
    """S for every angle, line and depth; channels is [A, CAPTURE_LENGTH, 32] of 12-bit samples."""
    radius, geometric = receive_paths(frame)
    inside, edge = aperture(frame)
    columns = np.arange(geometry.COLUMNS)
    weights = tables.apodization[:frame.lines][:, None, :]
    weights = np.where(edge, weights >> 1, weights)
    sums = np.zeros((frame.angles, frame.lines, frame.depths), dtype=np.int64)
    invalid = 0
    fractions = set()
    for a in range(frame.angles):
        n, f, valid = delay(frame, tables, radius, geometric, a)
        valid &= inside
        n = np.where(valid, n, 0)
        s0 = channels[a][n, columns]
        s1 = channels[a][np.where(valid, n + 1, 0), columns]
        v = 16 * s0 + f * (s1 - s0)
        p = (v * weights) >> 4
        sums[a] = np.where(valid, p, 0).sum(axis=2)
        invalid += int(np.count_nonzero(~valid))
        fractions.update(np.unique(f[valid]).tolist())
    statistics["column_pixels"] = int(frame.angles * radius.size)
    statistics["invalid_column_pixels"] = invalid
    statistics["fractions_used"] = len(fractions)
    if frame.aperture_enable:
        statistics["outside_column_pixels"] = int(frame.angles * np.count_nonzero(~inside))
        statistics["edge_column_pixels"] = int(frame.angles * np.count_nonzero(edge))
    return sums


def demodulate(frame, tables, store, statistics, output_shift=19):
    depths = frame.depths
    cosine = tables.mixer_cos[:depths]
    sine = tables.mixer_sin[:depths]
    mixed = np.stack([(store * cosine) >> 17, (store * sine) >> 17])
    statistics["mixer_saturations"] = saturation_count(18, mixed)
    mixed = saturate(18, mixed)

    h = tables.fir
    padded = np.zeros(mixed.shape[:2] + (depths + 12,), dtype=np.int64)
    padded[..., 6:6 + depths] = mixed
    filtered = h[6] * padded[..., 6:6 + depths]
    for j in range(6):
        filtered = filtered + h[j] * (padded[..., j:j + depths] + padded[..., 12 - j:12 - j + depths])

    rounded = (filtered + (1 << (output_shift - 1))) >> output_shift
    statistics["output_saturations"] = saturation_count(16, rounded)
    output = saturate(16, rounded)
    step = 1 << frame.decimation
    return mixed, filtered, output[0][:, ::step], output[1][:, ::step]


def beamform(frame, tables, channels, store_shift=6, output_shift=19):
    """The whole fixed-point path of one frame.

    The shifts into the frame store and out of the FIR are the specified 6 and
    19 unless the word-width study overrides them.
    """
    channels = np.asarray(channels, dtype=np.int64)
    if channels.shape != (frame.angles, frame.capture_length, geometry.COLUMNS):
        raise ValueError("channel data must be [ANGLES, CAPTURE_LENGTH, 32]")
    if channels.min() < -2048 or channels.max() > 2047:
        raise ValueError("channel data outside 12 bits")

    statistics = {}
    sums = channel_sums(frame, tables, channels, statistics)

    weights = np.array(frame.angle_weights[:frame.angles], dtype=np.int64)
    updates = (sums * weights[:, None, None]) >> 12
    accumulator = np.cumsum(updates, axis=0)
    if accumulator.min() < -2 ** 23 or accumulator.max() >= 2 ** 23:
        raise ValueError("accumulator outside 24 bits")
    total = accumulator[-1]

    unsaturated = (total + (1 << (store_shift - 1))) >> store_shift
    statistics["store_saturations"] = saturation_count(18, unsaturated)
    store = saturate(18, unsaturated)

    mixed, filtered, i, q = demodulate(frame, tables, store, statistics, output_shift)
    statistics.update({
        "nonzero_sums": int(np.count_nonzero(sums)),
        "largest_sum": int(np.abs(sums).max()),
        "largest_store": int(np.abs(store).max()),
        "largest_output": int(max(np.abs(i).max(), np.abs(q).max())),
    })
    return Result(channel_sum=sums, accumulator=total, frame_store=store, mixed=mixed,
                  filtered=filtered, i=i, q=q, statistics=statistics)
