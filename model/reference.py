import math

import numpy as np

from model import geometry


def aperture_weights(frame, design):
    """Receive aperture factor of every line, depth and column: 0 outside, 1/2 at an edge, else 1.

    The half-width is max(APERTURE_MIN, z / (2F)) with the design F-number,
    and the neighbour and virtual-column rules are those of the fixed-point path.
    """
    shape = (frame.lines, frame.depths, geometry.COLUMNS)
    if design.f_number is None:
        return np.ones(shape)
    z = np.array(geometry.depth_positions(frame), dtype=np.float64) / 16
    half_width = np.maximum(design.aperture_min, z / (2 * design.f_number))
    dx = (np.array(geometry.line_positions(frame), dtype=np.float64)[:, None]
          - np.array(geometry.aperture_column_positions(frame), dtype=np.float64)[None, :]) / 16
    distance = np.abs(dx)
    inside = (distance < 2 ** 11)[:, None, :] & (distance[:, None, :] <= half_width[None, :, None])

    real = np.arange(1, geometry.COLUMNS + 1)
    outer = np.where(dx[:, real] >= 0, real - 1, real + 1)
    outer_inside = np.take_along_axis(inside, np.broadcast_to(outer[:, None, :], shape), axis=2)
    inside = inside[:, :, real]
    return np.where(inside, np.where(outer_inside, 1.0, 0.5), 0.0)


def beamform(frame, design, analog):
    """Floating-point delay and sum with exact delays, compounding and IQ demodulation.

    Uses the unrounded channel data, transmit delays, apodization, mixer and
    FIR, with the validity rules of the fixed-point path and the receive
    aperture of the design F-number. Returns complex IQ [LINES, DEPTHS] before
    decimation.
    """
    z = np.array(geometry.depth_positions(frame), dtype=np.float64) / 16
    lines = np.array(geometry.line_positions(frame), dtype=np.float64) / 16
    columns = np.array(geometry.column_positions(frame), dtype=np.float64) / 16
    radius = np.hypot(z[None, :, None], lines[:, None, None] - columns[None, None, :])
    enabled = np.array([frame.column_enabled(j) for j in range(geometry.COLUMNS)])
    column_index = np.arange(geometry.COLUMNS)
    weights = design.apodization[None, None, :] * aperture_weights(frame, design)

    rf = np.zeros((frame.lines, frame.depths))
    for a, (degrees, t0) in enumerate(zip(design.angles, design.crossing_times)):
        delay = (t0 + z * math.cos(math.radians(degrees)))[None, :, None] + radius
        n = np.floor(delay).astype(np.int64)
        valid = (n >= 0) & (n + 1 < frame.capture_length) & enabled[None, None, :]
        n = np.where(valid, n, 0)
        f = delay - n
        s0 = analog[a][n, column_index]
        s1 = analog[a][n + 1, column_index]
        value = s0 + f * (s1 - s0)
        rf += np.where(valid, value * weights, 0.0).sum(axis=2)
    rf /= frame.angles

    mixed = rf * (np.cos(design.mixer_phase) - 1j * np.sin(design.mixer_phase))[None, :]
    taps = design.fir.size
    padded = np.zeros((frame.lines, frame.depths + taps - 1), dtype=complex)
    padded[:, taps // 2:taps // 2 + frame.depths] = mixed
    iq = np.zeros((frame.lines, frame.depths), dtype=complex)
    for offset in range(taps):
        iq += design.fir[offset] * padded[:, offset:offset + frame.depths]
    return iq
