#!/usr/bin/env python3
"""Every target of the README's status table against the result of its full-size item."""
import argparse
import os
import re
import sys

import usb_budget

SUMMARY = re.compile(r'^(?:\w+: )?(\d+) passed, (\d+) failed')
REPORT_SUMMARY = re.compile(r'^Summary: worst setup slack (-?[0-9.]+) ns \(([^)]*)\), (\d+) hold violations, '
                            r'(\d+) LUT4, (\d+) DP16KD\.$', re.M)
STATES = re.compile(r'^\s*(\d+) states, \d+ rules fired in (\d+)s\.?$', re.M)
SEEDS = (1, 2, 3, 4)
OOC_UNITS = ('delay_generator', 'channel_datapath', 'frame_backend', 'registers', 'sequencer', 'frontend_monitor',
             'trace_capture', 'frontend_spi', 'host_link', 'frontend_capture')


class Missing(Exception):
    """An item that did not run or left no result."""


class Unparsed(Exception):
    """An item that ran but whose result could not be read."""


class Release:
    def __init__(self, logs):
        self.logs = logs

    def text(self, name):
        path = os.path.join(self.logs, name)
        try:
            with open(path, errors='replace') as handle:
                return handle.read()
        except OSError:
            raise Missing(f'{name} not found')

    def status(self, item):
        text = self.text(f'{item}.status').strip()
        if not re.fullmatch(r'\d+', text):
            raise Unparsed(f'{item}.status holds "{text[:40]}"')
        return int(text)

    def log(self, item):
        self.status(item)
        return self.text(f'{item}.log')

    def summary(self, item):
        """Passed and failed counts of the last summary line, with the item's exit status."""
        counts = [SUMMARY.match(line.strip()) for line in self.log(item).splitlines()]
        counts = [match for match in counts if match]
        if not counts:
            raise Unparsed(f'{item}.log has no "N passed, N failed" line')
        return int(counts[-1].group(1)), int(counts[-1].group(2)), self.status(item)

    def figure(self, item, pattern):
        found = re.findall(pattern, self.log(item), re.M)
        if not found:
            raise Unparsed(f'{item}.log has no line matching {pattern}')
        return found

    def pnr_dir(self, item):
        folder = os.path.join(self.logs, self.text(f'{item}.pnr').strip())
        if not folder or not os.path.isdir(folder):
            raise Missing(f'place and route folder {folder or "(none)"} of {item} not found')
        return folder

    def seed_file(self, item, seed, name):
        path = os.path.join(self.pnr_dir(item), f'seed-{seed}', name)
        try:
            with open(path, errors='replace') as handle:
                return handle.read()
        except OSError:
            raise Missing(f'seed {seed}: {name} not found')


# CHECKS
# Each returns (met, result text) or raises Missing or Unparsed.
def passes(release, item, minimum=1):
    passed, failed, status = release.summary(item)
    return failed == 0 and passed >= minimum and status == 0, f'{passed} passed, {failed} failed, exit {status}'


def ci_check(name):
    def check(release):
        log = release.log('ci')
        match = re.search(rf'^(PASS|FAIL) {re.escape(name)}: (.*)$', log, re.M)
        if not match:
            raise Unparsed(f'ci.log has no result of {name}')
        return match.group(1) == 'PASS', match.group(2).split(' in ')[0]
    return check


def ci_total(release):
    return passes(release, 'ci')


def word_widths(item):
    def check(release):
        misses = int(release.figure(item, r'^(\d+) full-scale misses')[-1])
        status = release.status(item)
        return misses == 0 and status == 0, f'{misses} full-scale misses, exit {status}'
    return check


def murphi_runs(release, item, model):
    """Verdict lines of one Murphi item, with the states and seconds of each verifier run."""
    log = release.log(item)
    verdicts = re.findall(rf'^({model}\S*): (passed|failed as expected|FAILED.*)$', log, re.M)
    if not verdicts:
        raise Unparsed(f'{item}.log has no result of {model}')
    explored = STATES.findall(log)
    return verdicts, explored, release.status(item)


