import argparse
import sys

import numpy as np

from model import casefiles, fixed, phantom, tables

DESCRIPTION = """\
Write one bit-exact test case of the beamformer into a folder.

The pixel grid keeps the default steps (DEPTH_STEP 32, LINE_STEP 49,
COLUMN_PITCH 98). The lines are centred on the array, and DEPTH_START is
chosen so that the deepest pixel lies at (CAPTURE_LENGTH - 4) / 2 units, where
the on-axis two-way path nearly fills the capture. A full-size case therefore
has the default registers, and a short capture moves the pixels deeper so that
the outer columns and the steered angles run out of the window at the bottom
of the frame. The phantom is placed in the pixel window: three point targets
at 30, 50 and 70 percent of its width and depth, or an anechoic cyst of radius
0.35 of the smaller window side at 35 percent of its depth, in speckle that
fills every path the capture can hold.

registers.txt holds one write per line as a 4-digit hex address and 8-digit
hex data: the transmit, apodization and mixer tables over the range the case
uses, FIR_COEFF, then the frame parameters 0x0010 to 0x001F and ANGLE_WEIGHT
of the angles used. APERTURE_CONTROL and APERTURE_MIN are always written, with
the receive aperture disabled unless --aperture is given. Signed fields are
written in their own width (s16, s18) with zeros above. The other files hold
one word per line in lowercase hex, in the formats and orders of the
specification. A summary of the fixed-point path (invalid column-pixels,
interpolation fractions seen, saturated words) is printed, with the outside
and edge column-pixels when the aperture is on.
"""


def mask_value(text):
    value = int(text, 0)
    if not 0 <= value <= 15:
        raise argparse.ArgumentTypeError("front-end mask is four bits")
    return value


def f_number_value(text):
    value = float(text)
    if not value > 0:
        raise argparse.ArgumentTypeError("F-number must be positive")
    return value


def parse(arguments):
    parser = argparse.ArgumentParser(prog="python3 -m model.write_case", description=DESCRIPTION,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", required=True, help="case folder, created if absent")
    parser.add_argument("--lines", type=int, default=64)
    parser.add_argument("--depths", type=int, default=512)
    parser.add_argument("--angles", type=int, default=8)
    parser.add_argument("--capture-length", type=int, default=2048)
    parser.add_argument("--decimation", type=int, default=0, help="DECIMATION register, 0 to 3")
    parser.add_argument("--phantom", choices=("point", "cyst"), default="point")
    parser.add_argument("--seed", type=int, default=1, help="noise and speckle seed")
    parser.add_argument("--masked-front-ends", type=mask_value, default=0, metavar="MASK",
                        help="front ends masked for the whole frame, bit f for front end f "
                             "(columns 8f to 8f+7); written to FE_MASK")
    parser.add_argument("--frames", type=int, default=1, help="FRAMES in case.txt")
    parser.add_argument("--adc-latency", type=int, default=8, help="ADC_LATENCY register")
    parser.add_argument("--angle-weight", type=int,
                        help="ANGLE_WEIGHT of every angle used, instead of 255; "
                             "255 fills the frame store about eight times higher with eight angles")
    parser.add_argument("--aperture", type=f_number_value, metavar="F",
                        help="receive aperture at F-number F: sets APERTURE_ENABLE and "
                             "APERTURE_SLOPE = round(2^14 / F)")
    parser.add_argument("--aperture-min", type=int, default=98, metavar="N",
                        help="APERTURE_MIN, least aperture half-width in 1/16 unit")
    return parser.parse_args(arguments)


def build_case(options):
    if options.frames < 1:
        raise ValueError("FRAMES must be at least 1")
    frame = tables.default_frame(lines=options.lines, depths=options.depths, angles=options.angles,
                                 capture_length=options.capture_length, decimation=options.decimation,
                                 fe_mask=options.masked_front_ends, adc_latency=options.adc_latency,
                                 angle_weight=options.angle_weight, f_number=options.aperture,
                                 aperture_min=options.aperture_min)
    table_set, design = tables.build(frame, options.aperture)
    rng = np.random.default_rng(options.seed)
    scene = phantom.make_phantom(options.phantom, frame, rng)
    analog, samples = phantom.channel_data(frame, design, scene, rng)
    result = fixed.beamform(frame, table_set, samples)
    return frame, table_set, samples, result


def main(arguments=None):
    options = parse(arguments)
    try:
        frame, table_set, samples, result = build_case(options)
    except ValueError as error:
        print("write_case: %s" % error, file=sys.stderr)
        return 2
    casefiles.write_case(options.out, frame, table_set, samples, result, options.seed, options.frames)

    statistics = result.statistics
    print("DEPTH_START=%d LINE_START=%d ANGLE_WEIGHT=%d" % (
        frame.depth_start, frame.line_start, frame.angle_weights[0]))
    print(" ".join("%s=%d" % item for item in statistics.items()))
    saturations = (statistics["store_saturations"] + statistics["mixer_saturations"]
                   + statistics["output_saturations"])
    if saturations:
        print("write_case: warning, %d saturated words" % saturations, file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
