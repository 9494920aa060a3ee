import math
import tomllib
import warnings

import numpy as np

from model import casefiles, geometry, tables as model_tables

SECTIONS = {
    "frame": ("lines", "depths", "angles", "capture_length", "decimation"),
    "geometry": ("depth_start", "depth_step", "line_start", "line_step", "column_pitch"),
    "timing": ("start_offset", "trigger_lead", "adc_latency"),
    "apodization": ("window",),
    "angles": ("weight",),
    "aperture": ("f_number", "min", "allow_end_weight"),
    "front_ends": ("mask",),
}

# Widths of START_OFFSET, TRIGGER_LEAD and ADC_LATENCY in the interface
# specification's register map.
TIMING_BITS = {"start_offset": 16, "trigger_lead": 16, "adc_latency": 8}

END_COLUMNS = (0, geometry.COLUMNS - 1)


class SetupError(ValueError):
    def __init__(self, problems):
        self.problems = list(problems)
        super().__init__("setup refused:\n" + "\n".join("  " + problem for problem in self.problems))


class EndWeightWarning(UserWarning):
    pass


def _integer(value):
    return isinstance(value, int) and not isinstance(value, bool)


def _number(value):
    return (isinstance(value, (int, float)) and not isinstance(value, bool)
            and math.isfinite(value))