def accumulator_model(release):
    verdicts, explored, status = murphi_runs(release, 'model-accumulator', 'accumulator')
    passed = sum(verdict == 'passed' for _, verdict in verdicts)
    caught = sum(verdict == 'failed as expected' for _, verdict in verdicts)
    failed = [name for name, verdict in verdicts if verdict.startswith('FAILED')]
    text = f'{passed} passed, {caught} planted bugs caught, {len(failed)} failed, exit {status}'
    # The states of the model's own run are the last count printed before its verdict, since the
    # items print the planted bugs' and variants' runs in the order make takes them.
    own, last = None, None
    for line in release.log('model-accumulator').splitlines():
        count = STATES.match(line)
        if count:
            last = count.groups()
        elif line.strip() == 'accumulator: passed':
            own = last
    if own:
        text += f'; {int(own[0]):,} states in {own[1]} s'
    return not failed and passed > 0 and status == 0, text


HOST_LINK_CONFIGURATIONS = ('all', 'restarts-usb', 'resets', 'partial-core')


def host_link_model(release):
    results, met, ran = [], True, False
    for configuration in HOST_LINK_CONFIGURATIONS:
        item = f'model-host_link-{configuration}'
        try:
            verdicts, explored, status = murphi_runs(release, item, f'host_link-{configuration}')
            ran = True
            verdict = verdicts[-1][1]
            figures = f'{int(explored[-1][0]):,} states in {explored[-1][1]} s' if explored else 'no state count'
            met = met and verdict == 'passed' and status == 0
            results.append(f'{configuration} {verdict}, {figures}' + (f', exit {status}' if status else ''))
        except (Missing, Unparsed) as error:
            met = False
            results.append(f'{configuration} no result ({error})')
    try:
        log = release.log('model-host_link-covers')
        ran = True
        covers = re.search(r'^host_link: (\d+) covers, every one hit$', log, re.M)
        met = met and bool(covers) and release.status('model-host_link-covers') == 0
        results.append(f'{covers.group(1)} covers, every one hit' if covers else 'covers not all hit')
    except (Missing, Unparsed) as error:
        met = False
        results.append(f'covers no result ({error})')
    try:
        verdicts, _, status = murphi_runs(release, 'model-host_link-mutants', 'host_link')
        ran = True
        caught = sum(verdict == 'failed as expected' for _, verdict in verdicts)
        missed = sum(verdict.startswith('FAILED') for _, verdict in verdicts)
        met = met and not missed and caught > 0 and status == 0
        results.append(f'{caught} planted bug runs caught, {missed} missed, exit {status}')
    except (Missing, Unparsed) as error:
        met = False
        results.append(f'planted bugs no result ({error})')
    if not ran:
        raise Missing('no host link configuration ran')
    return met, '; '.join(results)


def ooc_units(release):
    results, met = [], True
    if not any(os.path.exists(os.path.join(release.logs, f'ooc-{unit}.status')) for unit in OOC_UNITS):
        raise Missing('no unit was placed and routed out of context')
    for unit in OOC_UNITS:
        try:
            slack = min(float(value) for value in
                        release.figure(f'ooc-{unit}', r'^(?:\S+:)?Summary: worst setup slack (-?[0-9.]+) ns'))
            met = met and slack >= 0 and release.status(f'ooc-{unit}') == 0
            results.append(f'{unit} {slack:.2f} ns')
        except (Missing, Unparsed) as error:
            met = False
            results.append(f'{unit} no result ({error})')
    return met, 'least slack ' + ', '.join(results)


def seed_summaries(release):
    found = {}
    for seed in SEEDS:
        match = REPORT_SUMMARY.search(release.seed_file('flow', seed, 'report.md'))
        if not match:
            raise Unparsed(f'seed {seed}: report.md has no summary line')
        found[seed] = match
    return found


def whole_design(release):
    summaries = seed_summaries(release)
    slacks = [float(match.group(1)) for match in summaries.values()]
    holds = sum(int(match.group(3)) for match in summaries.values())
    return min(slacks) >= 0 and holds == 0, (f'least slack {min(slacks):.2f} to {max(slacks):.2f} ns on seeds 1 to 4, '
                                              f'{holds} hold violations')


def utilization(release):
    summaries = seed_summaries(release)
    first = summaries[SEEDS[0]]
    return True, f'{first.group(4)} LUT4, {first.group(5)} DP16KD'


def every_seed(release):
    seed_summaries(release)
    return True, 'seeds 1 to 4 routed and reported'


# The margins of the USB FIFO timing budget from the routed figures of this run's seeds and the
# budget's assumed figures. A missing figure leaves the row unparsed.
def usb_timing_budget(release):
    reports = {}
    for seed in SEEDS:
        text = release.seed_file('flow', seed, 'report.md')
        if '## usb pad samples in the fabric' not in text or '## Bridge clock check' not in text:
            raise Unparsed(f'seed {seed}: report.md has no pad sample or bridge clock section')
        if '## Errors' in text:
            return False, f'seed {seed}: report errors'
        reports[seed] = text
    try:
        met, text, _ = usb_budget.evaluate(reports)
    except usb_budget.BudgetError as error:
        raise Unparsed(f'usb budget: {error}')
    return met, text


