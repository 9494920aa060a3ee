#!/usr/bin/env python3
"""Runs the CI checks side by side, prints each one's result and the total."""
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..'))
LOGS = os.path.join(ROOT, 'build', 'ci')
SUMMARY = re.compile(r'^(?:\w+: )?(\d+) passed, (\d+) failed(?:, \d+ skipped)?$')


def checks():
    found = [('lint', 'make -C tests/lint'), ('model', 'make -C tests/model')]
    for makefile in sorted(glob.glob(os.path.join(ROOT, 'tests', 'unit', '*', 'Makefile'))):
        unit = os.path.basename(os.path.dirname(makefile))
        found.append((f'unit-{unit}', f'make -C tests/unit/{unit}'))
    found += [('handoff', 'make -C tests/handoff'),
              ('top', 'make -C tests/top'),
              ('top-refusals', 'make -C tests/top ci-refusals'),
              ('top-restart', 'make -C tests/top ci-restart'),
              ('top-aperture', 'make -C tests/top ci-aperture'),
              ('top-limit', 'make -C tests/top limit-bad'),
              ('host-codec', 'make -C tests/host codec'),
              ('host-sim', 'make -C tests/host sim'),
              ('host-transport', 'make -C tests/host transport'),
              ('host-cli', 'make -C tests/host cli'),
              ('host-faults', 'make -C tests/host faults'),
              ('icarus-elaborate', 'make -C tests/top icarus-elaborate'),
              ('report', 'make -C tests/report'),
              ('release', 'make -C tests/release'),
              ('variants', 'make -C tests/variants'),
              ('pins', 'make -C flow check-pins-test'),
              ('pack', 'make -C flow pack-test'),
              ('faults', 'python3 tests/mutation/mutate.py run')]
    return found


def run(name, command, timeout):
    log = os.path.join(LOGS, f'{name}.log')
    started = time.time()
    with open(log, 'w') as handle:
        try:
            result = subprocess.run(command, shell=True, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = 'time-out'
    elapsed = time.time() - started
    passed = failed = None
    with open(log, errors='replace') as handle:
        for line in handle:
            match = SUMMARY.match(line.strip())
            if match:
                passed, failed = int(match.group(1)), int(match.group(2))
    return name, status, passed, failed, elapsed, log


def main():
    os.makedirs(LOGS, exist_ok=True)
    selected = checks()
    if len(sys.argv) > 1:
        selected = [check for check in selected if check[0] in sys.argv[1:]]
    total_passed = total_failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=8) as pool:
        futures = [pool.submit(run, name, command, 1500) for name, command in selected]
        for future in concurrent.futures.as_completed(futures):
            name, status, passed, failed, elapsed, log = future.result()
            if passed is None:
                verdict = 'FAIL'
                detail = f'no "N passed, N failed" line (exit {status})'
                passed, failed = 0, 1
            elif status != 0 or failed:
                verdict = 'FAIL'
                detail = f'{passed} passed, {failed} failed (exit {status})'
                failed = max(failed, 1)
            else:
                verdict = 'PASS'
                detail = f'{passed} passed'
            print(f'{verdict} {name}: {detail} in {elapsed:.0f} s, log {os.path.relpath(log, ROOT)}', flush=True)
            if verdict == 'FAIL':
                with open(log, errors='replace') as handle:
                    lines = handle.readlines()
                sys.stdout.write(''.join('    ' + line for line in lines[-25:]))
            total_passed += passed
            total_failed += failed
    print(f'{total_passed} passed, {total_failed} failed')
    return 1 if total_failed else 0


if __name__ == '__main__':
    sys.exit(main())
