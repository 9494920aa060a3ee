#!/usr/bin/env python3
import argparse
import json
import re
import statistics
import sys

FRONT_ENDS = 4
BEL = re.compile(r'X(\d+)/Y(\d+)/')
WIRE = re.compile(r'^X(\d+)/Y(\d+)/')


def fail(message):
    print(f'FAIL capture spread: {message}')
    sys.exit(1)


parser = argparse.ArgumentParser(description='Placement of each front end\'s capture logic and its longest routed net')
parser.add_argument('routed')
parser.add_argument('--out', required=True)
arguments = parser.parse_args()

try:
    with open(arguments.routed) as handle:
        top = json.load(handle)['modules']['top']
except (OSError, KeyError, ValueError) as error:
    fail(f'cannot read {arguments.routed}: {error}')

# CELLS OF EACH FRONT END
# The capture unit and the write side of its trace FIFO, by hierarchy name.
owners = {}
location = {}
for name, cell in top['cells'].items():
    bel = cell.get('attributes', {}).get('NEXTPNR_BEL')
    match = BEL.match(bel or '')
    if match:
        location[name] = (int(match.group(1)), int(match.group(2)))
    for front_end in range(FRONT_ENDS):
        if name.startswith((f'subsystem.capture[{front_end}].', f'subsystem.trace.crossing[{front_end}].fifo.write')):
            owners[name] = front_end

bit_driver = {}
bit_sinks = {}
for name, cell in top['cells'].items():
    for port, bits in cell['connections'].items():
        direction = cell['port_directions'].get(port)
        for bit in bits:
            if not isinstance(bit, int):
                continue
            if direction == 'output':
                bit_driver[bit] = name
            elif direction == 'input':
                bit_sinks.setdefault(bit, []).append(name)

# LONGEST NETS
# Clocks and resets are left out. Span is the Manhattan distance from the driver to its farthest sink, in tiles; pips are the
# switch points of the net's route.
rows = []
for front_end in range(FRONT_ENDS):
    placed = [location[name] for name, owner in owners.items() if owner == front_end and name in location]
    if not placed:
        fail(f'no placed cell of front end {front_end}')
    columns = [x for x, _ in placed]
    longest = (0, 0, '')
    for net, entry in top['netnames'].items():
        bits = [bit for bit in entry['bits'] if isinstance(bit, int)]
        if len(bits) != 1 or 'clock' in net or 'reset' in net:
            continue
        driver = bit_driver.get(bits[0])
        if owners.get(driver) != front_end or driver not in location:
            continue
        sinks = [location[sink] for sink in bit_sinks.get(bits[0], []) if sink in location]
        if not sinks:
            continue
        x0, y0 = location[driver]
        span = max(abs(x - x0) + abs(y - y0) for x, y in sinks)
        pips = entry.get('attributes', {}).get('ROUTING', '').count(';') // 3
        if (span, pips) > longest[:2]:
            longest = (span, pips, net)
    rows.append((front_end, len(placed), min(columns), statistics.median(columns), max(columns), *longest))

with open(arguments.out, 'w') as handle:
    handle.write('| Front end | Cells | Column min | Column median | Column max | Longest net span (tiles) | Its pips | Net |\n')
    handle.write('|---|---|---|---|---|---|---|---|\n')
    for row in rows:
        handle.write('| {} | {} | {} | {:.0f} | {} | {} | {} | {} |\n'.format(*row))
print(open(arguments.out).read(), end='')
