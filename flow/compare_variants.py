#!/usr/bin/env python3
"""Each clock's least slack and worst paths, seed by seed, with the trace unit and its taps and
without them, against the bar: no clock's worst path starts or ends in the trace unit or a tap
register on any seed, and no clock's least slack is lower with them by a one-sided Wilcoxon
rank-sum test over the seeds, with Holm's correction over the clocks at 5 % in all."""
import argparse
import json
import math
import os
import re
import statistics
import sys

from rank_test import RankTestError, detectable_shift, holm, least_p, lower_p, pooled_spread, shift_estimate

UTILISATION_ROW = re.compile(r'^\| (LUT4|FF|DP16KD) \| (\d+) \| \d+ \|$')

# Chance of a false miss over all clocks together when the trace unit changes nothing, and the
# power at which the detectable loss is quoted
FAMILY_LEVEL = 0.05
POWER = 0.8

PATH_KEYS = ('slack', 'start', 'end', 'edges', 'touches_trace')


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
        trace = entry.get('trace')
        for name, found in (('worst path', worst), ('worst trace path', trace or worst)):
            if not isinstance(found, dict) or not all(key in found for key in PATH_KEYS):
                raise CompareError(f'{path}: clock {clock} has no {name}')
            slack = found['slack']
            if isinstance(slack, bool) or not isinstance(slack, (int, float)) or not math.isfinite(slack):
                raise CompareError(f'{path}: clock {clock} has a {name} of slack {slack!r}')
        if not isinstance(worst['touches_trace'], bool):
            raise CompareError(f'{path}: clock {clock} does not say whether its worst path touches the trace unit')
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


def seed_text(seeds):
    if seeds == list(range(seeds[0], seeds[0] + len(seeds))) and len(seeds) > 2:
        return f'seeds {seeds[0]} to {seeds[-1]}'
    return 'seeds ' + ', '.join(str(seed) for seed in seeds)


def worst_paths(built, removed, seeds, clocks):
    """Per-clock tables of the worst paths, and the misses of the first part of the bar."""
    lines, misses = [], []
    for clock in clocks:
        lines += [f'## {clock}', '',
                  '| Seed | Slack with ns | Slack without ns | Worst path with the trace unit | Touches trace | '
                  'Worst trace path slack ns | Worst trace path | Worst path without the trace unit |',
                  '|---|---|---|---|---|---|---|---|']
        for seed in seeds:
            worst, trace = built[seed][0][clock]['worst'], built[seed][0][clock].get('trace')
            other = removed[seed][0][clock]['worst']
            trace_columns = f'{trace["slack"]:.3f} | {path_text(trace)}' if trace else '- | -'
            lines.append(f'| {seed} | {worst["slack"]:.3f} | {other["slack"]:.3f} | {path_text(worst)} | '
                         f'{"yes" if worst["touches_trace"] else "no"} | {trace_columns} | {path_text(other)} |')
            if worst['touches_trace']:
                misses.append(f'{clock} seed {seed}: worst path touches the trace unit or a tap register, '
                              f'{worst["slack"]:.3f} ns, {path_text(worst)}')
        lines.append('')
    return lines, misses


def rank_tests(built, removed, seeds, clocks):
    """The table of the second part of the bar and its misses."""
    first_level = FAMILY_LEVEL / len(clocks)
    if least_p(len(seeds), len(seeds)) > first_level:
        raise CompareError(f'{len(seeds)} seeds of each build cannot reach the first Holm level {first_level:.4f} '
                           f'of {len(clocks)} clocks (least p {least_p(len(seeds), len(seeds)):.4f})')
    factor = detectable_shift(len(seeds), len(seeds), first_level, POWER)
    slacks, p_values, sums = {}, {}, {}
    try:
        for clock in clocks:
            slacks[clock] = ([built[seed][0][clock]['worst']['slack'] for seed in seeds],
                             [removed[seed][0][clock]['worst']['slack'] for seed in seeds])
            p_values[clock], sums[clock] = lower_p(*slacks[clock])
    except RankTestError as error:
        raise CompareError(f'rank test: {error}')
    verdicts = holm(p_values, FAMILY_LEVEL)
    lines = ['## Least slack with the trace unit against without', '',
             f'One-sided Wilcoxon rank-sum test (exact, mid-ranks for ties) of each clock\'s least slack on '
             f'{seed_text(seeds)} of each build, against less slack with the trace unit, with Holm\'s correction '
             f'over {len(clocks)} clocks at {FAMILY_LEVEL * 100:g} % in all. The smallest p is held against '
             f'{first_level:.4f} and the largest against {FAMILY_LEVEL:.4f}. A loss of {factor:.2f} times the '
             f'pooled seed spread is found with {POWER * 100:g} % power at the first level, for normal seed noise.', '',
             '| Clock | Median with ns | Median without ns | Change ns | Spread ns | Rank sum | p | Holm level | '
             f'Loss found at {POWER * 100:g} % ns | Verdict |',
             '|---|---|---|---|---|---|---|---|---|---|']
    misses = []
    for clock in clocks:
        with_trace, without_trace = slacks[clock]
        level, rejected = verdicts[clock]
        spread = pooled_spread(with_trace, without_trace)
        change = shift_estimate(with_trace, without_trace)
        lines.append(f'| {clock} | {statistics.median(with_trace):.3f} | {statistics.median(without_trace):.3f} | '
                     f'{change:+.3f} | {spread:.3f} | {sums[clock]:g} | {p_values[clock]:.3g} | {level:.4f} | '
                     f'{factor * spread:.2f} | {"loss" if rejected else "no loss shown"} |')
        if rejected:
            misses.append(f'{clock} {seed_text(seeds)}: least slack lower with the trace unit, rank sum '
                          f'{sums[clock]:g}, p {p_values[clock]:.3g} within the Holm level {level:.4f}, '
                          f'change {change:+.3f} ns')
    return lines + [''], misses


def compare(built, removed, seeds):
    """Lines of the tables and the misses of the bar."""
    if len(set(seeds)) != len(seeds):
        raise CompareError(f'seeds {seeds} repeat a seed')
    clocks = sorted(built[seeds[0]][0])
    for variant, name in ((built, 'with the trace unit'), (removed, 'without the trace unit')):
        for seed in seeds:
            if sorted(variant[seed][0]) != clocks:
                raise CompareError(f'seed {seed} {name} has clocks {sorted(variant[seed][0])}, expected {clocks}')
    lines, misses = worst_paths(built, removed, seeds, clocks)
    test_lines, test_misses = rank_tests(built, removed, seeds, clocks)
    lines += test_lines + ['| Resource | With the trace unit | Without |', '|---|---|---|']
    for resource in ('LUT4', 'FF', 'DP16KD'):
        lines.append(f'| {resource} | {built[seeds[0]][1][resource]} | {removed[seeds[0]][1][resource]} |')
    return lines, misses + test_misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('built', help='place and route folder of the design with the trace unit')
    parser.add_argument('removed', help='place and route folder of the build without the trace unit')
    parser.add_argument('--seeds', type=int, nargs='+', default=[1, 2, 3, 4, 5, 6, 7, 8])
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
