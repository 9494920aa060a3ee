import argparse
import concurrent.futures
import os
import re
import shlex
import shutil
import subprocess
import sys

# PLANTED FAULTS OF THE APERTURE RULE
# Each fault replaces exactly one occurrence of a text in a copy of the RTL.
# The copy is built with the bench named and must fail at least one of the
# runs listed. A text found zero or several times, a copy that does not
# build and a run that ends without its closing line are all misses.
PIXEL_APERTURE_RUNS = ("aperture", "aperture_masked", "aperture_masked_weights", "edge_constant", "edge_random")


def fault(name, file, old, new, bench="delay", runs=()):
    return dict(name=name, file=file, old=old, new=new, bench=bench, runs=list(runs))


FAULTS = [
    # a + ~abs(dx) without the + 1 carries only when abs(dx) < a
    fault("strict_compare", "rtl/delay_generator.v",
          "{1'b0, slot_complement[s*15 +: 15]} + 16'd1;",
          "{1'b0, slot_complement[s*15 +: 15]};"),
    fault("wrap_kept_inside", "rtl/delay_generator.v",
          "assign slot_inside[s] = slot_lateral[s] && reach[15];",
          "assign slot_inside[s] = reach[15];"),
    fault("virtual_inside", "rtl/delay_generator.v",
          "assign slot_inside[s] = slot_lateral[s]",
          "assign slot_inside[s] = s == 0 || s == 33 || slot_lateral[s]"),
    fault("side_inverted", "rtl/delay_generator.v",
          "current_side[c] ? slot_inside[c+2] : slot_inside[c];",
          "current_side[c] ? slot_inside[c] : slot_inside[c+2];"),
    fault("edge_weight_whole", "rtl/channel_datapath.v",
          "weight_5       <= edge_4 ? {2'b00, weight[c*8+1 +: 7]} : {1'b0, weight[c*8 +: 8]};",
          "weight_5       <= {1'b0, weight[c*8 +: 8]};", bench="pixel", runs=PIXEL_APERTURE_RUNS),
    fault("registers_live", "rtl/delay_generator.v",
          """      pass_aperture_enable <= aperture_enable;
      pass_aperture_slope  <= aperture_slope;
      pass_aperture_min    <= aperture_min;
    end
""", """    end
    pass_aperture_enable <= aperture_enable;
    pass_aperture_slope  <= aperture_slope;
    pass_aperture_min    <= aperture_min;
"""),
    fault("saturation_dropped", "rtl/delay_generator.v",
          "aperture        <= aperture_saturated ? 15'h7FFF",
          "aperture        <= 1'b0 ? 15'h7FFF"),
    fault("minimum_ignored", "rtl/delay_generator.v",
          "aperture_width = scaled > minimum ? scaled : minimum;",
          "aperture_width = scaled;"),
    fault("enable_ignored_for_edges", "rtl/delay_generator.v",
          "radicand_tag[c*2 + 1] <= pass_aperture_enable & column_inside",
          "radicand_tag[c*2 + 1] <= column_inside"),
    fault("enable_ignored_for_valid", "rtl/delay_generator.v",
          "& (column_inside | !pass_aperture_enable);",
          "& column_inside;"),
    fault("readback_edges", "rtl/delay_generator.v",
          "column_edge[c]                   <= !delay_readback && delay_tag[c*2 + 1];",
          "column_edge[c]                   <= delay_tag[c*2 + 1];"),
    fault("masked_column_outside", "rtl/delay_generator.v",
          "wire column_inside = slot_inside[c+1];",
          "wire column_inside = slot_inside[c+1] & channel_enable[c];"),
    fault("trace_shows_edges", "rtl/delay_generator.v",
          "tap_inside        <= column_valid;",
          "tap_inside        <= column_valid | column_edge;"),
    fault("edge_weight_rounded", "rtl/channel_datapath.v",
          "{2'b00, weight[c*8+1 +: 7]}",
          "{2'b00, weight[c*8+1 +: 7] + weight[c*8]}", bench="pixel", runs=PIXEL_APERTURE_RUNS),
]

CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$")


def plant(root, work, fault):
    tree = os.path.join(work, fault["name"])
    shutil.rmtree(tree, ignore_errors=True)
    shutil.copytree(os.path.join(root, "rtl"), os.path.join(tree, "rtl"))
    path = os.path.join(tree, fault["file"])
    text = open(path).read()
    count = text.count(fault["old"])
    if count != 1:
        return None, "text found %d times in %s" % (count, fault["file"])
    with open(path, "w") as handle:
        handle.write(text.replace(fault["old"], fault["new"]))
    return tree, None


def build(tree, fault, arguments):
    bench = {"delay": "tb_delay_generator", "pixel": "tb_pixel_pipeline"}[fault["bench"]]
    sources = [os.path.join(arguments.bench, bench + ".v")]
    sources += [os.path.join(tree, name) for name in arguments.rtl.split()]
    command = shlex.split(arguments.verilator) + ["--top-module", bench, "-Mdir", os.path.join(tree, "obj"),
                                                  "-o", "tb"] + sources
    with open(os.path.join(tree, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    return os.path.join(tree, "obj", "tb") if result.returncode == 0 else None


def run(binary, tree, fault, arguments):
    outcomes = []
    runs = arguments.delay_runs if fault["bench"] == "delay" else arguments.pixel_runs
    for entry in runs.split():
        fields = entry.split(":")
        name, case, gap = fields[0], fields[1] if fault["bench"] == "pixel" else fields[0], fields[-1]
        # A case with a planted error fails on any RTL
        if name.endswith("_bad") or (fault["runs"] and name not in fault["runs"]):
            continue
        command = [binary, arguments.random_start, "+case=" + os.path.join(arguments.cases, case), "+gap=" + gap]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=600)
            lines = result.stdout.splitlines()
        except subprocess.TimeoutExpired:
            lines = []
        with open(os.path.join(tree, name + ".log"), "w") as log:
            log.write("\n".join(lines) + "\n")
        counts = [CLOSING.match(line.strip()) for line in lines]
        counts = [match for match in counts if match]
        errors = [line for line in lines if line.startswith(("ERROR:", "%Error"))]
        if not counts:
            outcomes.append((name, None))
        else:
            outcomes.append((name, int(counts[-1].group(2)) > 0 or bool(errors)))
    return outcomes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--bench", required=True, help="folder of the bench sources")
    parser.add_argument("--cases", required=True)
    parser.add_argument("--rtl", required=True, help="RTL files relative to the root")
    parser.add_argument("--verilator", required=True)
    parser.add_argument("--random-start", required=True)
    parser.add_argument("--delay-runs", required=True)
    parser.add_argument("--pixel-runs", required=True)
    parser.add_argument("--jobs", type=int, default=1, help="faults built and run side by side")
    arguments = parser.parse_args()

    def judge(fault):
        tree, problem = plant(arguments.root, arguments.work, fault)
        binary = build(tree, fault, arguments) if tree else None
        if tree and not binary:
            problem = "copy does not build, log %s" % os.path.join(tree, "build.log")
        outcomes = run(binary, tree, fault, arguments) if binary else []
        failing = [name for name, failed in outcomes if failed]
        undecided = [name for name, failed in outcomes if failed is None]
        if binary and not outcomes:
            problem = "no run selected"
        if undecided:
            problem = "no closing line from %s" % ", ".join(undecided)
        if problem:
            return False, "fault %s: missed, %s" % (fault["name"], problem)
        if failing:
            return True, "fault %s: caught by %d of %d runs (%s)" % (fault["name"], len(failing), len(outcomes),
                                                                  ", ".join(failing))
        return False, "fault %s: missed, all %d runs pass" % (fault["name"], len(outcomes))

    caught = missed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for verdict, line in pool.map(judge, FAULTS):
            print(line, flush=True)
            caught += verdict
            missed += not verdict
    print("%d passed, %d failed" % (caught, missed))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
