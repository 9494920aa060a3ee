#!/usr/bin/env python3
import argparse
import json
import re
import sys

CLOCK_ROW = re.compile(r'^\| (\S+) \| [^|]+ \| ([0-9.]+) \| ([0-9.]+) \| (-?[0-9.]+|-) \| (-?[0-9.]+|-) \| (-?[0-9.]+) \|$')


def clock_row(path, clock):
    for line in open(path):
        match = CLOCK_ROW.match(line.strip())
        if match and match.group(1) == clock:
            return [float(value) if value != '-' else None for value in match.groups()[1:]]
    sys.exit(f'FAIL: {path} has no clock row for {clock}')


parser = argparse.ArgumentParser(description='Slack of the flow report against nextpnr\'s own figures')
parser.add_argument('case', choices=['hidden', 'limiting'])
parser.add_argument('--markdown', required=True)
parser.add_argument('--report', required=True)
parser.add_argument('--clock', default='clock')
arguments = parser.parse_args()

target, fmax, whole, half, slack = clock_row(arguments.markdown, arguments.clock)
report = json.load(open(arguments.report))
period = 1000.0 / target
fmax_slack = period - 1000.0 / fmax
print(f'whole {whole} half {half} slack {slack}, Fmax figure {fmax_slack:.2f} ns')

# The falling-edge register's sample has one launch, so nextpnr's arrival there is the half-cycle
# path's delay (setup at M is zero on this device).
if arguments.case == 'hidden':
    arrivals = [max(end['delay']) for net in report['detailed_net_timings'] for end in net['endpoints']
                if end['cell'].startswith('sampled') and end['port'] in ('M', 'DI')]
    if len(arrivals) != 1:
        sys.exit(f'FAIL: expected one arrival at the sampling register, found {len(arrivals)}')
    expected = period / 2 - arrivals[0]
    if fmax_slack - expected < 0.5:
        sys.exit(f'FAIL: the case does not hide its half-cycle path behind Fmax ({fmax_slack:.2f} ns against {expected:.2f})')

# nextpnr's critical path is the half-cycle path, so its own delay against half a period is the slack.
else:
    paths = [path for path in report['critical_paths'] if path['from'].split()[0] != path['to'].split()[0]
             and path['from'].split()[-1] == path['to'].split()[-1]]
    if len(paths) != 1:
        sys.exit(f'FAIL: expected one half-cycle critical path, found {len(paths)}')
    expected = period / 2 - sum(step['delay'] for step in paths[0]['path'])
    if abs(fmax_slack - 2 * expected) > 0.02:
        sys.exit(f'FAIL: the Fmax figure {fmax_slack:.2f} ns is not twice the half-cycle slack {expected:.2f} ns')

if half is None or abs(half - expected) > 0.01 or abs(slack - expected) > 0.01:
    sys.exit(f'FAIL: report gives {slack} ns (half-cycle {half}), expected {expected:.2f} ns')
print(f'PASS: slack {slack:.2f} ns, expected {expected:.2f} ns')
