import argparse
import dataclasses
import math
import sys
import time

import numpy as np

from model import fixed, geometry, metrics, phantom, reference, tables

CONTRAST_LIMIT_DB = 0.5
WIDTH_LIMIT_PIXELS = 1.0
SPECIFIED = (6, 19, None)               # frame store shift, output shift, angle weight
MARGIN_VARIANTS = ((6, 19, None), (6, 18, None), (6, 19, 255), (4, 18, None))

DESCRIPTION = """\
Compare the fixed-point beamformer with the floating-point reference on the
point and cyst phantoms at full size (64 lines, 512 depths, 8 angles, 2,048
samples, no decimation).

CR is 20 log10 of the mean envelope outside the cyst over the mean inside.
CNR is |mean out - mean in| / sqrt(var in + var out), and GCNR is one minus
the overlap of the two envelope histograms, binned in decibels with the
square root of the smaller region's pixel count as the bin count. Contrast passes when the CR difference, and 20 log10 of the
fixed-to-float ratio of CNR and of GCNR, are within 0.5 dB. A width passes
when the fixed and float 6 dB widths differ by at most one pixel.

The first table uses the specified arithmetic at full-scale input (strongest
echo at 90 percent of the 12-bit range) and decides the exit status. The
second scales the echoes down by each of --levels while the channel noise
stays at 2 LSB rms, and repeats the comparison with other shifts into the
frame store and out of the FIR, given as store/output, and with ANGLE_WEIGHT
255 on every angle, the largest weight the 24-bit accumulator admits for
eight angles.

--apertures repeats the comparison with the receive aperture at each F-number
given (off for none), with APERTURE_MIN from --aperture-min. The reference
takes the same F-number unrounded. A third table then lists the float
measures of every setting side by side.
"""


class Scene:
    """One phantom at one input level, with its float envelope for each aperture setting."""

    def __init__(self, kind, seed, level_db, aperture_min=98):
        self.frame = tables.default_frame()
        self.tables, self.design = tables.build(self.frame)
        self.aperture_min = aperture_min
        rng = np.random.default_rng(seed)
        self.phantom = phantom.make_phantom(kind, self.frame, rng)
        self.analog, self.samples = phantom.channel_data(self.frame, self.design, self.phantom, rng,
                                                         level_db=level_db)
        self.envelopes = {}

    def setting(self, f_number):
        """Frame registers and design with the aperture at f_number, or without it for None."""
        if f_number is None:
            return self.frame, self.design
        frame = dataclasses.replace(self.frame, aperture_enable=True, aperture_min=self.aperture_min,
                                    aperture_slope=geometry.aperture_slope(f_number))
        frame.check()
        design = dataclasses.replace(self.design, f_number=f_number, aperture_min=self.aperture_min / 16)
        return frame, design

    def floating(self, f_number=None):
        if f_number not in self.envelopes:
            frame, design = self.setting(f_number)
            self.envelopes[f_number] = np.abs(reference.beamform(frame, design, self.analog))
        return self.envelopes[f_number]

    def fixed_envelope(self, variant, f_number=None):
        store_shift, output_shift, weight = variant
        frame, _ = self.setting(f_number)
        if weight is not None:
            frame = dataclasses.replace(frame, angle_weights=(weight,) * len(frame.angle_weights))
        result = fixed.beamform(frame, self.tables, self.samples, store_shift, output_shift)
        return np.hypot(result.i, result.q), result.statistics


def compare(scene, variant, f_number=None):
    """Rows of (place, measure, float, fixed, difference, unit) and the fixed-path statistics."""
    frame = scene.frame
    envelope, statistics = scene.fixed_envelope(variant, f_number)
    floating = scene.floating(f_number)
    rows = []
    if scene.phantom.kind == "cyst":
        inside, outside = metrics.cyst_regions(frame, scene.phantom.cyst)
        reference_contrast = metrics.contrast(floating, inside, outside)
        fixed_contrast = metrics.contrast(envelope, inside, outside)
        rows.append(("cyst", "CR (dB)", reference_contrast["cr_db"], fixed_contrast["cr_db"],
                     fixed_contrast["cr_db"] - reference_contrast["cr_db"], "dB"))
        for key, label in (("cnr", "CNR"), ("gcnr", "GCNR")):
            ratio = fixed_contrast[key] / reference_contrast[key]
            rows.append(("cyst", label, reference_contrast[key], fixed_contrast[key],
                         metrics.decibels(ratio) if ratio > 0 else -math.inf, "dB"))
    else:
        for number, target in enumerate(scene.phantom.targets, 1):
            reference_width = metrics.point_widths(frame, floating, target)
            fixed_width = metrics.point_widths(frame, envelope, target)
            place = "%s %d (%d, %d u)" % (scene.phantom.kind, number, round(target[0]), round(target[1]))
            for key in ("axial", "lateral"):
                rows.append((place, "%s width (px)" % key, reference_width[key], fixed_width[key],
                             fixed_width[key] - reference_width[key], "px"))
    return rows, statistics


def passes(row):
    difference, unit = row[4], row[5]
    limit = CONTRAST_LIMIT_DB if unit == "dB" else WIDTH_LIMIT_PIXELS
    return math.isfinite(difference) and abs(difference) <= limit


def saturated(statistics):
    return sum(value for key, value in statistics.items() if key.endswith("saturations"))


def aperture_label(f_number):
    return "off" if f_number is None else "F %.1f" % f_number


