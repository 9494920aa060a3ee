import argparse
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
FAULTS = []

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
        if fault["runs"] and name not in fault["runs"]:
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
    arguments = parser.parse_args()

    caught = missed = 0
    if len(FAULTS) < 6:
        print("fault table holds %d faults, 6 needed" % len(FAULTS))
        missed += 1
    for fault in FAULTS:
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
            print("fault %s: missed, %s" % (fault["name"], problem))
            missed += 1
        elif failing:
            print("fault %s: caught by %d of %d runs (%s)" % (fault["name"], len(failing), len(outcomes),
                                                           ", ".join(failing)))
            caught += 1
        else:
            print("fault %s: missed, all %d runs pass" % (fault["name"], len(outcomes)))
            missed += 1
    print("%d passed, %d failed" % (caught, missed))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
