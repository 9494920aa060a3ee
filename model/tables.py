import dataclasses
import math

import numpy as np

from model import geometry

FIR_TAPS = 13
FIR_CUTOFF = 1.2e6          # Hz, above the 0.75 MHz half-band of the echo
UNITY = 2 ** 17             # s18 tables and FIR


@dataclasses.dataclass
class Tables:
    """Host-loaded tables, as integers in the widths of the register map."""
    transmit: np.ndarray        # [8, 512] u16
    apodization: np.ndarray     # [64, 32] u8
    mixer_cos: np.ndarray       # [512] s18
    mixer_sin: np.ndarray       # [512] s18, negated sine
    fir: np.ndarray             # [7] s18, h0 to h6


@dataclasses.dataclass
class Design:
    """Floating-point values the integer tables were rounded from."""
    angles: list                # degrees
    crossing_times: list        # t0 in samples
    apodization: np.ndarray     # [32]
    mixer_phase: np.ndarray     # [DEPTHS] radians
    fir: np.ndarray             # [13] full impulse response, DC gain 1
    f_number: float = None      # receive aperture, None when APERTURE_ENABLE is clear
    aperture_min: float = 0.0   # units


def round_half_up(values):
    return np.floor(np.asarray(values, dtype=np.float64) + 0.5).astype(np.int64)


def s18(values):
    return np.clip(values, -UNITY, UNITY - 1)


# TRANSMIT
def transmit_design(frame):
    angles = geometry.angle_degrees(frame.angles)
    return angles, [geometry.crossing_time(frame, degrees) for degrees in angles]


def transmit_table(frame):
    """TX = round(16 (z cos(theta) + t0)) for the angles and depths in use."""
    angles, crossing_times = transmit_design(frame)
    table = np.zeros((geometry.MAX_ANGLES, geometry.MAX_DEPTHS), dtype=np.int64)
    depth = np.array(geometry.depth_positions(frame), dtype=np.float64) / 16
    for a, (degrees, t0) in enumerate(zip(angles, crossing_times)):
        delays = round_half_up(16 * (depth * math.cos(math.radians(degrees)) + t0))
        if delays.min() < 0 or delays.max() >= 2 ** 16:
            raise ValueError("transmit delay outside u16")
        table[a, :frame.depths] = delays
    return table


# APODIZATION
def apodization_design():
    """Periodic Hann over the 32 columns, so no column is wasted at zero weight."""
    columns = np.arange(geometry.COLUMNS)
    return np.sin(np.pi * (columns + 0.5) / geometry.COLUMNS) ** 2


def apodization_table(frame, design=None):
    if design is None:
        design = apodization_design()
    weights = np.minimum(255, round_half_up(256 * design))
    table = np.zeros((geometry.MAX_LINES, geometry.COLUMNS), dtype=np.int64)
    table[:frame.lines] = weights
    return table


# MIXER
def mixer_phase(frame):
    """Phase of the centre frequency at the two-way time of each depth pixel."""
    depth = np.array(geometry.depth_positions(frame), dtype=np.float64) / 16
    return 2 * np.pi * geometry.CENTRE_FREQUENCY / geometry.SAMPLE_RATE * 2 * depth


def mixer_tables(frame):
    phase = mixer_phase(frame)
    cosine = np.zeros(geometry.MAX_DEPTHS, dtype=np.int64)
    sine = np.zeros(geometry.MAX_DEPTHS, dtype=np.int64)
    cosine[:frame.depths] = s18(round_half_up(UNITY * np.cos(phase)))
    sine[:frame.depths] = s18(round_half_up(-UNITY * np.sin(phase)))
    return cosine, sine


# FIR
def rf_sample_rate(frame):
    return geometry.SAMPLE_RATE * 16 / (2 * frame.depth_step)


def fir_design(frame):
    """Hamming-windowed sinc, normalised to unit DC gain."""
    offsets = np.arange(FIR_TAPS) - FIR_TAPS // 2
    cutoff = FIR_CUTOFF / rf_sample_rate(frame)
    response = 2 * cutoff * np.sinc(2 * cutoff * offsets) * np.hamming(FIR_TAPS)
    return response / response.sum()


def fir_coefficients(frame):
    """h0 to h6 with h6 the centre tap, the centre absorbing rounding so the DC gain is 2^17."""
    response = fir_design(frame)
    half = round_half_up(UNITY * response[:FIR_TAPS // 2 + 1])
    half[-1] = UNITY - 2 * half[:-1].sum()
    return s18(half)


# ANGLE WEIGHTS
def angle_weight(angles):
    return 255


def angle_weights(angles, weight=None):
    if weight is None:
        weight = angle_weight(angles)
    return tuple(weight if a < angles else 255 for a in range(geometry.MAX_ANGLES))


# FULL SET
def build(frame, f_number=None, apodization=None):
    """Integer tables and their design values.

    f_number is the F the host meant when it wrote APERTURE_SLOPE, for the
    floating-point reference. Without it an enabled aperture is taken as
    2^14 / APERTURE_SLOPE. apodization replaces the Hann weights of every line.
    """
    if apodization is None:
        apodization = apodization_design()
    if not frame.aperture_enable:
        f_number = None
    elif f_number is None:
        f_number = 2 ** 14 / frame.aperture_slope if frame.aperture_slope else math.inf
    cosine, sine = mixer_tables(frame)
    tables = Tables(
        transmit=transmit_table(frame),
        apodization=apodization_table(frame, apodization),
        mixer_cos=cosine,
        mixer_sin=sine,
        fir=fir_coefficients(frame),
    )
    angles, crossing_times = transmit_design(frame)
    design = Design(
        angles=angles,
        crossing_times=crossing_times,
        apodization=np.asarray(apodization, dtype=np.float64),
        mixer_phase=mixer_phase(frame),
        fir=fir_design(frame),
        f_number=f_number,
        aperture_min=frame.aperture_min / 16,
    )
    return tables, design


def default_frame(lines=64, depths=512, angles=8, capture_length=2048, decimation=0,
                  fe_mask=0, adc_latency=8, angle_weight=None, f_number=None, aperture_min=98):
    """Frame registers of a case: default steps, lines centred, depths fitted to the capture."""
    frame = geometry.Frame(
        lines=lines,
        depths=depths,
        angles=angles,
        capture_length=capture_length,
        decimation=decimation,
        depth_start=geometry.fitted_depth_start(depths, capture_length),
        line_start=geometry.centred_line_start(lines),
        fe_mask=fe_mask,
        adc_latency=adc_latency,
        angle_weights=angle_weights(angles, angle_weight),
        aperture_min=aperture_min,
    )
    if f_number is not None:
        frame.aperture_enable = True
        frame.aperture_slope = geometry.aperture_slope(f_number)
    frame.check()
    return frame
