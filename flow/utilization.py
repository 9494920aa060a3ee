#!/usr/bin/env python3
import argparse
import json
import re
import sys

# UNITS
# The rows and estimates of the plan's unit table. Each instance path pattern names the instances
# whose own cells the unit takes, and every instance below one of them goes with it unless a pattern
# of its own names it. A '*' stands for any part of one instance name.
UNITS = [
    ('LVDS capture, gearing, word alignment', 5500, 0, 0,
     ['subsystem.capture[*].front_end_capture']),
    ('Banked sample history', 4000, 64, 0,
     ['subsystem.capture[*].front_end_capture.columns[*].history_even',
      'subsystem.capture[*].front_end_capture.columns[*].history_odd']),
    ('Delay generator and transmit table', 11000, 4, 0,
     ['subsystem.pipeline.generator']),
    ('Interpolation, apodization, channel sum', 11500, 2, 64,
     ['subsystem.pipeline', 'subsystem.pipeline.channels']),
    ('Compounding accumulator', 2500, 64, 4,
     ['subsystem.backend.accumulator']),
    ('RF frame store', 300, 32, 0,
     ['subsystem.backend.frame_store']),
    ('IQ demodulation and decimation', 2500, 2, 16,
     ['subsystem.backend', 'subsystem.backend.readout', 'subsystem.backend.demodulator']),
    ('Sequencer, sample-time base, registers, SPI, clock and memory wrappers', 3000, 0, 0,
     ['', 'subsystem', 'subsystem.resets', 'subsystem.timebase', 'subsystem.monitor', 'subsystem.register_file',
      'subsystem.frame_sequencer', 'subsystem.spi_master']),
    ('Trace capture', 4000, 12, 0,
     ['subsystem.trace.unit', 'subsystem.trace.crossing[*].fifo']),
    ('Host bridge, register bus, stream mux', 1500, 4, 0,
     ['subsystem.link', 'subsystem.router', 'subsystem.trace.arbiter']),
]

# LUT4 sites that each cell takes: a CCU2C fills both LUTs of a slice, and a TRELLIS_DPR16X4 the
# four LUTs of two slices. Cells without a count here are I/O, clocking or scope markers.
LUT_SITES = {'LUT4': 1, 'CCU2C': 2, 'TRELLIS_DPR16X4': 4}
COUNTED = {'TRELLIS_FF', 'DP16KD', 'MULT18X18D'}
NOT_COUNTED = {'TRELLIS_IO', 'IDDRX2F', 'DELAYG', 'CLKDIVF', 'ECLKSYNCB', 'DCCA', 'EHXPLLL', '$scopeinfo'}
COLUMNS = ['LUT4', 'FF', 'DP16KD', 'MULT18X18D']
FLAT_TOLERANCE = 0.05


class UtilizationError(Exception):
    pass


def cell_line(line):
    match = re.fullmatch(r'(\d+)\s+(\S+)', line)
    if not match:
        raise UtilizationError(f'cannot parse the count line {line!r}')
    return match.group(2), int(match.group(1))


def read_stat(path):
    """Local cell counts of every module, and the whole design's count including submodules."""
    blocks, counts, state = {}, None, None
    for line in open(path):
        stripped = line.strip()
        header = re.fullmatch(r'=== (.+) ===', stripped)
        if header:
            counts, state = {}, 'header'
            blocks[header.group(1)] = counts
        elif counts is None or not stripped:
            continue
        elif re.fullmatch(r'\d+ cells', stripped):
            state = 'cells'
        elif re.fullmatch(r'\d+ submodules', stripped):
            state = 'submodules'
        elif state == 'cells':
            kind, count = cell_line(stripped)
            counts[kind] = counts.get(kind, 0) + count
    total = blocks.pop('design hierarchy', None)
    if not blocks:
        raise UtilizationError(f'{path}: no module statistics')
    return blocks, total


def resources(counts, where):
    row = dict.fromkeys(COLUMNS, 0)
    for kind, count in counts.items():
        if kind in LUT_SITES:
            row['LUT4'] += LUT_SITES[kind] * count
        elif kind == 'TRELLIS_FF':
            row['FF'] += count
        elif kind in COUNTED:
            row[kind] += count
        elif kind not in NOT_COUNTED:
            raise UtilizationError(f'{where}: cell type {kind} is not known to the utilization count')
    return row


def instances(netlist, modules, top):
    """(instance path, module, parent path) of every instance of a module with statistics, each
    after its parent. Generate blocks put dots inside instance names, so a path is not split."""
    found = [('', top, None)]
    for path, module, _ in found:
        if module not in netlist['modules']:
            raise UtilizationError(f'module {module} is not in the netlist')
        for name, cell in netlist['modules'][module]['cells'].items():
            if cell['type'] in modules:
                found.append((f'{path}.{name}' if path else name, cell['type'], path))
    return found


