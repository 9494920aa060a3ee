#!/usr/bin/env python3
import argparse
import itertools
import json
import math
import os
import shutil
import subprocess
import sys

import numpy

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'flow'))

from rank_test import detectable_shift, holm, lower_p  # noqa: E402

COMPARE = os.path.join(ROOT, 'flow', 'compare_variants.py')
SEEDS = list(range(1, 9))
CLOCKS = {'$glbnet$core_clock': (20.0, 6.2, 0.20), '$glbnet$ref_clock': (32.0, 19.3, 0.35),
          '$glbnet$subsystem.capture_clock[0]': (10.666, 2.6, 0.40),
          '$glbnet$subsystem.capture_clock[1]': (10.666, 2.7, 0.35),
          '$glbnet$subsystem.capture_clock[2]': (10.666, 2.5, 0.45),
          '$glbnet$subsystem.capture_clock[3]': (10.666, 2.8, 0.50),
          'osc_domain_clock': (32.0, 27.9, 0.20), 'usb_clock_TRELLIS_IO_B_O': (16.666, 15.675, 0.0),
          'usb_io_clock': (16.666, 6.9, 0.60), 'usb_sample_clock': (16.666, 15.8, 0.04)}


# SYNTHETIC BUILDS
# Slacks of each build are a clock's base plus its spread times fixed offsets, one per seed, which
# alternate between the builds in rank, so every case is the same on every run.
OFFSETS_WITH = [0.1, -1.1, 1.3, -0.5, 0.8, -1.5, 0.5, -0.1]
OFFSETS_WITHOUT = [0.3, 1.5, -0.8, 0.0, -1.3, 0.65, -0.3, 1.1]


def slacks(clock, with_trace, shift=0.0):
    _, base, spread = CLOCKS[clock]
    offsets = OFFSETS_WITH if with_trace else OFFSETS_WITHOUT
    return [round(base + spread * offset + (shift if with_trace else 0.0), 3) for offset in offsets]


def path(slack, period, touches=False, start='subsystem.capture[0].front_end_capture.word_state.Q'):
    return {'slack': slack, 'required': period, 'delay': round(period - slack, 3), 'start': start,
            'end': 'subsystem.capture[0].front_end_capture.word.DI', 'edges': 'posedge to posedge',
            'touches_trace': touches}


def write_build(folder, with_trace, shifts=None, touching=()):
    shifts = shifts or {}
    for index, seed in enumerate(SEEDS):
        seed_folder = os.path.join(folder, f'seed-{seed}')
        os.makedirs(seed_folder, exist_ok=True)
        clocks = {}
        for clock, (period, _, _) in CLOCKS.items():
            slack = slacks(clock, with_trace, shifts.get(clock, 0.0))[index]
            touches = with_trace and (clock, seed) in touching
            clocks[clock] = {'period': period, 'worst': path(slack, period, touches),
                             'trace': path(round(slack + 0.8, 3), period, True) if with_trace else None}
        result = {'routed': 'synthetic', 'endpoints_compared': 1000,
                  'trace_unit_registers': 1617 if with_trace else 0, 'tap_registers': 2288 if with_trace else 0,
                  'clocks': clocks}
        with open(os.path.join(seed_folder, 'trace_paths.json'), 'w') as handle:
            json.dump(result, handle, indent=1)
        with open(os.path.join(seed_folder, 'report.md'), 'w') as handle:
            handle.write('| Resource | Used | Available |\n|---|---|---|\n')
            handle.write(f'| LUT4 | {31287 if with_trace else 29900} | 83640 |\n| FF | 29160 | 83640 |\n'
                         f'| DP16KD | {188 if with_trace else 160} | 208 |\n')


def make_case(build, name, shifts=None, touching=()):
    folder = os.path.join(build, name)
    shutil.rmtree(folder, ignore_errors=True)
    write_build(os.path.join(folder, 'with'), True, shifts, touching)
    write_build(os.path.join(folder, 'without'), False)
    return folder


def edit_paths(folder, seed, change):
    name = os.path.join(folder, f'seed-{seed}', 'trace_paths.json')
    with open(name) as handle:
        result = json.load(handle)
    text = change(result)
    with open(name, 'w') as handle:
        handle.write(text if isinstance(text, str) else json.dumps(result))


def run_compare(folder, seeds=SEEDS):
    done = subprocess.run([sys.executable, COMPARE, os.path.join(folder, 'with'), os.path.join(folder, 'without'),
                           '--seeds'] + [str(seed) for seed in seeds], capture_output=True, text=True, timeout=300)
    with open(os.path.join(folder, 'compare.txt'), 'w') as handle:
        handle.write(done.stdout + done.stderr)
    return done.returncode, done.stdout + done.stderr


