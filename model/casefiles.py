import os

import numpy as np

from model import fixed, geometry, tables as table_module

CASE_KEYS = ("LINES", "DEPTHS", "ANGLES", "CAPTURE_LENGTH", "DECIMATION",
             "START_OFFSET", "ADC_LATENCY", "FRAMES", "SEED")


# WORD ENCODING
def to_hex(values, bits, digits):
    mask = (1 << bits) - 1
    return "".join("%0*x\n" % (digits, int(v) & mask) for v in np.ravel(values))


def from_hex(lines, bits):
    values = np.array([int(line, 16) for line in lines], dtype=np.int64)
    if values.size and (values.min() < 0 or values.max() >= 1 << bits):
        raise ValueError("word wider than %d bits" % bits)
    sign = 1 << (bits - 1)
    return (values ^ sign) - sign


def signed(value, bits):
    value &= (1 << bits) - 1
    sign = 1 << (bits - 1)
    return (value ^ sign) - sign


def read_lines(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    return [line for line in lines if line]


# REGISTER WRITES
def register_writes(frame, tables):
    """The host's writes before the first frame: tables, FIR, then frame parameters."""
    writes = []
    for a in range(frame.angles):
        for k in range(frame.depths):
            writes.append((geometry.TRANSMIT_TABLE_ADDRESS + a * 512 + k, int(tables.transmit[a, k])))
    for l in range(frame.lines):
        for j in range(geometry.COLUMNS):
            writes.append((geometry.APODIZATION_ADDRESS + l * 32 + j, int(tables.apodization[l, j])))
    for k in range(frame.depths):
        writes.append((geometry.MIXER_COS_ADDRESS + k, int(tables.mixer_cos[k]) & 0x3FFFF))
    for k in range(frame.depths):
        writes.append((geometry.MIXER_SIN_ADDRESS + k, int(tables.mixer_sin[k]) & 0x3FFFF))
    for h in range(7):
        writes.append((geometry.FIR_COEFF_ADDRESS + h, int(tables.fir[h]) & 0x3FFFF))

    for name, value in frame.register_values().items():
        bits = 16 if name in geometry.SIGNED_REGISTERS else 32
        writes.append((geometry.REGISTER_ADDRESS[name], value & ((1 << bits) - 1)))
    for a in range(frame.angles):
        writes.append((geometry.ANGLE_WEIGHT_ADDRESS + a, frame.angle_weights[a]))
    return writes


def apply_writes(writes):
    """Register state after the writes, starting from the reset values."""
    frame = geometry.Frame()
    values = frame.register_values()
    weights = list(frame.angle_weights)
    tables = table_module.Tables(
        transmit=np.zeros((geometry.MAX_ANGLES, geometry.MAX_DEPTHS), dtype=np.int64),
        apodization=np.zeros((geometry.MAX_LINES, geometry.COLUMNS), dtype=np.int64),
        mixer_cos=np.zeros(geometry.MAX_DEPTHS, dtype=np.int64),
        mixer_sin=np.zeros(geometry.MAX_DEPTHS, dtype=np.int64),
        fir=np.zeros(7, dtype=np.int64),
    )
    names = {address: name for name, address in geometry.REGISTER_ADDRESS.items()}
    for address, data in writes:
        if address in names:
            name = names[address]
            values[name] = signed(data, 16) if name in geometry.SIGNED_REGISTERS else data
        elif geometry.ANGLE_WEIGHT_ADDRESS <= address < geometry.ANGLE_WEIGHT_ADDRESS + 8:
            weights[address - geometry.ANGLE_WEIGHT_ADDRESS] = data & 0xFF
        elif geometry.FIR_COEFF_ADDRESS <= address < geometry.FIR_COEFF_ADDRESS + 7:
            tables.fir[address - geometry.FIR_COEFF_ADDRESS] = signed(data, 18)
        elif geometry.TRANSMIT_TABLE_ADDRESS <= address < geometry.TRANSMIT_TABLE_ADDRESS + 4096:
            index = address - geometry.TRANSMIT_TABLE_ADDRESS
            tables.transmit[index // 512, index % 512] = data & 0xFFFF
        elif geometry.APODIZATION_ADDRESS <= address < geometry.APODIZATION_ADDRESS + 2048:
            index = address - geometry.APODIZATION_ADDRESS
            tables.apodization[index // 32, index % 32] = data & 0xFF
        elif geometry.MIXER_COS_ADDRESS <= address < geometry.MIXER_COS_ADDRESS + 512:
            tables.mixer_cos[address - geometry.MIXER_COS_ADDRESS] = signed(data, 18)
        elif geometry.MIXER_SIN_ADDRESS <= address < geometry.MIXER_SIN_ADDRESS + 512:
            tables.mixer_sin[address - geometry.MIXER_SIN_ADDRESS] = signed(data, 18)
        else:
            raise ValueError("write to 0x%04x is not a frame parameter or table" % address)
    control = values.pop("APERTURE_CONTROL")
    if control & ~0x17FFF:
        raise ValueError("APERTURE_CONTROL write 0x%08x sets unused bits" % control)
    fields = {name.lower(): value for name, value in values.items()}
    frame = geometry.Frame(angle_weights=tuple(weights), aperture_slope=control & 0x7FFF,
                           aperture_enable=bool(control >> 16 & 1), **fields)
    frame.check()
    return frame, tables


# CASE FOLDER
def write_case(folder, frame, tables, samples, result, seed, frames=1):
    os.makedirs(folder, exist_ok=True)
    case = {"LINES": frame.lines, "DEPTHS": frame.depths, "ANGLES": frame.angles,
            "CAPTURE_LENGTH": frame.capture_length, "DECIMATION": frame.decimation,
            "START_OFFSET": frame.start_offset, "ADC_LATENCY": frame.adc_latency,
            "FRAMES": frames, "SEED": seed}
    with open(os.path.join(folder, "case.txt"), "w") as handle:
        handle.write("".join("%s=%d\n" % (key, case[key]) for key in CASE_KEYS))
    with open(os.path.join(folder, "registers.txt"), "w") as handle:
        handle.write("".join("%04x %08x\n" % write for write in register_writes(frame, tables)))

    lookup = ["%03x\n" % value for value in range(4096)]
    with open(os.path.join(folder, "channels.hex"), "w") as handle:
        handle.write("".join(lookup[v] for v in (np.ravel(samples) & 0xFFF).tolist()))
    with open(os.path.join(folder, "channel_sum.hex"), "w") as handle:
        handle.write(to_hex(result.channel_sum, 26, 7))
    with open(os.path.join(folder, "frame_store.hex"), "w") as handle:
        handle.write(to_hex(result.frame_store, 18, 5))
    words = (result.q.astype(np.int64) & 0xFFFF) << 16 | (result.i.astype(np.int64) & 0xFFFF)
    with open(os.path.join(folder, "iq.hex"), "w") as handle:
        handle.write(to_hex(words, 32, 8))


def read_case(folder):
    case = {}
    for line in read_lines(os.path.join(folder, "case.txt")):
        key, value = line.split("=")
        case[key] = int(value)
    missing = [key for key in CASE_KEYS if key not in case]
    if missing:
        raise ValueError("case.txt lacks " + ", ".join(missing))

    writes = []
    for line in read_lines(os.path.join(folder, "registers.txt")):
        address, data = line.split()
        writes.append((int(address, 16), int(data, 16)))
    frame, tables = apply_writes(writes)
    for key in ("LINES", "DEPTHS", "ANGLES", "CAPTURE_LENGTH", "DECIMATION", "START_OFFSET", "ADC_LATENCY"):
        if case[key] != frame.register_values()[key]:
            raise ValueError("case.txt and registers.txt disagree on " + key)

    lines, depths, angles = frame.lines, frame.depths, frame.angles
    output_depths = depths >> frame.decimation

    def load(name, bits, shape):
        values = from_hex(read_lines(os.path.join(folder, name)), bits)
        if values.size != np.prod(shape):
            raise ValueError("%s holds %d words, expected %d" % (name, values.size, np.prod(shape)))
        return values.reshape(shape)

    words = load("iq.hex", 32, (lines, output_depths))
    return {
        "case": case,
        "writes": writes,
        "frame": frame,
        "tables": tables,
        "channels": load("channels.hex", 12, (angles, frame.capture_length, geometry.COLUMNS)),
        "channel_sum": load("channel_sum.hex", 26, (angles, lines, depths)),
        "frame_store": load("frame_store.hex", 18, (lines, depths)),
        "i": (((words & 0xFFFF) ^ 0x8000) - 0x8000),
        "q": ((((words >> 16) & 0xFFFF) ^ 0x8000) - 0x8000),
    }


def check_case(folder):
    """Recompute a case from its channels and register writes; returns the mismatches."""
    data = read_case(folder)
    result = fixed.beamform(data["frame"], data["tables"], data["channels"])
    mismatches = []
    for name, expected in (("channel_sum", result.channel_sum), ("frame_store", result.frame_store),
                           ("i", result.i), ("q", result.q)):
        wrong = np.count_nonzero(data[name] != expected)
        if wrong:
            mismatches.append("%s: %d words differ" % (name, wrong))
    return mismatches
