#!/usr/bin/env python3
"""Runs every test of a top-level set alone, to show that none depends on a test before it.

The set's tests are the ones the testbench itself lists for it (+list). Each runs in a
simulation of its own after link_sync_id and program_case (+only=NAME), several side by side.
A test passes alone when its run ends in a clean summary line and the log holds its own PASS
line. The table of results goes to OUT/summary.md; the run fails when any test fails alone,
when the set lists no test, or when a run gives no verdict.

Usage: alone.py --binary TB --run RUN_TOP --out DIR --set ci|full|restart|aperture [--jobs N] [--wall S]
                [--only NAME ...] -- CASE_ARGUMENTS...
"""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

SEED_ARGUMENTS = ["+verilator+rand+reset+2", "+verilator+seed+1"]


def listed_tests(binary, set_name, case_arguments):
    result = subprocess.run([binary, f"+tests={set_name}", "+list"] + case_arguments,
                            capture_output=True, text=True, timeout=600)
    names = []
    for line in result.stdout.splitlines():
        if line.startswith("TEST "):
            name = line[5:].strip()
            if name not in names:
                names.append(name)
    if result.returncode != 0 or not re.search(r"^0 passed, 0 failed$", result.stdout, re.M):
        raise SystemExit(f"alone: the testbench did not list the {set_name} set "
                         f"(status {result.returncode}):\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return names


def run_alone(name, options):
    log = os.path.join(options.out, f"{name}.log")
    command = [options.run, log, str(options.wall), options.binary] + options.case + \
              [f"+only={name}"] + SEED_ARGUMENTS
    start = time.monotonic()
    result = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    wall = time.monotonic() - start
    try:
        with open(log, errors="replace") as handle:
            text = handle.read()
    except OSError:
        text = ""
    own_pass = re.search(rf"^PASS {re.escape(name)}$", text, re.M) is not None
    summary = re.findall(r"^(\d+) passed, (\d+) failed$", text, re.M)
    first_error = ""
    for line in text.splitlines():
        if line.startswith("FAIL ") or line.startswith("  error"):
            first_error = line.strip()
            break
    if not summary:
        first_error = first_error or "no summary line"
    passed = result.returncode == 0 and own_pass and bool(summary)
    return name, passed, wall, summary[-1] if summary else None, first_error


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--binary", required=True)
    parser.add_argument("--run", required=True, help="run_top.sh")
    parser.add_argument("--out", required=True)
    parser.add_argument("--set", required=True, choices=["ci", "full", "restart", "aperture"])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1500, help="wall-clock limit of each run, s")
    parser.add_argument("--only", nargs="*", default=None, help="these tests in place of the listed set")
    parser.add_argument("case", nargs="*", help="case arguments for the testbench, after --")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    names = options.only if options.only else listed_tests(options.binary, options.set, options.case)
    if not names:
        print(f"FAIL alone: the {options.set} set lists no test")
        print("0 passed, 1 failed")
        return 1
    print(f"{len(names)} tests of the {options.set} set, each alone, {options.jobs} at a time", flush=True)

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(run_alone, name, options) for name in names]
        for future in concurrent.futures.as_completed(futures):
            name, passed, wall, summary, first_error = future.result()
            results[name] = (passed, wall, summary, first_error)
            verdict = "PASS" if passed else "FAIL"
            print(f"{verdict} {name} alone ({wall:.0f} s)" + ("" if passed else f": {first_error}"), flush=True)

    failed = [name for name in names if not results[name][0]]
    lines = [f"# The {options.set} set, each test alone", "",
             f"Binary {options.binary}, case arguments {' '.join(options.case)}, seed 1. Each run is",
             "link_sync_id, program_case and the test named (+only).", "",
             "| Test | Alone | Run's summary | Wall, s | First failure |", "|---|---|---|---|---|"]
    for name in names:
        passed, wall, summary, first_error = results[name]
        summary_text = f"{summary[0]} passed, {summary[1]} failed" if summary else "none"
        lines.append(f"| {name} | {'pass' if passed else 'FAIL'} | {summary_text} | {wall:.0f} | "
                     f"{first_error.replace('|', '/')} |")
    lines += ["", f"{len(names) - len(failed)} of {len(names)} passed alone."]
    with open(os.path.join(options.out, "summary.md"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(names) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
