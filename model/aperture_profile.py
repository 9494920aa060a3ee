import argparse
import dataclasses
import math
import sys
import time

import numpy as np

from model import fixed, geometry, phantom, reference, tables

# An end column at full weight puts its line about 6 dB over both neighbours, and
# speckle moves a 16-seed mean by a few tenths of a dB, so the check fails at half that.
STEP_LIMIT_DB = 3.0

DESCRIPTION = """\
Lateral profile of a uniform speckle phantom at the shallowest depths with
the receive aperture on, to show the level of the end lines.

The frame has 64 lines at the default steps, DEPTH_START 0, 32 depths,
8 angles and 512 samples. Each line's profile value is the mean envelope
over the depths given and over the speckle seeds, for the fixed-point path
and the floating-point reference. The excess of a line is its level over the
larger of its neighbours, and the run fails when a line of either path sits
3 dB or more above its neighbours, half the step of an end column left at
full weight. The flat apodization (255 on every column)
shows the aperture alone, and the Hann table of the model shows it with the
default weights.
"""


def apodization(name):
    if name == "flat":
        return np.full(geometry.COLUMNS, 255 / 256)
    return tables.apodization_design()


def profile(f_number, aperture_min, weights, depths, seeds):
    """Mean envelope per line over depths and seeds, fixed and float."""
    frame = tables.default_frame(depths=32, capture_length=512, f_number=f_number, aperture_min=aperture_min)
    frame = dataclasses.replace(frame, depth_start=0)
    frame.check()
    table_set, design = tables.build(frame, f_number, weights)
    totals = {"fixed": np.zeros(frame.lines), "float": np.zeros(frame.lines)}
    for seed in seeds:
        rng = np.random.default_rng(seed)
        scene = phantom.make_phantom("uniform", frame, rng)
        analog, samples = phantom.channel_data(frame, design, scene, rng)
        result = fixed.beamform(frame, table_set, samples)
        totals["fixed"] += np.hypot(result.i, result.q)[:, depths].mean(axis=1)
        totals["float"] += np.abs(reference.beamform(frame, design, analog))[:, depths].mean(axis=1)
    return {path: total / len(seeds) for path, total in totals.items()}


def decibels(values):
    with np.errstate(divide="ignore"):
        return 20 * np.log10(values)


def shown(value):
    return "%+.2f" % value if np.isfinite(value) else "zero"


def excess(levels):
    """Level of each line in dB over the larger of its neighbours; a zero line has none."""
    padded = np.concatenate([[-np.inf], levels, [-np.inf]])
    with np.errstate(invalid="ignore"):
        steps = levels - np.maximum(padded[:-2], padded[2:])
    return np.where(np.isfinite(levels), steps, -np.inf)


def columns(flags):
    found = np.flatnonzero(flags).tolist()
    return ", ".join(str(line) for line in found) if found else "none"


def main(arguments=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.aperture_profile", description=DESCRIPTION,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--f-number", type=float, default=1.0)
    parser.add_argument("--aperture-min", type=int, default=0, help="APERTURE_MIN in 1/16 unit")
    parser.add_argument("--depths", default="2-4", help="first and last depth index averaged")
    parser.add_argument("--seeds", type=int, default=16, help="speckle realisations")
    parser.add_argument("--apodization", default="flat,hann")
    parser.add_argument("--lines", default="0-3,60-63", help="lines listed in the table")
    parser.add_argument("--output", help="also write the tables to this file")
    options = parser.parse_args(arguments)
    first, last = (int(text) for text in options.depths.split("-"))
    depths = slice(first, last + 1)
    listed = [line for span in options.lines.split(",")
              for line in range(int(span.split("-")[0]), int(span.split("-")[-1]) + 1)]

    start = time.time()
    text = ("F %.2f, APERTURE_MIN %d, depths %d to %d (z %.1f to %.1f units), %d seeds\n"
            % (options.f_number, options.aperture_min, first, last, first * 2.0, last * 2.0, options.seeds))
    worst = -math.inf
    for name in options.apodization.split(","):
        levels = profile(options.f_number, options.aperture_min, apodization(name), depths,
                         range(1, options.seeds + 1))
        level_db = {path: decibels(value) - decibels(value).max() for path, value in levels.items()}
        steps = {path: excess(value) for path, value in level_db.items()}
        lines = ["| Line | Fixed (dB) | Float (dB) | Fixed excess (dB) | Float excess (dB) |",
                 "|---|---|---|---|---|"]
        for line in listed:
            lines.append("| %d | " % line + " | ".join(
                shown(value) for value in (level_db["fixed"][line], level_db["float"][line],
                                           steps["fixed"][line], steps["float"][line])) + " |")
        largest = {path: (float(step.max()), int(step.argmax())) for path, step in steps.items()}
        both = np.isfinite(level_db["fixed"]) & np.isfinite(level_db["float"])
        difference = (level_db["fixed"] - level_db["float"])[both]
        zero = {path: columns(~np.isfinite(value)) for path, value in level_db.items()}
        text += ("\n%s apodization, each path relative to its own largest line\n\n" % name
                 + "\n".join(lines) + "\n\n"
                 + "Largest excess: fixed %+.2f dB at line %d, float %+.2f dB at line %d. "
                   "Fixed minus float over the other lines: %+.2f to %+.2f dB. Zero lines: fixed %s, "
                   "float %s.\n"
                 % (largest["fixed"][0], largest["fixed"][1], largest["float"][0], largest["float"][1],
                    difference.min(), difference.max(), zero["fixed"], zero["float"]))
        worst = max(worst, largest["fixed"][0], largest["float"][0])

    print(text, end="")
    if options.output:
        with open(options.output, "w") as handle:
            handle.write(text)
    print("largest excess %+.2f dB against a limit of %.1f dB, %.1f s"
          % (worst, STEP_LIMIT_DB, time.time() - start))
    return 0 if worst < STEP_LIMIT_DB else 1


if __name__ == "__main__":
    sys.exit(main())