def full_scale_table(rows):
    """rows holds (aperture, row) pairs; the aperture column is left out when all are off."""
    with_aperture = any(f_number is not None for f_number, _ in rows)
    lines = ["| %sPhantom | Measure | Float | Fixed | Difference | Within |"
             % ("Aperture | " * with_aperture),
             "|---|---|---|---|---|---|" + "---|" * with_aperture]
    for f_number, row in rows:
        place, measure, reference_value, fixed_value, difference, unit = row
        lines.append("| %s%s | %s | %.3f | %.3f | %+.3f %s | %s |" % (
            (aperture_label(f_number) + " | ") * with_aperture, place, measure, reference_value,
            fixed_value, difference, unit, "yes" if passes(row) else "NO"))
    return "\n".join(lines) + "\n"


def float_table(rows, apertures):
    """Float values of each measure, one column per aperture setting."""
    values = {}
    for f_number, row in rows:
        values.setdefault((row[0], row[1]), {})[f_number] = row[2]
    lines = ["| Phantom | Measure | " + " | ".join(aperture_label(f) for f in apertures) + " |",
             "|---|---|" + "---|" * len(apertures)]
    for (place, measure), found in values.items():
        lines.append("| %s | %s | " % (place, measure)
                     + " | ".join("%.3f" % found[f] for f in apertures) + " |")
    return "\n".join(lines) + "\n"


def aperture_list(text):
    return [None if item == "off" else float(item) for item in text.split(",")]


def weight_label(variant):
    return str(variant[2]) if variant[2] is not None else "%d" % tables.angle_weight(8)


def margin_row(level, variant, rows, statistics):
    worst = {}
    for row in rows:
        key = "width" if row[5] == "px" else row[1].split()[0]
        if key not in worst or not abs(row[4]) <= abs(worst[key]):
            worst[key] = row[4]
    differences = [worst.get(key, math.nan) for key in ("CR", "CNR", "GCNR", "width")]
    return "| %+d dB | %d/%d | %s | %+.2f | %+.2f | %+.2f | %+.2f | %d | %d | %s |" % (
        level, variant[0], variant[1], weight_label(variant), *differences,
        statistics["largest_output"], statistics["saturations"],
        "yes" if all(passes(row) for row in rows) else "NO")


def main(arguments=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.word_widths", description=DESCRIPTION,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--levels", default="-20,-40",
                        help="input levels in dB for the margin table, comma separated, or none")
    parser.add_argument("--store-shift", type=int, default=SPECIFIED[0],
                        help="shift of the accumulator into the frame store in the first table")
    parser.add_argument("--output-shift", type=int, default=SPECIFIED[1],
                        help="shift of the FIR output into I and Q in the first table")
    parser.add_argument("--angle-weight", type=int, help="ANGLE_WEIGHT of every angle in the first "
                        "table, instead of 255")
    parser.add_argument("--apertures", type=aperture_list, default=[None], metavar="LIST",
                        help="receive aperture settings, comma separated: off or an F-number")
    parser.add_argument("--aperture-min", type=int, default=98, help="APERTURE_MIN in 1/16 unit")
    parser.add_argument("--phantoms", default="point,cyst",
                        help="phantoms, comma separated, from point, shallow and cyst")
    parser.add_argument("--output", help="also write the tables to this file")
    options = parser.parse_args(arguments)
    levels = [] if options.levels == "none" else [int(text) for text in options.levels.split(",")]
    variant = (options.store_shift, options.output_shift, options.angle_weight)
    apertures = options.apertures
    kinds = options.phantoms.split(",")

    start = time.time()
    rows = []
    for kind in kinds:
        scene = Scene(kind, options.seed, 0, options.aperture_min)
        for f_number in apertures:
            found, statistics = compare(scene, variant, f_number)
            rows.extend((f_number, row) for row in found)
            print("%s, aperture %s: largest frame store word %d, largest I or Q %d, %d saturated" % (
                kind, aperture_label(f_number), statistics["largest_store"], statistics["largest_output"],
                saturated(statistics)))
    text = ("Store and output shifts %d/%d, ANGLE_WEIGHT %s, full-scale input"
            % (variant[0], variant[1], weight_label(variant)))
    if any(f_number is not None for f_number in apertures):
        text += ", APERTURE_MIN %d" % options.aperture_min
    text += "\n\n" + full_scale_table(rows)
    if len(apertures) > 1:
        text += "\nFloat measures by aperture setting\n\n" + float_table(rows, apertures)

    if levels:
        lines = ["| Level | Shifts | ANGLE_WEIGHT | CR (dB) | CNR (dB) | GCNR (dB) | Width (px) "
                 "| Largest I/Q | Saturated | Within |",
                 "|---|---|---|---|---|---|---|---|---|---|"]
        if any(f_number is not None for f_number in apertures):
            lines[0] = "| Aperture " + lines[0]
            lines[1] = "|---" + lines[1]
        for level in levels:
            scenes = [Scene(kind, options.seed, level, options.aperture_min) for kind in kinds]
            for f_number in apertures:
                for variant in MARGIN_VARIANTS:
                    level_rows = []
                    summary = {"largest_output": 0, "saturations": 0}
                    for scene in scenes:
                        found, statistics = compare(scene, variant, f_number)
                        level_rows.extend(found)
                        summary["largest_output"] = max(summary["largest_output"],
                                                        statistics["largest_output"])
                        summary["saturations"] += saturated(statistics)
                    row = margin_row(level, variant, level_rows, summary)
                    if any(f is not None for f in apertures):
                        row = "| %s " % aperture_label(f_number) + row
                    lines.append(row)
        text += ("\nWorst fixed-minus-float difference at lower input levels\n\n"
                 + "\n".join(lines) + "\n")

    print(text, end="")
    if options.output:
        with open(options.output, "w") as handle:
            handle.write(text)
    misses = [row for _, row in rows if not passes(row)]
    print("%d full-scale misses, %.1f s" % (len(misses), time.time() - start))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
