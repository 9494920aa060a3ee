#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

from routed_timing import TimingError, analyse, least, load_json

# TRACE CELLS
# The trace unit is the beamformer's trace generate block (the trace FIFOs, trace_capture and the
# stream arbiter). A tap register is one declared in the trace generate block of another unit.
# Both are found by hierarchy name, and a register that synthesis named after a net of another
# unit by the source lines kept on it.
TRACE_UNIT = re.compile(r'^subsystem\.trace\.')
TAP = re.compile(r'^subsystem\..+\.trace\.')
TRACE_SOURCES = re.compile(r'(^|/)(trace_capture|trace_fifo)\.v:')
TAP_BLOCK_START = re.compile(r'if \(TRACE_TAPS\) begin : trace\b')
TAP_BLOCK_END = re.compile(r'end else begin : no_trace\b')
SOURCE_LINE = re.compile(r'^(?:.*/)?([^/:]+):(\d+)\.')


def tap_blocks(rtl_files):
    """Line ranges of the trace generate blocks, by file name."""
    blocks = defaultdict(list)
    for path in rtl_files:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise TimingError(f'cannot read {path}: {error}')
        start = None
        for number, line in enumerate(lines, 1):
            if TAP_BLOCK_START.search(line):
                start = number
            elif start is not None and TAP_BLOCK_END.search(line):
                blocks[path.rsplit('/', 1)[-1]].append((start, number))
                start = None
    return blocks


def classify(netlist, cell, blocks):
    """'unit', 'tap' or None."""
    names = [cell] + [name for name in netlist.names.get(netlist.bit(cell, 'Q'), []) if not name.startswith('$')]
    if any(TRACE_UNIT.match(name) for name in names):
        return 'unit'
    if any(TAP.match(name) for name in names):
        return 'tap'
    sources = netlist.source(cell).split('|')
    if any(TRACE_SOURCES.search(source) for source in sources):
        return 'unit'
    for source in sources:
        match = SOURCE_LINE.match(source)
        if match and any(low <= int(match.group(2)) <= high for low, high in blocks.get(match.group(1), ())):
            return 'tap'
    return None


def describe(entry, trace):
    if entry is None:
        return None
    slack, required, delay, start, end, launch, capture = entry
    return {'slack': round(slack, 3), 'required': round(required, 3), 'delay': round(delay, 3),
            'start': f'{start[0]}.{start[1]}', 'end': f'{end[0]}.{end[1]}', 'edges': f'{launch} to {capture}',
            'touches_trace': start[0] in trace or end[0] in trace}


def main():
    parser = argparse.ArgumentParser(description='Worst path of every clock, and worst path that starts or ends in '
                                                 'the trace unit or a tap register')
    parser.add_argument('--routed', required=True)
    parser.add_argument('--report', required=True, help='report.json of the same run (--detailed-timing-report)')
    parser.add_argument('--sdf', required=True, help='SDF of the routed design written by nextpnr')
    parser.add_argument('--reloaded', action='store_true', help='the SDF was written from the routed JSON read back')
    parser.add_argument('--rtl', nargs='+', required=True, help='RTL files, for the lines of the trace generate blocks')
    parser.add_argument('--out', required=True, help='JSON result')
    args = parser.parse_args()

    try:
        report = load_json(args.report)
        netlist, timing, periods, times, compared = analyse(args.routed, report, args.sdf, args.reloaded)
        blocks = tap_blocks(args.rtl)
        if not blocks:
            raise TimingError('no trace generate block found in the RTL files')
        registers = {cell for cell, _ in timing.starts} | {cell for cell, _ in timing.ends}
        kinds = {cell: classify(netlist, cell, blocks) for cell in registers}
        trace = {cell for cell, kind in kinds.items() if kind}

        worst = timing.paths(times, periods)
        ending = timing.paths(times, periods, ends=trace)
        starting = timing.paths(timing.arrivals(starts=trace), periods)
    except TimingError as error:
        print(f'FAIL trace paths: {error}')
        return 1

    clocks = {}
    for clock in sorted(periods):
        touching = [entry for entry in (least(ending, clock), least(starting, clock)) if entry]
        clocks[clock] = {'period': round(periods[clock], 3), 'worst': describe(least(worst, clock), trace),
                         'trace': describe(min(touching, key=lambda entry: entry[0]) if touching else None, trace)}
    result = {'routed': args.routed, 'endpoints_compared': compared,
              'trace_unit_registers': sum(1 for kind in kinds.values() if kind == 'unit'),
              'tap_registers': sum(1 for kind in kinds.values() if kind == 'tap'), 'clocks': clocks}
    with open(args.out, 'w') as handle:
        json.dump(result, handle, indent=1)

    print(f'{compared} endpoints with the arrival times of nextpnr; {result["trace_unit_registers"]} trace unit '
          f'and {result["tap_registers"]} tap registers')
    print('| Clock | Worst slack ns | Edges | Start | End | Trace slack ns | Trace start | Trace end |')
    print('|---|---|---|---|---|---|---|---|')
    for clock, entry in clocks.items():
        path = entry['worst'] or {}
        trace_path = entry['trace'] or {}
        print(f'| {clock} | {path.get("slack", "-")} | {path.get("edges", "-")} | {path.get("start", "-")} | '
              f'{path.get("end", "-")} | {trace_path.get("slack", "-")} | {trace_path.get("start", "-")} | '
              f'{trace_path.get("end", "-")} |')
    return 0


if __name__ == '__main__':
    sys.exit(main())
