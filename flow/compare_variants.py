#!/usr/bin/env python3
"""Each clock's least slack and worst paths, seed by seed, with the trace unit and its taps and
without them, against the bar: no clock's worst path starts or ends in the trace unit or a tap
register, and each clock's least slack with them lies within the spread of the seeds without."""
import argparse
import json
import os
import re
import sys

UTILISATION_ROW = re.compile(r'^\| (LUT4|FF|DP16KD) \| (\d+) \| \d+ \|$')


class CompareError(Exception):
    pass


def read_paths(path, with_trace):
    try:
        with open(path) as handle:
            result = json.load(handle)
    except (OSError, ValueError) as error:
        raise CompareError(f'cannot read {path}: {error}')
    clocks = result.get('clocks') if isinstance(result, dict) else None
    if not isinstance(clocks, dict) or not clocks:
        raise CompareError(f'{path}: no clocks section')
    registers = result.get('trace_unit_registers', 0) + result.get('tap_registers', 0)
    if with_trace and registers == 0:
        raise CompareError(f'{path}: no trace unit or tap register found in the build with the trace unit')
    if not with_trace and registers:
        raise CompareError(f'{path}: {registers} trace unit or tap registers in the build without the trace unit')
    for clock, entry in clocks.items():
        worst = entry.get('worst')
        if not isinstance(worst, dict) or not all(key in worst for key in ('slack', 'start', 'end', 'touches_trace')):
            raise CompareError(f'{path}: clock {clock} has no worst path')
    return clocks


def read_resources(path):
    resources = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = UTILISATION_ROW.match(line.strip())
                if match:
                    resources[match.group(1)] = int(match.group(2))
    except OSError as error:
        raise CompareError(f'cannot read {path}: {error}')
    if set(resources) != {'LUT4', 'FF', 'DP16KD'}:
        raise CompareError(f'{path}: no utilisation table')
    return resources


def read_variant(folder, seeds, with_trace):
    found = {}
    for seed in seeds:
        seed_folder = os.path.join(folder, f'seed-{seed}')
        if not os.path.isdir(seed_folder):
            raise CompareError(f'{folder}: seed {seed} is missing')
        found[seed] = (read_paths(os.path.join(seed_folder, 'trace_paths.json'), with_trace),
                       read_resources(os.path.join(seed_folder, 'report.md')))
    return found


def path_text(path):
    return f'{path["start"]} -> {path["end"]} ({path["edges"]})'


def compare(built, removed, seeds):
    """Lines of the tables and the misses of the bar."""
    clocks = sorted(built[seeds[0]][0])
    for variant, name in ((built, 'with the trace unit'), (removed, 'without the trace unit')):
        for seed in seeds:
            if sorted(variant[seed][0]) != clocks:
                raise CompareError(f'seed {seed} {name} has clocks {sorted(variant[seed][0])}, expected {clocks}')
    lines, misses = [], []
    for clock in clocks:
        without = [removed[seed][0][clock]['worst']['slack'] for seed in seeds]
        low, high = min(without), max(without)
        lines += [f'## {clock}', '',
                  '| Seed | Slack with ns | Slack without ns | Worst path with the trace unit | Touches trace | '
                  'Worst trace path slack ns | Worst trace path |',
                  '|---|---|---|---|---|---|---|']
        for seed in seeds:
            entry = built[seed][0][clock]
            worst, trace = entry['worst'], entry.get('trace')
            slack = worst['slack']
            lines.append(f'| {seed} | {slack:.3f} | {removed[seed][0][clock]["worst"]["slack"]:.3f} | '
                         f'{path_text(worst)} | {"yes" if worst["touches_trace"] else "no"} | '
                         f'{trace["slack"]:.3f} | {path_text(trace)} |' if trace else
                         f'| {seed} | {slack:.3f} | {removed[seed][0][clock]["worst"]["slack"]:.3f} | '
                         f'{path_text(worst)} | {"yes" if worst["touches_trace"] else "no"} | - | - |')
            if worst['touches_trace']:
                misses.append(f'{clock} seed {seed}: worst path touches the trace unit or a tap register, '
                              f'{slack:.3f} ns, {path_text(worst)}')
            if not low <= slack <= high:
                side = 'below' if slack < low else 'above'
                misses.append(f'{clock} seed {seed}: least slack {slack:.3f} ns, {side} the {low:.3f} to {high:.3f} ns '
                              f'of the seeds without the trace unit, {path_text(worst)}')
        with_slacks = [built[seed][0][clock]['worst']['slack'] for seed in seeds]
        lines += ['', f'Least slack {min(with_slacks):.3f} to {max(with_slacks):.3f} ns with the trace unit, '
                      f'{low:.3f} to {high:.3f} ns without.', '']
    lines += ['| Resource | With the trace unit | Without |', '|---|---|---|']
    for resource in ('LUT4', 'FF', 'DP16KD'):
        lines.append(f'| {resource} | {built[seeds[0]][1][resource]} | {removed[seeds[0]][1][resource]} |')
    return lines, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('built', help='place and route folder of the design with the trace unit')
    parser.add_argument('removed', help='place and route folder of the build without the trace unit')
    parser.add_argument('--seeds', type=int, nargs='+', default=[1, 2, 3, 4])
    args = parser.parse_args()
    try:
        built = read_variant(args.built, args.seeds, True)
        removed = read_variant(args.removed, args.seeds, False)
        lines, misses = compare(built, removed, args.seeds)
    except CompareError as error:
        print(f'compare_variants: {error}')
        print('trace taps: not decided')
        return 2
    print('\n'.join(lines))
    print()
    if misses:
        print('trace taps: not met')
        print('\n'.join(f'- {miss}' for miss in misses))
        return 1
    print('trace taps: met')
    return 0


if __name__ == '__main__':
    sys.exit(main())