def expect(folder, status, phrases, seeds=SEEDS):
    found, text = run_compare(folder, seeds)
    missing = [phrase for phrase in phrases if phrase not in text]
    if found != status or missing:
        return f'exit {found}, expected {status}; missing {missing}; see {folder}/compare.txt'
    return None


# CASES OF THE COMPARISON
def test_no_effect(build):
    return expect(make_case(build, 'no-effect'), 0, ['trace taps: met'])


def test_planted_loss(build):
    folder = make_case(build, 'planted-loss', {'$glbnet$subsystem.capture_clock[2]': -1.2})
    return expect(folder, 1, ['trace taps: not met', '- $glbnet$subsystem.capture_clock[2] seeds 1 to 8: least slack '
                              'lower with the trace unit'])


def test_planted_loss_only_one(build):
    folder = make_case(build, 'planted-loss-one', {'$glbnet$subsystem.capture_clock[2]': -1.2})
    found, text = run_compare(folder)
    misses = [line for line in text.splitlines() if line.startswith('- ')]
    if found != 1 or len(misses) != 1:
        return f'exit {found}, {len(misses)} misses, expected exit 1 and one miss'
    return None


def test_gain_is_no_miss(build):
    return expect(make_case(build, 'gain', {'$glbnet$subsystem.capture_clock[3]': 1.5}), 0, ['trace taps: met'])


def test_worst_path_in_trace(build):
    folder = make_case(build, 'worst-in-trace', touching={('$glbnet$subsystem.capture_clock[0]', 3)})
    return expect(folder, 1, ['trace taps: not met', '- $glbnet$subsystem.capture_clock[0] seed 3: worst path touches'])


def test_text_slack(build):
    folder = make_case(build, 'text-slack')

    def change(result):
        result['clocks']['$glbnet$core_clock']['worst']['slack'] = '6.2'
    edit_paths(os.path.join(folder, 'with'), 5, change)
    return expect(folder, 2, ['trace taps: not decided', "has a worst path of slack '6.2'"])


def test_nan_slack(build):
    folder = make_case(build, 'nan-slack')

    def change(result):
        result['clocks']['usb_io_clock']['worst']['slack'] = float('nan')
    edit_paths(os.path.join(folder, 'without'), 2, change)
    return expect(folder, 2, ['trace taps: not decided', 'slack nan'])


def test_missing_clock(build):
    folder = make_case(build, 'missing-clock')

    def change(result):
        del result['clocks']['osc_domain_clock']
    edit_paths(os.path.join(folder, 'without'), 7, change)
    return expect(folder, 2, ['trace taps: not decided', 'seed 7 without the trace unit has clocks'])


def test_missing_seed(build):
    folder = make_case(build, 'missing-seed')
    shutil.rmtree(os.path.join(folder, 'with', 'seed-8'))
    return expect(folder, 2, ['trace taps: not decided', 'seed 8 is missing'])


def test_truncated_json(build):
    folder = make_case(build, 'truncated-json')
    edit_paths(os.path.join(folder, 'with'), 4, lambda result: json.dumps(result)[:500])
    return expect(folder, 2, ['trace taps: not decided', 'cannot read'])


def test_missing_worst_path(build):
    folder = make_case(build, 'missing-worst')

    def change(result):
        del result['clocks']['$glbnet$ref_clock']['worst']['edges']
    edit_paths(os.path.join(folder, 'with'), 1, change)
    return expect(folder, 2, ['trace taps: not decided', 'has no worst path'])


def test_four_seeds(build):
    return expect(make_case(build, 'four-seeds'), 2, ['trace taps: not decided', 'cannot reach the first Holm level'],
                  seeds=[1, 2, 3, 4])


def test_repeated_seed(build):
    return expect(make_case(build, 'repeated-seed'), 2, ['trace taps: not decided', 'repeat a seed'],
                  seeds=[1, 2, 3, 4, 5, 6, 7, 7])


