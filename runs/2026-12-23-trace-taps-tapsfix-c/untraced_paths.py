#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'flow'))
from routed_timing import TimingError, analyse, least, load_json  # noqa: E402
from trace_paths import classify, tap_blocks  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description='Worst path of each capture clock that neither starts nor ends '
                                                 'in the trace unit or a tap register')
    parser.add_argument('--seed-folder', required=True)
    parser.add_argument('--rtl', nargs='+', required=True)
    args = parser.parse_args()
    folder = args.seed_folder
    try:
        report = load_json(os.path.join(folder, 'report.json'))
        netlist, timing, periods, times, _ = analyse(os.path.join(folder, 'routed.json'), report,
                                                     os.path.join(folder, 'routed.sdf'))
        blocks = tap_blocks(args.rtl)
        registers = {cell for cell, _ in timing.starts} | {cell for cell, _ in timing.ends}
        plain = {cell for cell in registers if not classify(netlist, cell, blocks)}
        worst = timing.paths(timing.arrivals(starts=plain), periods, ends=plain)
    except TimingError as error:
        print(f'FAIL untraced paths: {error}')
        return 1
    for clock in sorted(periods):
        if 'capture_clock' not in clock:
            continue
        entry = least(worst, clock)
        if entry is None:
            print(f'FAIL untraced paths: no path for {clock}')
            return 1
        slack, _, _, start, end, _, _ = entry
        print(f'{folder} | {clock} | {slack:.3f} | {start[0]} | {end[0]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