class Setup:
    def __init__(self, values, text=None, path=None):
        self.values = values
        self.path = path
        self.text = text if text is not None else to_toml(values)
        self._frame = None
        self._tables = None
        self._design = None

    @classmethod
    def load(cls, path):
        with open(path, "rb") as handle:
            raw = handle.read()
        try:
            values = tomllib.loads(raw.decode("utf-8"))
        except (tomllib.TOMLDecodeError, UnicodeDecodeError) as error:
            raise SetupError([f"{path}: {error}"])
        return cls(values, raw.decode("utf-8"), path)

    @classmethod
    def from_dict(cls, values):
        return cls({section: dict(keys) if isinstance(keys, dict) else keys
                    for section, keys in values.items()})

    @classmethod
    def from_text(cls, text):
        try:
            values = tomllib.loads(text)
        except tomllib.TOMLDecodeError as error:
            raise SetupError([str(error)])
        return cls(values, text)

    def get(self, section, key, default=None):
        keys = self.values.get(section)
        return keys.get(key, default) if isinstance(keys, dict) else default

    # CHECKS

    def check(self):
        """Every value against its range; raises SetupError listing each problem.

        Returns the warnings given, as text.
        """
        problems = self._structure_problems() + self._value_problems()
        if problems:
            raise SetupError(problems)
        frame = self._build_frame()
        try:
            self._build_tables(frame)
        except ValueError as error:
            raise SetupError([f"tables: {error}"])
        return self._end_weight(frame)

    def _structure_problems(self):
        problems = []
        for section, keys in self.values.items():
            if section not in SECTIONS:
                problems.append(f"[{section}] is not a section; the sections are "
                                + ", ".join(SECTIONS))
                continue
            if not isinstance(keys, dict):
                problems.append(f"{section} must be a section")
                continue
            for key in keys:
                if key not in SECTIONS[section]:
                    problems.append(f"{section}.{key} is not a key; [{section}] has "
                                    + ", ".join(SECTIONS[section]))
        return problems

    def _value_problems(self):
        problems = []
        get = self.get

        def integer_in(section, key, low, high, extra=None, note=""):
            value = get(section, key)
            if value is None:
                return
            if not _integer(value) or not low <= value <= high or (extra and not extra(value)):
                problems.append(f"{section}.{key} = {value!r}: must be an integer from {low} to "
                                f"{high}{note}")

        integer_in("frame", "lines", 1, geometry.MAX_LINES)
        integer_in("frame", "depths", 16, geometry.MAX_DEPTHS, lambda v: v % 16 == 0,
                   ", a multiple of 16")
        integer_in("frame", "angles", 1, geometry.MAX_ANGLES)
        integer_in("frame", "capture_length", 16, geometry.HISTORY_SAMPLES, lambda v: v % 2 == 0,
                   ", even")
        integer_in("frame", "decimation", 0, 3)
        for key, choice in (("depth_start", "fitted"), ("line_start", "centred")):
            value = get("geometry", key)
            if isinstance(value, str):
                if value != choice:
                    problems.append(f'geometry.{key} = "{value}": must be a number or "{choice}"')
        if not isinstance(get("geometry", "depth_start"), str):
            integer_in("geometry", "depth_start", 0, 2 ** 15 - 1, note=" (u15, 1/16 unit)")
        if not isinstance(get("geometry", "line_start"), str):
            integer_in("geometry", "line_start", -2 ** 15, 2 ** 15 - 1, note=" (s16, 1/16 unit)")
        integer_in("geometry", "depth_step", 0, 2 ** 15 - 1, note=" (u15, 1/16 unit)")
        integer_in("geometry", "line_step", -2 ** 15, 2 ** 15 - 1, note=" (s16, 1/16 unit)")
        integer_in("geometry", "column_pitch", 0, 2 ** 15 - 2, lambda v: v % 2 == 0,
                   ", even (u15, 1/16 unit)")
        for key, bits in TIMING_BITS.items():
            integer_in("timing", key, 0, 2 ** bits - 1)
        integer_in("front_ends", "mask", 0, 15, note=" (four bits)")
        integer_in("aperture", "min", 0, 2 ** 15 - 1, note=" (u15, 1/16 unit)")

        window = get("apodization", "window")
        if window is not None and not isinstance(window, str):
            if (not isinstance(window, list) or len(window) != geometry.COLUMNS
                    or not all(_number(w) and 0 <= w <= 1 for w in window)):
                problems.append("apodization.window must be \"hann\", \"rectangular\" or a list of "
                                "32 weights from 0 to 1")
        elif window is not None and window not in ("hann", "rectangular"):
            problems.append(f'apodization.window = "{window}": must be "hann", "rectangular" or a '
                            "list of 32 weights from 0 to 1")

        weight = get("angles", "weight")
        if weight is not None:
            weights = weight if isinstance(weight, list) else [weight]
            if ((isinstance(weight, list) and len(weight) != geometry.MAX_ANGLES)
                    or not all(_integer(w) and 0 <= w <= 255 for w in weights)):
                problems.append(f"angles.weight = {weight!r}: must be one integer from 0 to 255 or "
                                "a list of eight")

        f_number = get("aperture", "f_number")
        if f_number is not None:
            if not _number(f_number) or f_number <= 0:
                problems.append(f"aperture.f_number = {f_number!r}: must be a positive number")
            elif geometry.aperture_slope(f_number) >= 2 ** 15:
                problems.append(f"aperture.f_number = {f_number}: APERTURE_SLOPE = round(2^14 / F) "
                                f"= {geometry.aperture_slope(f_number)} does not fit u0.15, so F "
                                "must be above 0.5")
        allow = get("aperture", "allow_end_weight")
        if allow is not None and not isinstance(allow, bool):
            problems.append("aperture.allow_end_weight must be true or false")
        return problems

    def _end_weight(self, frame):
        """An end column of weight 1 gives nothing while it is an edge column of the aperture."""
        if not frame.aperture_enable:
            return []
        table = self._tables.apodization[:frame.lines]
        ones = sorted({(line, column) for column in END_COLUMNS
                       for line in np.flatnonzero(table[:, column] == 1).tolist()})
        if not ones:
            return []
        columns = sorted({column for _, column in ones})
        lines = sorted({line for line, _ in ones})
        message = (f"apodization gives end column {' and '.join(map(str, columns))} the weight 1 on "
                   f"{len(lines)} lines. An edge column of the receive aperture takes W >> 1, so "
                   "such a column gives nothing while it is an edge, and the lines whose only "
                   "column inside the aperture is an end column are black at the shallowest "
                   "depths. Keep W >= 2 on the end columns, or set aperture.allow_end_weight = true")
        if not self.get("aperture", "allow_end_weight", False):
            raise SetupError([message])
        warnings.warn(message, EndWeightWarning, stacklevel=3)
        return [message]

    # MODEL

    def _build_frame(self):
        get = self.get
        lines = get("frame", "lines", 64)
        depths = get("frame", "depths", 512)
        capture_length = get("frame", "capture_length", 2048)
        weight = get("angles", "weight")
        frame = model_tables.default_frame(
            lines=lines, depths=depths, angles=get("frame", "angles", 8),
            capture_length=capture_length, decimation=get("frame", "decimation", 0),
            fe_mask=get("front_ends", "mask", 0), adc_latency=get("timing", "adc_latency", 8),
            angle_weight=None if isinstance(weight, list) else weight,
            f_number=get("aperture", "f_number"), aperture_min=get("aperture", "min", 98))
        if isinstance(weight, list):
            frame.angle_weights = tuple(weight)
        for key in ("depth_step", "line_step", "column_pitch"):
            value = get("geometry", key)
            if value is not None:
                setattr(frame, key, value)
        depth_start = get("geometry", "depth_start", "fitted")
        frame.depth_start = (geometry.fitted_depth_start(depths, capture_length, frame.depth_step)
                             if depth_start == "fitted" else depth_start)
        line_start = get("geometry", "line_start", "centred")
        frame.line_start = (geometry.centred_line_start(lines, frame.line_step)
                            if line_start == "centred" else line_start)
        for key in ("start_offset", "trigger_lead"):
            value = get("timing", key)
            if value is not None:
                setattr(frame, key, value)
        frame.check()
        self._frame = frame
        return frame

    def apodization_design(self):
        window = self.get("apodization", "window", "hann")
        if window == "hann":
            return model_tables.apodization_design()
        if window == "rectangular":
            return np.ones(geometry.COLUMNS)
        return np.asarray(window, dtype=np.float64)

    def _build_tables(self, frame):
        self._tables, self._design = model_tables.build(frame, self.get("aperture", "f_number"),
                                                        self.apodization_design())
        return self._tables

    def frame(self):
        """model.geometry.Frame of the setup, after the checks."""
        if self._frame is None:
            self.check()
        return self._frame

    def tables(self):
        if self._tables is None:
            self.check()
        return self._tables

    def design(self):
        if self._design is None:
            self.check()
        return self._design

    def writes(self):
        """(address, data) of every table and register write, in the model's order."""
        return casefiles.register_writes(self.frame(), self.tables())


# TOML TEXT

def _toml_value(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, str):
        return '"' + value.replace("\\", "\\\\").replace('"', '\\"') + '"'
    if isinstance(value, (list, tuple)):
        return "[" + ", ".join(_toml_value(item) for item in value) + "]"
    if isinstance(value, float):
        return repr(value)
    if isinstance(value, (int, np.integer)):
        return str(int(value))
    raise TypeError(f"no TOML form for {value!r}")


def to_toml(values):
    parts = ["".join(f"{key} = {_toml_value(value)}\n" for key, value in values.items()
                     if not isinstance(value, dict))]
    for section, keys in values.items():
        if isinstance(keys, dict):
            parts.append(f"[{section}]\n" + "".join(f"{key} = {_toml_value(value)}\n"
                                                    for key, value in keys.items()))
    return "\n".join(part for part in parts if part)