def crossings(release):
    results = []
    for seed in SEEDS:
        text = release.seed_file('flow', seed, 'crossings.md')
        match = re.search(r'^Crossings: (PASS|FAIL)(.*)$', text, re.M)
        if not match:
            raise Unparsed(f'seed {seed}: crossings.md has no verdict')
        if match.group(1) != 'PASS':
            return False, f'seed {seed}: {match.group(0)}'
        results.append(match.group(2).strip(' ,.'))
    return True, f'PASS on seeds 1 to 4 ({results[0]} on seed 1)'


def bitstream(release):
    folder = release.pnr_dir('flow')
    path = os.path.join(folder, 'seed-1', 'saraburi.bit')
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Missing('seed 1 bitstream not found')
    status = release.status('flow')
    return status == 0, f'{os.path.getsize(path)} bytes, seed 1, flow exit {status}'


def trace_taps(release):
    verdict = release.figure('variants', r'^trace taps: (met|not met|not decided)$')[-1]
    misses = len(re.findall(r'^- \S+ seeds? \d[^:]*: ', release.log('variants'), re.M))
    if verdict == 'not decided':
        raise Unparsed('the comparison of the variants did not decide')
    return verdict == 'met', f'{verdict}' + (f', {misses} misses' if misses else '')


def full_set(release):
    """Every frame-rate test of the set must reach 170 frames/s, so the least rate is taken."""
    met, text = passes(release, 'top-full')
    rate = min(float(value) for value in release.figure('top-full', r'([0-9]+\.[0-9]+) frames/s'))
    return met and rate >= 170.0, f'{text}; least {rate:.1f} frames/s'


def aperture_full(release):
    met, text = full_set(release)
    passed = re.search(r'^PASS frame_rate_aperture$', release.log('top-full'), re.M)
    if not passed:
        return False, f'frame_rate_aperture did not pass; {text}'
    return met, f'frame_rate_aperture passed; {text}'


# Release 1.0's counts of the two units that the receive aperture grows (make -C flow utilization
# at 57e40ae), and the growth allowed: a tenth of their LUT4 and FF, no EBR, at most six multipliers.
APERTURE_UNITS = {'Delay generator and transmit table': {'LUT4': 12617, 'FF': 11687, 'DP16KD': 4, 'MULT18X18D': 0},
                  'Interpolation, apodization, channel sum': {'LUT4': 2739, 'FF': 6094, 'DP16KD': 2,
                                                              'MULT18X18D': 64}}
APERTURE_UNIT_NAMES = {'Delay generator and transmit table': 'delay generator',
                       'Interpolation, apodization, channel sum': 'channels and sum'}
APERTURE_GROWTH = {'LUT4': 1535, 'FF': 1778, 'DP16KD': 0, 'MULT18X18D': 6}


def aperture_budget(release):
    log = release.log('utilization')
    growth = dict.fromkeys(APERTURE_GROWTH, 0)
    parts = []
    for unit, before in APERTURE_UNITS.items():
        match = re.search(rf'^\s*{re.escape(unit)}\s+([0-9,]+)\s+[0-9,]+\s+[+-]?[0-9]+ %\s+([0-9,]+)\s+(\d+)\s+\d+'
                          rf'\s+(\d+)\s+\d+\s*$', log, re.M)
        if not match:
            raise Unparsed(f'utilization.log has no row of {unit}')
        now = dict(zip(('LUT4', 'FF', 'DP16KD', 'MULT18X18D'), (int(value.replace(',', '')) for value in match.groups())))
        for column in growth:
            growth[column] += now[column] - before[column]
        parts.append(f'{APERTURE_UNIT_NAMES[unit]} {now["LUT4"] - before["LUT4"]:+,} LUT4 {now["FF"] - before["FF"]:+,} FF')
    met = (growth['LUT4'] < APERTURE_GROWTH['LUT4'] and growth['FF'] < APERTURE_GROWTH['FF']
           and growth['DP16KD'] <= APERTURE_GROWTH['DP16KD'] and growth['MULT18X18D'] <= APERTURE_GROWTH['MULT18X18D'])
    status = release.status('utilization')
    return met and status == 0, (f'{growth["LUT4"]:+,} LUT4, {growth["FF"]:+,} FF, {growth["DP16KD"]:+} DP16KD, '
                                 f'{growth["MULT18X18D"]:+} MULT18X18D ({", ".join(parts)}), exit {status}')