# STATISTICS
def test_exact_p(build):
    generator = numpy.random.default_rng(7)
    for case in range(40):
        size, other = int(generator.integers(2, 6)), int(generator.integers(2, 6))
        values = [float(value) for value in generator.integers(0, 5, size + other)]
        with_trace, without_trace = values[:size], values[size:]
        p, _ = lower_p(with_trace, without_trace)
        order = sorted(values)
        ranks = [sum(1 for other_value in order if other_value < value)
                 + (1 + sum(1 for other_value in order if other_value == value)) / 2 for value in values]
        observed = sum(ranks[:size])
        splits = list(itertools.combinations(range(size + other), size))
        expected = sum(1 for split in splits if sum(ranks[index] for index in split) <= observed + 1e-9) / len(splits)
        if abs(p - expected) > 1e-12:
            return f'case {case}: p {p} against {expected} by enumeration'
    return None


def test_holm_steps(build):
    found = holm({'a': 0.004, 'b': 0.012, 'c': 0.02, 'd': 0.3}, 0.05)
    expected = {'a': (0.0125, True), 'b': (0.05 / 3, True), 'c': (0.025, True), 'd': (0.05, False)}
    if any(abs(found[clock][0] - level) > 1e-12 or found[clock][1] != verdict
           for clock, (level, verdict) in expected.items()):
        return f'{found}'
    found = holm({'a': 0.02, 'b': 0.001}, 0.05)
    if found['b'] != (0.025, True) or found['a'] != (0.05, True):
        return f'{found}'
    found = holm({'a': 0.03, 'b': 0.03}, 0.05)
    if found['a'][1] or found['b'][1]:
        return f'{found}'
    return None


def family_misses(generator, families, shifts, noise):
    """Rate at which each clock is found to lose, over families of ten clocks on eight seeds."""
    counts = numpy.zeros(len(shifts))
    any_miss = 0
    for _ in range(families):
        p_values = {}
        for clock, shift in enumerate(shifts):
            with_trace = noise(generator, 8) + shift
            without_trace = noise(generator, 8)
            p_values[clock], _ = lower_p(list(with_trace), list(without_trace))
        verdicts = holm(p_values, 0.05)
        rejected = [clock for clock, (_, verdict) in verdicts.items() if verdict]
        counts[rejected] += 1
        any_miss += bool(rejected)
    return counts / families, any_miss / families


def normal(generator, size):
    return generator.standard_normal(size)


def gumbel(generator, size):
    return -generator.gumbel(size=size)


def quantised(generator, size):
    return numpy.round(generator.standard_normal(size) * 2) / 2


def test_false_miss_rate(build):
    generator = numpy.random.default_rng(11)
    families = 1500
    limit = 0.05 + 3 * math.sqrt(0.05 * 0.95 / families)
    for noise in (normal, gumbel, quantised):
        _, rate = family_misses(generator, families, [0.0] * 10, noise)
        if rate > limit:
            return f'{noise.__name__} noise: false miss in {rate:.3f} of families, limit {limit:.3f}'
    return None


def test_detectable_loss(build):
    factor = detectable_shift(8, 8, 0.005, 0.8)
    generator = numpy.random.default_rng(13)
    families = 1500
    rates, _ = family_misses(generator, families, [-factor] + [0.0] * 9, normal)
    limit = 0.8 - 3 * math.sqrt(0.8 * 0.2 / families)
    if rates[0] < limit:
        return f'a loss of {factor:.2f} spreads found in {rates[0]:.3f} of families, expected at least {limit:.3f}'
    if not 1.9 < factor < 2.4:
        return f'detectable loss {factor:.2f} spreads, expected about 2.1 for eight seeds at 0.005'
    return None


TESTS = [test_no_effect, test_planted_loss, test_planted_loss_only_one, test_gain_is_no_miss, test_worst_path_in_trace,
         test_text_slack, test_nan_slack, test_missing_clock, test_missing_seed, test_truncated_json,
         test_missing_worst_path, test_four_seeds, test_repeated_seed, test_exact_p, test_holm_steps,
         test_false_miss_rate, test_detectable_loss]


def main():
    parser = argparse.ArgumentParser(description='Tests of the trace-taps comparison and its statistics')
    parser.add_argument('--build', required=True)
    parser.add_argument('tests', nargs='*')
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    passed = failed = 0
    for test in TESTS:
        name = test.__name__[len('test_'):].replace('_', '-')
        if args.tests and name not in args.tests:
            continue
        try:
            problem = test(args.build)
        except Exception as error:
            problem = f'{type(error).__name__}: {error}'
        if problem:
            failed += 1
            print(f'FAIL {name}: {problem}')
        else:
            passed += 1
            print(f'PASS {name}')
    print(f'{passed} passed, {failed} failed')
    return 1 if failed or not passed else 0


if __name__ == '__main__':
    sys.exit(main())