def pattern_regex(pattern):
    return re.compile('[^.]*'.join(re.escape(part) for part in pattern.split('*')) + r'\Z')


def assign(tree):
    """Unit of every instance, from a pattern of its own or else from its parent."""
    paths = [path for path, _, _ in tree]
    own = {}
    for index, (unit, _, _, _, patterns) in enumerate(UNITS):
        for pattern in patterns:
            regex = pattern_regex(pattern)
            matched = [path for path in paths if regex.match(path)]
            if not matched:
                raise UtilizationError(f'{unit}: no instance {pattern or "(top)"} in the hierarchy')
            for path in matched:
                if path in own and own[path] != index:
                    raise UtilizationError(f'{path} is named by two units')
                own[path] = index
    units = {}
    for path, _, parent in tree:
        if path in own:
            units[path] = own[path]
        elif parent in units:
            units[path] = units[parent]
        else:
            raise UtilizationError(f'{path or "(top)"} has no unit')
    return units


def percent(count, reference):
    return 100.0 * (count - reference) / reference if reference else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--stat', required=True, help='yosys stat of the synthesis with its hierarchy kept')
    parser.add_argument('--netlist', required=True, help='JSON netlist of that synthesis')
    parser.add_argument('--flat', required=True, help='yosys stat of the flow\'s flat synthesis')
    parser.add_argument('--top', default='fpga_top')
    args = parser.parse_args()

    try:
        modules, total = read_stat(args.stat)
        if total is None:
            raise UtilizationError(f'{args.stat}: no count including submodules')
        netlist = json.load(open(args.netlist))
        tree = instances(netlist, modules, args.top)
        units = assign(tree)

        rows = [dict.fromkeys(COLUMNS, 0) for _ in UNITS]
        for path, module, _ in tree:
            own = resources(modules[module], f'{args.stat}: {module}')
            for column in COLUMNS:
                rows[units[path]][column] += own[column]

        whole = resources(total, f'{args.stat}: whole design')
        summed = {column: sum(row[column] for row in rows) for column in COLUMNS}
        if summed != whole:
            raise UtilizationError(f'units add up to {summed}, yosys counts {whole} for the whole design')

        flat_modules, _ = read_stat(args.flat)
        if list(flat_modules) != [args.top]:
            raise UtilizationError(f'{args.flat}: expected the flat module {args.top} alone')
        flat = resources(flat_modules[args.top], args.flat)
    except (UtilizationError, OSError, KeyError, ValueError) as error:
        sys.exit(f'utilization: {error}')

    name_width = max(len(unit[0]) for unit in UNITS + [('Whole design',)])
    widths = [name_width, 7, 8, 10, 7, 6, 4, 10, 4]
    header = ['Unit', 'LUT4', 'Estimate', 'Difference', 'FF', 'DP16KD', 'Plan', 'MULT18X18D', 'Plan']
    rule = ' '.join('=' * width for width in widths)

    def line(cells):
        return ' '.join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                        for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    print(rule)
    print(line(header))
    print(rule)
    for (unit, luts, rams, multipliers, _), row in zip(UNITS, rows):
        print(line([unit, f'{row["LUT4"]:,}', f'{luts:,}', f'{percent(row["LUT4"], luts):+.0f} %', f'{row["FF"]:,}',
                    row['DP16KD'], rams, row['MULT18X18D'], multipliers]))
    estimate = sum(unit[1] for unit in UNITS)
    print(line(['Whole design', f'{whole["LUT4"]:,}', f'{estimate:,}', f'{percent(whole["LUT4"], estimate):+.0f} %',
                f'{whole["FF"]:,}', whole['DP16KD'], sum(unit[2] for unit in UNITS), whole['MULT18X18D'],
                sum(unit[3] for unit in UNITS)]))
    print(line(['Flat synthesis', f'{flat["LUT4"]:,}', '', '', f'{flat["FF"]:,}', flat['DP16KD'], '',
                flat['MULT18X18D'], '']))
    print(rule)

    failures = []
    for column in COLUMNS:
        difference = percent(whole[column], flat[column])
        print(f'{column}: units {whole[column]:,}, flat synthesis {flat[column]:,}, {difference:+.1f} %')
        if abs(difference) > 100.0 * FLAT_TOLERANCE:
            failures.append(f'{column} differs from the flat synthesis by {difference:+.1f} %')
    if failures:
        sys.exit('utilization: ' + '; '.join(failures))


if __name__ == '__main__':
    main()