def host_link(release):
    met, text = passes(release, 'top-full')
    rate = max(float(value) for value in release.figure('top-full', r'([0-9]+\.[0-9]+) MB/s'))
    return met and rate >= 42.0, f'{text}; {rate:.1f} MB/s'


# The four-state set of the top-level testbench, every test of which must pass in one run.
FOUR_STATE_SET = ('link_sync_id', 'program_case', 'ref_reset', 'cap_reset', 'clock_loss', 'usb_clock_stop_packet',
                  'usb_reset', 'core_reset', 'output_monitor')


def four_state(item):
    def check(release):
        met, text = passes(release, item)
        log = release.log(item)
        missing = [name for name in FOUR_STATE_SET if not re.search(rf'^PASS {name}$', log, re.M)]
        monitor = re.findall(r'output monitor: (\d+) settled values checked, (\d+) unknown$', log, re.M)
        if monitor:
            text += f'; {int(monitor[-1][0]):,} settled values checked, {monitor[-1][1]} unknown'
        if missing:
            text += '; not passed: ' + ', '.join(missing)
        return met and not missing and bool(monitor), text
    return check


def burst_refusals(release):
    passed, failed, status = release.summary('top-burst')
    text = f'{passed} passed, {failed} failed, exit {status}'
    met = failed == 0 and passed > 0 and status == 0
    try:
        ci_set = re.search(r'^(?:PASS|FAIL) top: (\d+) passed', release.log('ci'), re.M)
    except Missing:
        ci_set = None
    if ci_set and passed < int(ci_set.group(1)):
        met = False
        text += f', against {ci_set.group(1)} tests in the CI set'
    return met, text


def coverage(release):
    percent = float(release.figure('coverage', r'^total line coverage: ([0-9.]+) %')[-1])
    met, text = passes(release, 'coverage')
    return met and percent >= 90.0, f'{percent:.1f} %, {text}'


def all_of(*checks):
    def check(release):
        results = [one(release) for one in checks]
        return all(met for met, _ in results), '; '.join(text for _, text in results)
    return check


def unit_sizes(release):
    lut4 = release.figure('utilization', r'^LUT4: units ([0-9,]+), flat synthesis')[-1]
    status = release.status('utilization')
    return status == 0, f'{lut4} LUT4 by unit, exit {status}'


def host_full(release):
    met, text = passes(release, 'host-full')
    rate = release.figure('host-full', r'^host acquisition: ([0-9.]+) frames/s')[-1]
    words = release.figure('host-full', r'^(\d+) IQ words compared')[-1]
    return met and float(rate) >= 170.0, f'{text}; {rate} frames/s in link time, {int(words):,} IQ words compared'


RATE_ROW = re.compile(r'^(\S+\.npz) \((64k|recorded)\)\s+\d+\s+([0-9,]+) B\s+[0-9,]+\s+([0-9,]+)\s+([0-9.]+)\s+.*?(met|MISSED)$',
                      re.M)


def host_rates(release):
    rows = RATE_ROW.findall(release.log('host-rates'))
    judged = [row for row in rows if row[1] == '64k']
    if len(judged) < 3:
        raise Unparsed(f'host-rates.log has {len(judged)} rows in 64 KB reads, 3 expected')
    status = release.status('host-rates')
    parts = [f'{name} {int(size.replace(",", "")):,} B: {packets} packets/s, {megabytes} MB/s in {chunks} reads ({verdict})'
             for name, chunks, size, packets, megabytes, verdict in rows]
    met = status == 0 and all(row[5] == 'met' for row in judged)
    return met, '; '.join(parts) + f'; exit {status}'


