import dataclasses
import math

import numpy as np

from model import geometry

PULSE_SIGMA = math.sqrt(math.log(2) / 2) / math.pi / (
    geometry.FRACTIONAL_BANDWIDTH * geometry.CENTRE_FREQUENCY / 2) * geometry.SAMPLE_RATE
OVERSAMPLE = 16
PEAK_LSB = 0.9 * 2047           # strongest echo sample
NOISE_LSB = 2.0                 # rms, added after scaling
SPECKLE_DENSITY = 0.08          # scatterers per square unit
SPECKLE_MARGIN = 60.0           # units beyond the array and the image
POINT_TARGETS = ((0.3, 0.3), (0.5, 0.5), (0.7, 0.7))   # fractions of the pixel window
SHALLOW_TARGETS = ((0.3, 0.1), (0.5, 0.2), (0.7, 0.3))
CYST_RADIUS = 0.35              # of the smaller window side
CYST_DEPTH = 0.35               # of the window depth


@dataclasses.dataclass
class Phantom:
    kind: str
    x: np.ndarray               # units, lateral
    z: np.ndarray               # units, depth
    amplitude: np.ndarray
    targets: list               # point targets (x, z)
    cyst: tuple                 # (x, z, radius) or None


def pixel_window(frame):
    lines = np.array(geometry.line_positions(frame)) / 16
    depths = np.array(geometry.depth_positions(frame)) / 16
    return lines.min(), lines.max(), depths.min(), depths.max()


def point_phantom(frame, kind="point", fractions=POINT_TARGETS):
    x_first, x_last, z_first, z_last = pixel_window(frame)
    targets = [(x_first + fx * (x_last - x_first), z_first + fz * (z_last - z_first))
               for fx, fz in fractions]
    x, z = np.array(targets).T
    return Phantom(kind, x, z, np.ones(len(targets)), targets, None)


def speckle(frame, rng):
    """Scatterers filling every path the capture can hold, as positions and amplitudes."""
    x_first, x_last, _, _ = pixel_window(frame)
    array_half = geometry.row_half_extent(frame)
    left = min(x_first, -array_half) - SPECKLE_MARGIN
    right = max(x_last, array_half) + SPECKLE_MARGIN
    deepest = frame.capture_length / 2 + 8
    count = int(SPECKLE_DENSITY * (right - left) * deepest)

    x = rng.uniform(left, right, count)
    z = rng.uniform(0.5, deepest, count)
    amplitude = rng.normal(0.0, 1.0, count)
    return x, z, amplitude


def cyst_phantom(frame, rng):
    x_first, x_last, z_first, z_last = pixel_window(frame)
    x, z, amplitude = speckle(frame, rng)
    centre_x = (x_first + x_last) / 2
    centre_z = z_first + CYST_DEPTH * (z_last - z_first)
    radius = CYST_RADIUS * min(x_last - x_first, z_last - z_first)
    outside = np.hypot(x - centre_x, z - centre_z) > radius
    return Phantom("cyst", x[outside], z[outside], amplitude[outside], [], (centre_x, centre_z, radius))


def make_phantom(kind, frame, rng):
    if kind == "point":
        return point_phantom(frame)
    if kind == "shallow":
        return point_phantom(frame, "shallow", SHALLOW_TARGETS)
    if kind == "cyst":
        return cyst_phantom(frame, rng)
    if kind == "uniform":
        x, z, amplitude = speckle(frame, rng)
        return Phantom("uniform", x, z, amplitude, [], None)
    raise ValueError("phantom must be point, shallow, cyst or uniform")


def pulse(time):
    """Received echo for a scatterer at zero delay; time in samples."""
    return (np.exp(-time ** 2 / (2 * PULSE_SIGMA ** 2))
            * np.cos(2 * np.pi * geometry.CENTRE_FREQUENCY / geometry.SAMPLE_RATE * time))


def echoes(frame, design, phantom):
    """Noise-free column signals [ANGLES, CAPTURE_LENGTH, 32] before scaling.

    Scatterers lie in the imaging plane. Each echo is placed on a grid of
    1/16 sample with a linear split and then convolved with the pulse, which
    keeps the cost independent of the scatterer count.
    """
    half = int(math.ceil(4.5 * PULSE_SIGMA)) * OVERSAMPLE
    length = frame.capture_length * OVERSAMPLE + 2 * half
    kernel = pulse((np.arange(2 * half + 1) - half) / OVERSAMPLE)
    size = 1 << int(math.ceil(math.log2(length + kernel.size)))
    kernel_spectrum = np.fft.rfft(kernel, size)
    columns = np.array(geometry.column_positions(frame), dtype=np.float64) / 16

    signals = np.zeros((frame.angles, frame.capture_length, geometry.COLUMNS))
    for a, (degrees, t0) in enumerate(zip(design.angles, design.crossing_times)):
        transmit = t0 + phantom.z * math.cos(math.radians(degrees))
        receive = np.hypot(phantom.x[None, :] - columns[:, None], phantom.z[None, :])
        position = (transmit[None, :] + receive) * OVERSAMPLE + half
        index = np.floor(position).astype(np.int64)
        fraction = position - index
        keep = (index >= 0) & (index + 1 < length)
        channel = np.broadcast_to(np.arange(geometry.COLUMNS)[:, None], index.shape)
        weight = np.broadcast_to(phantom.amplitude[None, :], index.shape)
        flat_index = (channel * length + index)[keep]
        grid = (np.bincount(flat_index, weights=(weight * (1 - fraction))[keep],
                            minlength=geometry.COLUMNS * length)
                + np.bincount(flat_index + 1, weights=(weight * fraction)[keep],
                              minlength=geometry.COLUMNS * length))
        grid = grid[:geometry.COLUMNS * length].reshape(geometry.COLUMNS, length)
        spectrum = np.fft.rfft(grid, size, axis=1) * kernel_spectrum
        convolved = np.fft.irfft(spectrum, size, axis=1)
        samples = convolved[:, 2 * half + OVERSAMPLE * np.arange(frame.capture_length)]
        signals[a] = samples.T
    return signals


def channel_data(frame, design, phantom, rng, level_db=0.0):
    """Scaled float channel data with noise, and the same rounded to 12-bit samples.

    The strongest echo sample is PEAK_LSB at level 0 dB.
    """
    signals = echoes(frame, design, phantom)
    peak = np.abs(signals).max()
    if peak > 0:
        signals *= PEAK_LSB * 10 ** (level_db / 20) / peak
    analog = signals + rng.normal(0.0, NOISE_LSB, signals.shape)
    samples = np.clip(np.floor(analog + 0.5), -2048, 2047).astype(np.int64)
    return analog, samples
