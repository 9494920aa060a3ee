import dataclasses
import math

# PROBE AND SAMPLING
SAMPLE_RATE = 31.25e6                   # Hz
SOUND_SPEED = 1540.0                    # m/s
UNIT = SOUND_SPEED / SAMPLE_RATE        # metres per distance unit
CENTRE_FREQUENCY = 2.5e6                # Hz
FRACTIONAL_BANDWIDTH = 0.6              # -6 dB
COLUMNS = 32
ROWS = 32                               # transmit rows, at the column pitch
FRONT_END_COLUMNS = 8
MAX_ANGLE_DEGREES = 8.0

# CAPACITIES
HISTORY_SAMPLES = 2048
MAX_LINES = 64
MAX_DEPTHS = 512
MAX_ANGLES = 8

# REGISTER ADDRESSES
REGISTER_ADDRESS = {
    "LINES": 0x0010,
    "DEPTHS": 0x0011,
    "ANGLES": 0x0012,
    "CAPTURE_LENGTH": 0x0013,
    "DECIMATION": 0x0014,
    "START_OFFSET": 0x0015,
    "DEPTH_START": 0x0016,
    "DEPTH_STEP": 0x0017,
    "LINE_START": 0x0018,
    "LINE_STEP": 0x0019,
    "COLUMN_PITCH": 0x001A,
    "TRIGGER_LEAD": 0x001B,
    "ADC_LATENCY": 0x001C,
    "FE_MASK": 0x001D,
    "APERTURE_CONTROL": 0x001E,
    "APERTURE_MIN": 0x001F,
}
ANGLE_WEIGHT_ADDRESS = 0x0020
FIR_COEFF_ADDRESS = 0x0040
TRANSMIT_TABLE_ADDRESS = 0x1000
APODIZATION_ADDRESS = 0x2000
MIXER_COS_ADDRESS = 0x2800
MIXER_SIN_ADDRESS = 0x2A00

SIGNED_REGISTERS = {"LINE_START", "LINE_STEP"}


@dataclasses.dataclass
class Frame:
    """Frame parameter registers, with the reset values of the register map."""
    lines: int = 64
    depths: int = 512
    angles: int = 8
    capture_length: int = 2048
    decimation: int = 0
    start_offset: int = 0
    depth_start: int = 0
    depth_step: int = 32
    line_start: int = -1544
    line_step: int = 49
    column_pitch: int = 98
    trigger_lead: int = 64
    adc_latency: int = 8
    fe_mask: int = 0
    aperture_enable: bool = False
    aperture_slope: int = 10923         # u0.15, round(2^14 / F)
    aperture_min: int = 98
    angle_weights: tuple = (255,) * MAX_ANGLES

    def check(self):
        problems = []
        if not 1 <= self.lines <= MAX_LINES:
            problems.append("LINES must be 1 to 64")
        if not (16 <= self.depths <= MAX_DEPTHS and self.depths % 16 == 0):
            problems.append("DEPTHS must be 16 to 512 and a multiple of 16")
        if not 1 <= self.angles <= MAX_ANGLES:
            problems.append("ANGLES must be 1 to 8")
        if not (16 <= self.capture_length <= HISTORY_SAMPLES and self.capture_length % 2 == 0):
            problems.append("CAPTURE_LENGTH must be 16 to 2048 and even")
        if not 0 <= self.decimation <= 3:
            problems.append("DECIMATION must be 0 to 3")
        if not (0 <= self.depth_start < 2 ** 15 and 0 <= self.depth_step < 2 ** 15):
            problems.append("DEPTH_START and DEPTH_STEP are u15")
        if not (-2 ** 15 <= self.line_start < 2 ** 15 and -2 ** 15 <= self.line_step < 2 ** 15):
            problems.append("LINE_START and LINE_STEP are s16")
        if not (0 <= self.column_pitch < 2 ** 15 and self.column_pitch % 2 == 0):
            problems.append("COLUMN_PITCH must be an even u15")
        if not 0 <= self.fe_mask <= 15:
            problems.append("FE_MASK is four bits")
        if not (0 <= self.aperture_slope < 2 ** 15 and 0 <= self.aperture_min < 2 ** 15):
            problems.append("APERTURE_SLOPE and APERTURE_MIN are u15")
        if self.aperture_enable not in (False, True):
            problems.append("APERTURE_ENABLE is one bit")
        if len(self.angle_weights) != MAX_ANGLES or not all(0 <= g <= 255 for g in self.angle_weights):
            problems.append("ANGLE_WEIGHT is eight u8 values")
        if problems:
            raise ValueError("; ".join(problems))

    def register_values(self):
        return {
            "LINES": self.lines,
            "DEPTHS": self.depths,
            "ANGLES": self.angles,
            "CAPTURE_LENGTH": self.capture_length,
            "DECIMATION": self.decimation,
            "START_OFFSET": self.start_offset,
            "DEPTH_START": self.depth_start,
            "DEPTH_STEP": self.depth_step,
            "LINE_START": self.line_start,
            "LINE_STEP": self.line_step,
            "COLUMN_PITCH": self.column_pitch,
            "TRIGGER_LEAD": self.trigger_lead,
            "ADC_LATENCY": self.adc_latency,
            "FE_MASK": self.fe_mask,
            "APERTURE_CONTROL": self.aperture_slope | int(self.aperture_enable) << 16,
            "APERTURE_MIN": self.aperture_min,
        }

    def column_enabled(self, column):
        return not (self.fe_mask >> (column // FRONT_END_COLUMNS)) & 1


# PIXEL POSITIONS IN 1/16 UNIT
def depth_positions(frame):
    return [frame.depth_start + k * frame.depth_step for k in range(frame.depths)]


def line_positions(frame):
    return [frame.line_start + l * frame.line_step for l in range(frame.lines)]


def column_positions(frame):
    return [(2 * j - 31) * frame.column_pitch // 2 for j in range(COLUMNS)]


def aperture_column_positions(frame):
    """Columns -1 to 32, the two ends being virtual columns one pitch beyond the array."""
    return [(2 * j - 31) * frame.column_pitch // 2 for j in range(-1, COLUMNS + 1)]


def aperture_slope(f_number):
    """APERTURE_SLOPE for an F-number, round(2^14 / F) with halves rounded up."""
    if not f_number > 0:
        raise ValueError("F-number must be positive")
    return int(math.floor(2 ** 14 / f_number + 0.5))


def angle_degrees(count):
    if count == 1:
        return [0.0]
    return [-MAX_ANGLE_DEGREES + 2 * MAX_ANGLE_DEGREES * a / (count - 1) for a in range(count)]


def row_half_extent(frame):
    """Distance in units from the centre row to the outer row centres."""
    return (ROWS - 1) / 2 * frame.column_pitch / 16


def crossing_time(frame, degrees):
    """t0 in samples after history address 0.

    The outer row on the leading side fires at history address 0, so the
    wave crosses the centre row at half the row extent times sin(theta).
    """
    return row_half_extent(frame) * abs(math.sin(math.radians(degrees)))


def centred_line_start(lines, line_step=49):
    return -(((lines - 1) * line_step + 1) // 2)


def fitted_depth_start(depths, capture_length, depth_step=32):
    """Put the deepest pixel where the on-axis two-way path nearly fills the capture."""
    return max(0, 8 * (capture_length - 4) - (depths - 1) * depth_step)