# README items, by the start of their text
CHECKS = [
    ('Word edge rule', all_of(ci_check('top'), ci_check('unit-capture'))),
    ('Issue order check', ci_check('unit-pixel_pipeline')),
    ('CAPTURE_WORDS', ci_check('top')),
    ('Bridge refusals, CI set with burst refusals', burst_refusals),
    ('Bridge refusals', ci_check('top-refusals')),
    ('Unit sizes', unit_sizes),
    ('Flow report and release checks', all_of(ci_check('report'), ci_check('release'))),
    ('Host package codec', ci_check('host-codec')),
    ('Host package simulation set', ci_check('host-sim')),
    ('Host package planted faults', ci_check('host-faults')),
    ('Host full-size acquisition', host_full),
    ('Host parse rate', host_rates),
    ('Bridge flush', all_of(lambda release: passes(release, 'top-siwu'), ci_check('top-restart'), ci_check('unit-host_link'))),
    ('Full-size set limits per test', all_of(ci_check('top-limit'), lambda release: passes(release, 'top-full'))),
    ('Host restart', all_of(ci_check('top-restart'), lambda release: passes(release, 'top-full'))),
    ('Host link unit testbench', ci_check('unit-host_link')),
    ('Packet and trigger rules', all_of(ci_check('top'), ci_check('unit-host_link'), ci_check('unit-capture'))),
    ('Fixed point against floating point', word_widths('word-widths')),
    ('Receive aperture against floating point', word_widths('aperture-widths')),
    ('Receive aperture size', aperture_budget),
    ('Receive aperture unit testbenches', ci_check('unit-pixel_pipeline')),
    ('Receive aperture top-level set', ci_check('top-aperture')),
    ('Receive aperture at full size', aperture_full),
    ('Accumulator pipeline model', accumulator_model),
    ('Host link model', host_link_model),
    ('Unit timing out of context', ooc_units),
    ('Whole design at full size', whole_design),
    ('Trace taps against no taps', trace_taps),
    ('Utilization', utilization),
    ('Clock crossings', crossings),
    ('Bitstream', bitstream),
    ('Seed 4 routing', every_seed),
    ('USB FIFO timing budget', usb_timing_budget),
    ('Host link writes and response latency', host_link),
    ('SPI master unit testbench', ci_check('unit-spi')),
    ('Trace unit testbench', ci_check('unit-trace')),
    ('Top-level testbench, CI set', ci_check('top')),
    ('Top-level testbench, full-size set', full_set),
    ('Four-state Icarus run on the synthesized netlist', four_state('netlist-fourstate')),
    ('Four-state Icarus run', four_state('fourstate-top')),
    ('Smoke test on the synthesized netlist', lambda release: passes(release, 'netlist')),
    ('Line coverage', coverage),
    ('CI', ci_total),
    ('Hand-off check', ci_check('handoff')),
    ('Planted faults', ci_check('faults')),
]


def status_rows(readme):
    """Item and target of every row of the README's Status table."""
    try:
        text = open(readme).read()
    except OSError as error:
        raise SystemExit(f'release: cannot read {readme}: {error}')
    section = re.search(r'^## Status\n(.*?)(?=^## )', text, re.M | re.S)
    if not section:
        raise SystemExit(f'release: {readme} has no Status section')
    rows = []
    for line in section.group(1).splitlines():
        cells = [cell.strip() for cell in line.strip().strip('|').split('|')]
        if len(cells) >= 3 and cells[0] not in ('Item', '') and not set(cells[0]) <= {'-'}:
            rows.append((cells[0], cells[1]))
    if not rows:
        raise SystemExit(f'release: the Status section of {readme} has no rows')
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--readme', required=True)
    parser.add_argument('--logs', required=True, help='folder of the items\' logs, statuses and place and route folders')
    parser.add_argument('--out', help='markdown table')
    args = parser.parse_args()

    release = Release(args.logs)
    lines = ['| Item | Target | Result | Verdict |', '|---|---|---|---|']
    counts = {'met': 0, 'MISS': 0, 'NOT RUN': 0, 'UNPARSED': 0}
    for item, target in status_rows(args.readme):
        check = next((check for prefix, check in CHECKS if item.startswith(prefix)), None)
        if check is None:
            verdict, result = 'NOT RUN', 'no full-size item gives this result'
        else:
            try:
                met, result = check(release)
                verdict = 'met' if met else 'MISS'
            except Missing as error:
                verdict, result = 'NOT RUN', str(error)
            except (Unparsed, ValueError) as error:
                verdict, result = 'UNPARSED', str(error)
        counts[verdict] += 1
        lines.append(f'| {item} | {target} | {result} | {verdict} |')
    failed = counts['MISS'] + counts['NOT RUN'] + counts['UNPARSED']
    lines += ['', f'release: {"met" if not failed else "not met"}, {counts["met"]} met, {counts["MISS"]} missed, '
                  f'{counts["NOT RUN"]} not run, {counts["UNPARSED"]} unparsed']
    text = '\n'.join(lines) + '\n'
    if args.out:
        with open(args.out, 'w') as handle:
            handle.write(text)
    print(text, end='')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
