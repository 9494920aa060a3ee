#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict, deque

# CROSSING TABLE
# One entry per row of the crossing table in the specification, split by direction, with the
# rows that the Resets and Front-end loss sections add. A crossing passes only if its clock kinds
# and class match an entry and its name matches the entry's pattern. The name is the synchronizer
# instance for synchronizers, Gray pointers and resets, the qualifying synchronizer for a held
# bus, and the RAM instance for a dual-clock RAM.
SPECIFICATION = [
    {'from': 'cap', 'to': 'core', 'row': 'cap, core: history samples',
     'classes': {'dual-clock RAM'}, 'name': r'front_end_capture\.columns\[\d+\]\.history_(even|odd)$'},
    {'from': 'core', 'to': 'ref', 'row': 'core, ref: trigger request and TRIGGER_LEAD',
     'classes': {'synchronizer', 'held bus'}, 'name': r'timebase\.request_sync$'},
    {'from': 'ref', 'to': 'core', 'row': 'ref, core: trigger time T, trigger sent',
     'classes': {'synchronizer', 'held bus'}, 'name': r'timebase\.report_sync$'},
    {'from': 'ref', 'to': 'cap', 'row': 'ref, cap: trigger time T',
     'classes': {'synchronizer', 'held bus'}, 'name': r'front_end_capture\.trigger_sync$'},
    {'from': 'cap', 'to': 'ref', 'row': 'ref, cap: trigger time T (acknowledge)',
     'classes': {'synchronizer'}, 'name': r'timebase\.acknowledge_syncs\[\d+\]\.acknowledge_sync$'},
    {'from': 'ref', 'to': 'cap', 'row': 'ref, cap: marker with the full ref count',
     'classes': {'synchronizer', 'held bus'}, 'name': r'front_end_capture\.marker_(rise|fall)_sync$'},
    {'from': 'ref', 'to': 'cap', 'row': 'ref, cap: marker with the full ref count',
     'classes': {'reset release'}, 'name': r'front_end_capture\.marker_fall_reset_sync$'},
    {'from': 'core', 'to': 'cap', 'row': 'core, cap: enable, realign, static parameters, arrival reference',
     'classes': {'synchronizer', 'held bus'}, 'name': r'front_end_capture\.align_enable_sync$'},
    {'from': 'cap', 'to': 'core', 'row': 'cap, core: done, aligned, offset, arrival, errors',
     'classes': {'synchronizer', 'held bus'}, 'name': r'front_end_capture\.(status_sync|toggle_sync)$'},
    {'from': 'cap', 'to': 'core', 'row': 'cap, core: clock activity',
     'classes': {'synchronizer'}, 'name': r'front_end_capture\.activity_sync$'},
    {'from': 'core', 'to': 'ref', 'row': 'core, ref: pulser enable (CONTROL.TRIGGER_ENABLE)',
     'classes': {'synchronizer'}, 'name': r'(^|\.)pulser_enable_sync$'},
    {'from': 'osc', 'to': 'usb', 'row': 'osc, usb: usb domain reset, usb PLL lock',
     'classes': {'reset release'}, 'name': r'resets\.usb_release$'},
    {'from': 'osc', 'to': '*', 'row': 'osc, all: domain resets',
     'classes': {'reset release'}, 'name': r''},
    {'from': 'usb', 'to': 'core', 'row': 'usb, core: register requests and responses',
     'classes': {'synchronizer', 'held bus'}, 'name': r'link\.request_toggle_sync$'},
    {'from': 'core', 'to': 'usb', 'row': 'usb, core: register requests and responses',
     'classes': {'synchronizer', 'held bus'}, 'name': r'link\.response_toggle_sync$'},
    {'from': 'core', 'to': 'usb', 'row': 'core, usb: stream words',
     'classes': {'dual-clock RAM', 'Gray pointer'}, 'name': r'stream\.(words|write_pointer_sync)$'},
    {'from': 'usb', 'to': 'core', 'row': 'core, usb: stream words (read pointer)',
     'classes': {'Gray pointer'}, 'name': r'stream\.read_pointer_sync$'},
    {'from': 'cap', 'to': 'core', 'row': 'cap, core: trace entries (CAPTURE_WORDS)',
     'classes': {'dual-clock RAM', 'held bus', 'Gray pointer'},
     'name': r'crossing\[\d+\]\.fifo\.(entries|write_pointer_sync)$'},
    {'from': 'core', 'to': 'cap', 'row': 'cap, core: trace entries (read pointer)',
     'classes': {'Gray pointer'}, 'name': r'crossing\[\d+\]\.fifo\.read_pointer_sync$'},
    {'from': 'core', 'to': 'cap', 'row': 'core, cap: trace column select',
     'classes': {'synchronizer'}, 'name': r'front_end_capture\.trace\.trace_channel_sync$'},
    {'from': '*', 'to': '*', 'row': 'Resets: ready levels',
     'classes': {'reset release', 'synchronizer'}, 'name': r'(_ready_sync|_held_sync|_ready_core_sync)$'},
    {'from': 'core', 'to': 'osc', 'row': 'Resets: DOMAIN_RESET requests and capture hold',
     'classes': {'synchronizer'}, 'name': r'resets\.(request_synchronizer|hold_synchronizer)$'},
    {'from': 'osc', 'to': 'cap', 'row': 'Front-end loss: divider and deserializer power-on reset',
     'classes': {'clock restart'}, 'name': r''},
    {'from': 'core', 'to': 'cap', 'row': 'Front-end loss: edge clock stop, divider and deserializer reset',
     'classes': {'clock restart'}, 'name': r''},
    {'from': 'async', 'to': 'osc', 'row': 'PLL lock, osc: lock of the PLL and the usb PLL',
     'classes': {'asynchronous input'}, 'name': r'(^|\.)lock_synchronizer$'},
    {'from': 'async', 'to': 'core', 'row': 'PLL lock, core: lock status',
     'classes': {'asynchronous input'}, 'name': r'register_file\.pll_lock_synchronizer$'},
    {'from': 'usb_sample', 'to': 'usb', 'row': 'usb sample, usb: usb input samples',
     'classes': {'phase-locked'}, 'name': r''},
    {'from': 'bridge', 'to': 'usb_sample', 'row': 'bridge, sample: bridge clock toggle',
     'classes': {'bridge clock sample'}, 'name': r'(^|\.)usb_clock_toggle_sample$'},
    {'from': 'usb', 'to': 'osc', 'row': 'usb, osc: bridge clock stop level',
     'classes': {'synchronizer'}, 'name': r'resets\.lock_synchronizer$'},
]

# Synchronizer instances whose bits are read together as a Gray-coded pointer
GRAY_POINTERS = r'(stream|fifo)\.(read|write)_pointer_sync$'

# Clock kinds by the name of the clock net ahead of any global buffer that nextpnr inserts
CLOCK_KINDS = [
    (r'^osc_(?:domain_)?clock$', 'osc'),
    (r'^ref_clock$', 'ref'),
    (r'^core_clock$', 'core'),
    (r'^usb_io_clock$', 'usb'),
    (r'^usb_sample_clock$', 'usb_sample'),
    (r'^usb_clock$', 'bridge'),
    (r'capture_clock\[(\d+)\]$', 'cap'),
]

# BOUND RULES
# Delays are nextpnr's latest arrival at the destination pin: clock-to-out of the launching
# register, routing and logic, without the setup time and without clock insertion delays.
BOUND_RULES = {
    'synchronizer': 'destination period',
    'reset release': 'destination period',
    'held bus': 'faster period',
    'Gray pointer': 'faster period',
    'phase-locked': 'phase',
    'bridge clock sample': 'phase',
}

# Two outputs of one PLL with equal dividers keep a fixed phase, so any logic may pass between
# them, within the time from the launching edge to the next capturing edge less the difference
# between their global branches and the largest register setup (timing budget, USB synchronous
# FIFO).
PHASE_BRANCH_ALLOWANCE = 0.4
PHASE_SETUP_ALLOWANCE = 0.4

# The bridge clock toggle is launched by the usb_clock pad itself, which is the usb PLL's
# reference. The sampling edge comes at the earliest its phase after CLKOP less the reference
# figures of the budget (PHASE_SAMPLE_EARLIEST) after the pad's edge, so the toggle's arrival,
# which for a clock through the fabric includes that clock's route, must fit in between, less
# the setup allowance.
PHASE_SAMPLE_EARLIEST = -0.95

QUALIFIER_REGISTERS = 3     # registers allowed between a qualifying synchronizer and a held-bus capture
SETUP_ALLOWANCE = 0.5       # ns, nextpnr's pair delays include the setup time that the traced arrivals lack

SYNCHRONIZER_SOURCE = 'lib_synchronizer.v:'
RESET_SYNCHRONIZER_SOURCE = 'lib_reset_synchronizer.v:'
FF_INPUTS = ('DI', 'M', 'CE', 'LSR')
CLOCK_CELLS = {'DCCA', 'DCSC', 'ECLKSYNCB', 'ECLKBRIDGECS', 'CLKDIVF', 'TRELLIS_ECLKBUF', 'EHXPLLL', 'DLLDELD',
               'DDRDLL', 'DQSBUFM', 'EXTREFB', 'PCSCLKDIV'}
CLOCK_CONTROLS = {'CLKDIVF': ('RST', 'CDIVX'), 'ECLKSYNCB': ('STOP', 'ECLKO'), 'DCCA': ('CE', 'CLKO')}


class CrossingError(Exception):
    pass


def ram_width(params):
    """Data width of a DP16KD's port A, from its binary or decimal parameter text."""
    text = str(params.get('DATA_WIDTH_A', '18')).strip()
    return int(text, 2) if text and set(text) <= {'0', '1'} and len(text) > 2 else int(text)


def need(condition, message):
    if not condition:
        raise CrossingError(message)


def table(header, rows):
    lines = ['| ' + ' | '.join(header) + ' |', '|' + '---|' * len(header)]
    lines += ['| ' + ' | '.join(str(cell) for cell in row) + ' |' for row in rows]
    return lines


def strip_index(name):
    return re.sub(r'\[\d+\]$', '', name)


def load_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise CrossingError(f'cannot read {path}: {error}')


# INPUTS
def read_log(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CrossingError(f'cannot read {path}: {error}')
    need('Info: Routing complete.' in text, f'{path} does not show a finished routing')
    periods = {}
    for name, mhz in re.findall(r"constraining clock net '([^']+)' to ([0-9.]+) MHz", text):
        periods[name] = 1000.0 / float(mhz)
    for mhz, name in re.findall(r'Derived frequency constraint of ([0-9.]+) MHz for net (\S+)', text):
        periods.setdefault(name, 1000.0 / float(mhz))
    routed = text.rsplit('Info: Routing complete.', 1)[1]
    pairs = re.findall(r'Max delay (?:(?:posedge|negedge) )?(\S+)\s+-> (?:(?:posedge|negedge) )?(\S+?)\s*: '
                       r'([0-9.]+) ns', routed)
    return periods, [(start, end, float(delay)) for start, end, delay in pairs]


def read_report(path):
    report = load_json(path)
    need(isinstance(report, dict) and isinstance(report.get('detailed_net_timings'), list),
         f'{path} has no detailed_net_timings (run nextpnr with --detailed-timing-report)')
    arrivals = {}
    for net in report['detailed_net_timings']:
        for end in net['endpoints']:
            delay = end['delay']
            latest = float(max(delay)) if isinstance(delay, list) else float(delay)
            key = (end['cell'], end['port'])
            arrivals[key] = max(arrivals.get(key, latest), latest)
    periods = {name: 1000.0 / figures['constraint'] for name, figures in report.get('fmax', {}).items()}
    return arrivals, periods


class Netlist:
    def __init__(self, path):
        data = load_json(path)
        modules = data.get('modules') if isinstance(data, dict) else None
        need(isinstance(modules, dict) and len(modules) == 1, f'{path}: expected one module')
        module = next(iter(modules.values()))
        need(isinstance(module.get('cells'), dict) and isinstance(module.get('netnames'), dict),
             f'{path}: module has no cells or netnames')
        self.cells = module['cells']
        need(any('NEXTPNR_BEL' in cell.get('attributes', {}) for cell in self.cells.values()),
             f'{path} is not a placed and routed netlist (no NEXTPNR_BEL attributes)')

        self.names = defaultdict(list)
        self.net_bits = {}
        for name, net in module['netnames'].items():
            bits = net['bits']
            self.net_bits[name] = bits
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    self.names[bit].append(f'{name}[{index}]' if len(bits) > 1 else name)

        self.drivers = {}
        self.sinks = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell['port_directions']
            for port, bits in cell['connections'].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == 'output':
                        self.drivers[bit] = (name, port)
                    else:
                        self.sinks[bit].append((name, port))

    def bit(self, cell, port):
        bits = self.cells[cell]['connections'].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def public_name(self, bit):
        names = [n for n in self.names.get(bit, []) if not n.startswith('$')]
        plain = [n for n in names if not re.search(r'_(TRELLIS_FF|TRELLIS_COMB|LUT4|CCU2C|TRELLIS_IO|DP16KD)', n)]
        return min(plain or names or self.names.get(bit) or ['-'], key=len)

    def source_file(self, cell):
        return self.cells[cell].get('attributes', {}).get('src', '').split('|')[0]

    def pad_name(self, cell):
        bit = self.bit(cell, 'B')
        return self.public_name(bit) if bit is not None else cell

    def register_name(self, cell):
        """Register a cell implements, without bit index, or None where synthesis left it unnamed."""
        kind = self.cells[cell]['type']
        if kind == 'DP16KD':
            return re.sub(r'\.storage(\.\d+)*$', '', cell)
        if kind != 'TRELLIS_FF':
            return cell
        derived = r'_(TRELLIS_FF|TRELLIS_COMB|LUT4|CCU2C|TRELLIS_IO|DP16KD|MULT18X18D)'
        names = [strip_index(n) for n in self.names.get(self.bit(cell, 'Q'), []) if not n.startswith('$')]
        match = re.match(r'^(.+?)_TRELLIS_FF_Q(_\d+)?$', cell)
        if match:
            names.append(match.group(1))
        names = [n for n in names if not re.search(derived, n)]
        return min(names, key=len) if names else None


def instance_of(cell):
    """Hierarchical instance that holds a cell."""
    return cell.rsplit('.', 1)[0] if '.' in cell else '(top)'


class Clocks:
    """Clock nets, named after the net that feeds their global buffer or the pad they come from."""

    def __init__(self, netlist, periods):
        self.netlist = netlist
        self.periods = periods
        self.labels = {}
        self.seen = {}

    def label(self, bit):
        if bit is None:
            return None
        if bit in self.labels:
            return self.labels[bit]
        netlist = self.netlist
        current = bit
        for _ in range(8):
            driver = netlist.drivers.get(current)
            if driver is None or netlist.cells[driver[0]]['type'] not in ('DCCA', 'TRELLIS_ECLKBUF'):
                break
            kind = netlist.cells[driver[0]]['type']
            # A global buffer that the design places itself names its own clock (usb_io_clock).
            if kind == 'DCCA' and any(not n.startswith('$') for n in netlist.names.get(current, [])):
                break
            current = netlist.bit(driver[0], 'CLKI' if kind == 'DCCA' else 'ECLKI')
        driver = netlist.drivers.get(current)
        if driver and netlist.cells[driver[0]]['type'] == 'TRELLIS_IO':
            name = netlist.pad_name(driver[0])
        else:
            name = netlist.public_name(current)
        self.labels[bit] = name
        self.seen.setdefault(name, set()).add(bit)
        return name

    def kind(self, label):
        """Kind of a clock in the crossing table (cap for every capture clock) and its short name."""
        if label.startswith('async:'):
            return 'async', label
        for pattern, kind in CLOCK_KINDS:
            match = re.search(pattern, label)
            if match:
                return kind, kind + (match.group(1) if match.groups() else '')
        return label, label

    def pll_output(self, label):
        """PLL cell and output port behind a clock, through its global buffer, or None."""
        netlist = self.netlist
        for bit in self.seen.get(label, ()):
            current = bit
            for _ in range(3):
                driver = netlist.drivers.get(current)
                if driver is None:
                    break
                if netlist.cells[driver[0]]['type'] == 'EHXPLLL':
                    return driver
                if netlist.cells[driver[0]]['type'] != 'DCCA':
                    break
                current = netlist.bit(driver[0], 'CLKI')
        return None

    def period(self, label):
        names = {label}
        for bit in self.seen.get(label, ()):
            names.update(self.netlist.names.get(bit, []))
        for name in sorted(names):
            if name in self.periods:
                return self.periods[name]
        return None


class Timing:
    """Launch clocks of every net, traced through the combinational cells of the routed netlist."""

    def __init__(self, netlist, clocks):
        self.netlist = netlist
        self.clocks = clocks
        self.launch_memo = {}
        self.sequential = {}
        for name, cell in netlist.cells.items():
            self.classify(name, cell)

    def clock_of(self, cell, port):
        return self.clocks.label(self.netlist.bit(cell, port))

    def classify(self, name, cell):
        kind = cell['type']
        ports = cell['connections']
        params = cell.get('parameters', {})
        if kind == 'TRELLIS_FF':
            clock = self.clock_of(name, 'CLK')
            edge = 'falling' if params.get('CLKMUX', '').strip() == 'INV' else 'rising'
            self.sequential[name] = {'outputs': {'Q': clock}, 'edge': edge,
                                     'inputs': {p: clock for p in FF_INPUTS if p in ports}}
        elif kind == 'DP16KD':
            entry = {'outputs': {}, 'inputs': {}, 'edge': 'rising'}
            # In the 36-bit mode port A writes all 36 data bits and port B reads them.
            wide = ram_width(params) == 36
            for side in 'AB':
                clock = self.clock_of(name, 'CLK' + side)
                for port in ports:
                    if re.match(r'^DO[AB]\d+$' if wide else rf'^DO{side}\d+$', port):
                        entry['outputs'][port] = self.clock_of(name, 'CLKB') if wide else clock
                    elif wide and re.match(r'^DI[AB]\d+$', port):
                        entry['inputs'][port] = self.clock_of(name, 'CLKA')
                    elif re.match(rf'^(DI|AD|CE|OCE|WE|CS|RST){side}\d*$', port):
                        entry['inputs'][port] = clock
            self.sequential[name] = entry
        elif kind in ('IOLOGIC', 'SIOLOGIC'):
            clock = self.clock_of(name, 'CLK')
            entry = {'outputs': {}, 'inputs': {}, 'edge': 'rising'}
            if clock is not None:
                entry['outputs'] = {p: clock for p in ports if re.match(r'^(INFF|RXDATA\d)$', p)}
                if kind == 'IOLOGIC' or params.get('OUTREG.OUTREGMODE') == 'FF':
                    entry['inputs'].update({p: clock for p in ports if re.match(r'^TXDATA\d$', p)})
                if kind == 'IOLOGIC' or params.get('TSREG.OUTREGMODE') == 'FF':
                    entry['inputs'].update({p: clock for p in ports if re.match(r'^TSDATA\d$', p)})
                entry['inputs'].update({p: clock for p in ('LSR', 'CE', 'SLIP') if p in ports})
            self.sequential[name] = entry
        elif kind == 'TRELLIS_COMB' and params.get('MODE') == 'DPRAM' and ports.get('WCK'):
            clock = self.clock_of(name, 'WCK')
            self.sequential[name] = {'outputs': {'F': clock}, 'edge': 'rising',
                                     'inputs': {p: clock for p in ports if re.match(r'^(WD\d?|WAD\d|WRE)$', p)}}
        elif kind == 'MULT18X18D':
            registered = [k for k, v in params.items() if re.match(r'^REG_.*_CLK$', k) and v.strip() != 'NONE']
            need(not registered, f'{name}: registered MULT18X18D is not handled ({", ".join(registered)})')

    def fan_in(self, cell, port):
        """Input nets that reach an output through logic, or None where the output starts a path."""
        info = self.netlist.cells[cell]
        kind = info['type']
        if cell in self.sequential:
            if kind == 'TRELLIS_COMB':
                ports = ('A', 'B', 'C', 'D')
            elif kind in ('IOLOGIC', 'SIOLOGIC') and port == 'INDD':
                ports = ('PADDI',)
            elif port in self.sequential[cell]['outputs']:
                return None
            else:
                ports = ()
        elif kind in CLOCK_CELLS or kind == 'TRELLIS_IO':
            return None
        else:
            ports = [p for p, d in info['port_directions'].items() if d == 'input'
                     and not (kind == 'MULT18X18D' and re.match(r'^(CLK|CE|RST)\d$', p))]
        return [b for p in ports for b in info['connections'].get(p, []) if isinstance(b, int)]

    def start_point(self, cell, port):
        kind = self.netlist.cells[cell]['type']
        if cell in self.sequential and port in self.sequential[cell]['outputs']:
            clock = self.sequential[cell]['outputs'][port]
            return frozenset([clock]) if clock else frozenset()
        if kind == 'TRELLIS_IO':
            return frozenset(['pad:' + self.netlist.pad_name(cell)])
        if kind == 'EHXPLLL' and port == 'LOCK':
            return frozenset([f'async:{cell}.LOCK'])
        return frozenset()

    def launches(self, bit):
        """Launch clocks of a net: clock names, 'pad:NAME' or 'async:CELL.PORT'."""
        memo = self.launch_memo
        if bit in memo:
            return memo[bit]
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                memo[current] = frozenset()
                continue
            inputs = self.fan_in(*driver)
            if inputs is None:
                memo[current] = self.start_point(*driver)
                continue
            pending = [b for b in inputs if b not in memo]
            if pending and not expanded:
                stack.append((current, True))
                stack.extend((b, False) for b in pending)
                continue
            found = set(self.start_point(*driver))
            for b in inputs:
                found |= memo.get(b, frozenset())
            memo[current] = frozenset(found)
        return memo[bit]

    def sources(self, bit, clock):
        """Start-point cells of one launch clock behind a net, and the most logic cells between."""
        found = set()
        depth = {}
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if current in depth:
                continue
            driver = self.netlist.drivers[current]
            inputs = self.fan_in(*driver) or []
            inputs = [b for b in inputs if clock in self.launches(b)]
            pending = [b for b in inputs if b not in depth]
            if pending and not expanded:
                stack.append((current, True))
                stack.extend((b, False) for b in pending)
                continue
            if clock in self.start_point(*driver):
                found.add(driver[0])
            depth[current] = 1 + max((depth[b] for b in inputs), default=-1) if inputs else 0
        return found, depth[bit]


class Synchronizers:
    """Two-flop chains of the library synchronizers, found by source file, name and structure."""

    def __init__(self, netlist, timing):
        self.first = {}
        self.second = {}
        for name, cell in netlist.cells.items():
            if cell['type'] != 'TRELLIS_FF':
                continue
            source = netlist.source_file(name)
            if SYNCHRONIZER_SOURCE in source:
                library = 'synchronizer'
            elif RESET_SYNCHRONIZER_SOURCE in source:
                library = 'reset synchronizer'
            else:
                continue
            q = netlist.bit(name, 'Q')
            stage = r'\.stage1(_TRELLIS_FF_Q(_\d+)?)?$'
            names = [strip_index(n) for n in netlist.names.get(q, [])] + [name]
            instances = [re.sub(stage, '', n) for n in names if re.search(stage, n)]
            if not instances:
                continue
            clock = timing.clock_of(name, 'CLK')
            followers = netlist.sinks.get(q, [])
            second = [c for c, p in followers if p in ('DI', 'M') and netlist.cells[c]['type'] == 'TRELLIS_FF'
                      and netlist.source_file(c).split(':')[0] == source.split(':')[0]
                      and timing.clock_of(c, 'CLK') == clock]
            data = netlist.bit(name, 'M') if netlist.bit(name, 'M') is not None else netlist.bit(name, 'DI')
            origin = set(timing.launches(data)) if data is not None else set()
            reset = netlist.bit(name, 'LSR')
            if library == 'reset synchronizer' and reset is not None:
                origin |= timing.launches(reset)
            entry = {'instance': min(instances, key=len), 'library': library, 'second': second,
                     'fanout': len(followers), 'from': origin - {clock}}
            self.first[name] = entry
            for cell_name in second:
                self.second[cell_name] = entry

    def of(self, cell):
        return self.first.get(cell) or self.second.get(cell)


def qualifier(netlist, timing, synchronizers, cell, clock, launch):
    """Nearest synchronizer from the launch clock whose output controls a held-bus register."""
    queue = deque([(cell, 0)])
    reached = {cell: 0}
    best = None
    while queue:
        current, stages = queue.popleft()
        if stages > reached.get(current, stages):
            continue
        entry = synchronizers.second.get(current)
        if current != cell and entry and entry['library'] == 'synchronizer' and launch in entry['from']:
            if best is None or (stages, entry['instance']) < best:
                best = (stages, entry['instance'])
            continue
        info = netlist.cells[current]
        if info['type'] == 'TRELLIS_FF':
            if current != cell and stages > QUALIFIER_REGISTERS:
                continue
            ports = ('DI', 'M', 'CE')
        elif current in timing.sequential or info['type'] in CLOCK_CELLS:
            continue
        else:
            ports = [p for p, d in info['port_directions'].items() if d == 'input']
        for port in ports:
            for bit in info['connections'].get(port, []):
                if not isinstance(bit, int) or clock not in timing.launches(bit):
                    continue
                driver = netlist.drivers.get(bit)
                if driver is None:
                    continue
                step = 1 if netlist.cells[driver[0]]['type'] == 'TRELLIS_FF' else 0
                if reached.get(driver[0], 1 << 30) <= stages + step:
                    continue
                reached[driver[0]] = stages + step
                if step:
                    queue.append((driver[0], stages + step))
                else:
                    queue.appendleft((driver[0], stages))
    return best


def controlled_clock(netlist, clocks, cell, output):
    """Global clock that a clock-control cell stops or resets, through edge buffers and dividers."""
    frontier = [netlist.bit(cell, output)]
    for _ in range(4):
        following = []
        for bit in frontier:
            for sink, _ in netlist.sinks.get(bit, []):
                kind = netlist.cells[sink]['type']
                if kind == 'DCCA':
                    return clocks.label(netlist.bit(sink, 'CLKO'))
                if kind in ('TRELLIS_ECLKBUF', 'CLKDIVF', 'ECLKSYNCB'):
                    following.append(netlist.bit(sink, {'TRELLIS_ECLKBUF': 'ECLKO', 'CLKDIVF': 'CDIVX',
                                                        'ECLKSYNCB': 'ECLKO'}[kind]))
        frontier = following
    return clocks.label(netlist.bit(cell, output))


def find_crossings(netlist, timing, clocks, arrivals):
    """Every destination pin with a launch clock other than its own, and every dual-clock RAM."""
    found = []

    # REGISTER AND RAM INPUTS
    for cell, entry in timing.sequential.items():
        for port, clock in entry['inputs'].items():
            bit = netlist.bit(cell, port)
            if bit is None or clock is None:
                continue
            launches = timing.launches(bit)
            for launch in sorted(launches):
                if launch == clock or launch.startswith('pad:'):
                    continue
                sources, levels = timing.sources(bit, launch)
                found.append({'cell': cell, 'port': port, 'launch': launch, 'capture': clock,
                              'edge': entry['edge'], 'sources': sources, 'levels': levels,
                              'mixed': len(launches) > 1, 'delay': arrivals.get((cell, port))})

    # CLOCK CONTROL INPUTS
    for cell, info in netlist.cells.items():
        if info['type'] not in CLOCK_CONTROLS:
            continue
        port, output = CLOCK_CONTROLS[info['type']]
        bit = netlist.bit(cell, port)
        if bit is None:
            continue
        controlled = controlled_clock(netlist, clocks, cell, output)
        for launch in sorted(timing.launches(bit)):
            if launch.startswith('pad:'):
                continue
            sources, levels = timing.sources(bit, launch)
            found.append({'cell': cell, 'port': port, 'launch': launch, 'capture': controlled, 'edge': 'rising',
                          'sources': sources, 'levels': levels, 'mixed': False,
                          'delay': arrivals.get((cell, port))})

    # DUAL-CLOCK RAMS
    rams = []
    for cell, info in netlist.cells.items():
        if info['type'] != 'DP16KD':
            continue
        if ram_width(info.get('parameters', {})) == 36:
            launch, capture = timing.clock_of(cell, 'CLKA'), timing.clock_of(cell, 'CLKB')
            if launch and capture and launch != capture:
                rams.append({'cell': cell, 'launch': launch, 'capture': capture})
            continue
        sides = {}
        for side in 'AB':
            data = [netlist.bit(cell, p) for p in info['connections'] if re.match(rf'^DI{side}\d+$', p)]
            outputs = [netlist.bit(cell, p) for p in info['connections'] if re.match(rf'^DO{side}\d+$', p)]
            writes = any(b is not None and timing.launches(b) for b in data)
            reads = any(b is not None and netlist.sinks.get(b) for b in outputs)
            sides[side] = (timing.clock_of(cell, 'CLK' + side), writes, reads)
        for write in 'AB':
            for read in 'AB':
                if sides[write][1] and sides[read][2] and sides[write][0] and sides[read][0] \
                        and sides[write][0] != sides[read][0]:
                    rams.append({'cell': cell, 'launch': sides[write][0], 'capture': sides[read][0]})
    return found, rams


def classify(netlist, timing, synchronizers, crossing):
    """Class of a crossing, the name it is matched by, and the fault that stops it, if any."""
    cell, port = crossing['cell'], crossing['port']
    kind = netlist.cells[cell]['type']
    entry = synchronizers.of(cell)
    if kind in CLOCK_CONTROLS or (kind == 'IOLOGIC' and port == 'LSR'):
        return 'clock restart', cell, None
    if kind != 'TRELLIS_FF':
        return 'unrecognised', cell, f'{kind} input {port} from another clock'
    if crossing['launch'].startswith('async:'):
        if entry and cell in synchronizers.first and port in ('DI', 'M'):
            return 'asynchronous input', entry['instance'], chain_fault(entry, crossing)
        return 'unrecognised', instance_of(cell), 'asynchronous source lands on no synchronizer'
    if port == 'LSR':
        if entry and entry['library'] == 'reset synchronizer':
            return 'reset release', entry['instance'], None
        return 'unrecognised', instance_of(cell), 'asynchronous reset from another clock lands on no reset synchronizer'
    if entry and cell in synchronizers.first and port in ('DI', 'M') and entry['library'] == 'synchronizer':
        crossing_class = 'Gray pointer' if re.search(GRAY_POINTERS, entry['instance']) else 'synchronizer'
        return crossing_class, entry['instance'], chain_fault(entry, crossing)
    if entry:
        return 'unrecognised', entry['instance'], f'{port} of a synchronizer, not the first stage data input'
    found = qualifier(netlist, timing, synchronizers, cell, crossing['capture'], crossing['launch'])
    if found is None:
        return 'unrecognised', instance_of(cell), \
            f'no synchronizer from the same clock controls the capture within {QUALIFIER_REGISTERS} registers'
    crossing['qualifier'] = (found[0] - 1, found[1])
    return 'held bus', found[1], None


def chain_fault(entry, crossing):
    if len(entry['second']) != 1 or entry['fanout'] != 1:
        return 'first stage does not drive exactly one second stage'
    if len(crossing['sources']) != 1 or crossing['mixed']:
        return 'first stage fed through logic from more than one register'
    return None


def match_row(kind_from, kind_to, crossing_class, name):
    for row in SPECIFICATION:
        if row['from'] in ('*', kind_from) and row['to'] in ('*', kind_to) and crossing_class in row['classes'] \
                and re.search(row['name'], name):
            return row
    return None


def parameter(cell, name):
    value = cell.get('parameters', {}).get(name)
    need(value is not None, f'PLL parameter {name} missing')
    if isinstance(value, int):
        return value
    value = value.strip()
    return int(value, 2) if len(value) >= 8 and set(value) <= {'0', '1'} else int(value)


def pll_phase(netlist, clocks, label):
    """PLL cell, divider and phase in VCO cycles after CLKOP of a clock, or None."""
    output = clocks.pll_output(label)
    if output is None:
        return None
    pll = netlist.cells[output[0]]

    def cycles(port):
        return parameter(pll, f'{port}_CPHASE') + parameter(pll, f'{port}_FPHASE') / 8.0 - parameter(pll, f'{port}_DIV')

    return output[0], parameter(pll, f'{output[1]}_DIV'), cycles(output[1]) - cycles('CLKOP')


def phase_bound(netlist, clocks, launch, capture):
    """Time from a launching edge to the next capturing edge of two outputs of one PLL with equal
    dividers, or None where the two clocks are not such a pair."""
    source, target = pll_phase(netlist, clocks, launch), pll_phase(netlist, clocks, capture)
    if source is None or target is None or source[0] != target[0] or source[1] != target[1]:
        return None
    period = clocks.period(capture)
    need(period is not None, f'no period known for {capture}')
    steps = source[1]
    offset = (target[2] - source[2]) % steps
    return (offset if offset > 0 else steps) * period / steps


def reference_bound(netlist, clocks, crossing):
    """Bound on a path launched by the pad that is a PLL's reference into one of its outputs."""
    target = pll_phase(netlist, clocks, crossing['capture'])
    if target is None or len(crossing['sources']) != 1:
        return None
    pll = netlist.cells[target[0]]
    reference = netlist.bit(target[0], 'CLKI')
    source = next(iter(crossing['sources']))
    if reference is None or netlist.bit(source, 'CLK') != reference:
        return None
    period = clocks.period(crossing['capture'])
    need(period is not None, f'no period known for {crossing["capture"]}')
    phase = (target[2] % target[1]) * period / target[1]
    return phase + PHASE_SAMPLE_EARLIEST - PHASE_SETUP_ALLOWANCE


def bound(rule, launch_period, capture_period):
    if rule == 'destination period':
        return capture_period
    if rule == 'faster period' and launch_period is not None and capture_period is not None:
        return min(launch_period, capture_period)
    return None


def unnamed(netlist, cell):
    """Source line of a register that synthesis left without a name."""
    source = netlist.source_file(cell)
    match = re.search(r'([^/]+\.v):(\d+)', source)
    return f'{match.group(1)}:{match.group(2)}' if match else instance_of(cell) + '.(unnamed)'


def display_name(netlist, cell, crossing_class, name):
    """What a row of the table is named after: the synchronizer, RAM or receiving instance."""
    if crossing_class == 'held bus':
        return instance_of(name)
    if crossing_class == 'clock restart' and netlist.cells[cell]['type'] in ('IOLOGIC', 'SIOLOGIC'):
        return 'deserializer resets (IOLOGIC LSR)'
    if crossing_class == 'unrecognised':
        return instance_of(cell)
    return name


def crossing_name(netlist, cell):
    register = netlist.register_name(cell)
    return register if register else instance_of(cell)


def check(netlist, timing, synchronizers, clocks, crossings, rams, log_pairs):
    errors = []
    groups = {}

    def group_of(key, pair, row, limit, rule):
        return groups.setdefault(key, {'bits': 0, 'delay': None, 'levels': 0, 'sources': set(), 'registers': set(),
                                       'bound': limit, 'rule': rule, 'pair': pair,
                                       'row': row['row'] if row else '-', 'stages': None})

    def pad_driven(bit):
        driver = netlist.drivers.get(bit)
        return driver is not None and netlist.cells[driver[0]]['type'] == 'TRELLIS_IO'

    # nextpnr names a clock after its global net or, for a clock through the fabric, after any
    # name of the pad buffer's output net.
    by_net = {name: clocks.label(bits[0]) for name, bits in netlist.net_bits.items()
              if len(bits) == 1 and isinstance(bits[0], int) and (name.startswith('$glbnet$') or pad_driven(bits[0]))}
    for label in clocks.seen:
        by_net.setdefault(label + '$TRELLIS_IO_IN', label)
    reported = {}
    for start, end, delay in log_pairs:
        if '<async>' in (start, end):
            continue
        pair = (by_net.get(start, start), by_net.get(end, end))
        if pair[0] != pair[1]:
            reported[pair] = max(reported.get(pair, 0.0), delay)

    # CLASSES, ROWS AND BOUNDS
    # A traced arrival is the latest at its pin from any clock, and a pin that a phase-locked path
    # reaches is also reached from its own clock with a whole period. nextpnr's worst path of the
    # clock pair, setup included, is then the figure to hold against the time between the edges
    # less the branch allowance; without it the traced arrival takes the setup allowance too.
    for crossing in crossings:
        plain = crossing['capture'] and not crossing['launch'].startswith('async:')
        locked = phase_bound(netlist, clocks, crossing['launch'], crossing['capture']) if plain else None
        # Only the bridge clock pad launches registers on a PLL's reference on purpose. The osc
        # pad is also a reference, but its crossings pass synchronizers.
        bridge = clocks.kind(crossing['launch'])[0] == 'bridge'
        referenced = reference_bound(netlist, clocks, crossing) if plain and bridge and locked is None \
            else None
        if referenced is not None:
            locked = referenced
            crossing_class, name, fault = 'bridge clock sample', crossing_name(netlist, crossing['cell']), None
            if crossing['edge'] != 'rising':
                fault = 'reference sample captured on a falling edge'
        elif locked is not None:
            crossing_class, name, fault = 'phase-locked', instance_of(crossing['cell']), None
            pair = (crossing['launch'], crossing['capture'])
            if pair in reported:
                crossing['delay'] = reported[pair]
                locked -= PHASE_BRANCH_ALLOWANCE
            else:
                locked -= PHASE_BRANCH_ALLOWANCE + PHASE_SETUP_ALLOWANCE
            inverted = [c for c in crossing['sources'] if netlist.cells[c].get('parameters', {}).get('CLKMUX', '')
                        .strip() == 'INV']
            if crossing['edge'] != 'rising' or inverted:
                fault = 'phase-locked crossing launched or captured on a falling edge'
        else:
            crossing_class, name, fault = classify(netlist, timing, synchronizers, crossing)
        kind_from, short_from = clocks.kind(crossing['launch'])
        kind_to, short_to = clocks.kind(crossing['capture']) if crossing['capture'] else ('-', '-')
        row = match_row(kind_from, kind_to, crossing_class, name)
        if fault is None and row is None:
            fault = f'{crossing_class} {name} from {kind_from} to {kind_to} is not in the crossing table'

        rule = BOUND_RULES.get(crossing_class)
        launch_period = clocks.period(crossing['launch'])
        capture_period = clocks.period(crossing['capture']) if crossing['capture'] else None
        limit = locked if locked is not None else bound(rule, launch_period, capture_period)
        delay = crossing['delay']
        if fault is None and rule and limit is None:
            fault = f'no clock period known for the {rule}'
        if fault is None and rule and delay is None:
            fault = 'no routed delay in the timing report'
        if fault is None and rule and delay > limit:
            fault = 'delay above the bound'

        to_label = short_to + (' falling' if crossing['edge'] == 'falling' else '')
        destination = display_name(netlist, crossing['cell'], crossing_class, name)
        key = (short_from, to_label, crossing_class, destination, name, fault)
        group = group_of(key, (crossing['launch'], crossing['capture']), row, limit, rule)
        group.setdefault('example', f'{crossing["cell"]}.{crossing["port"]}')
        group['bits'] += 1
        if delay is not None:
            group['delay'] = max(group['delay'] or 0.0, delay)
        group['levels'] = max(group['levels'], crossing['levels'])
        if 'qualifier' in crossing:
            group['stages'] = max(group['stages'] or 0, crossing['qualifier'][0])
            group['qualifier'] = crossing['qualifier'][1].rsplit('.', 1)[-1]
        for source in crossing['sources']:
            group['sources'].add(netlist.register_name(source) or unnamed(netlist, source))
        if crossing_class in ('held bus', 'unrecognised') and netlist.cells[crossing['cell']]['type'] == 'TRELLIS_FF':
            register = netlist.register_name(crossing['cell'])
            group['registers'].add(register.rsplit('.', 1)[-1] if register else unnamed(netlist, crossing['cell']))

    for ram in rams:
        name = netlist.register_name(ram['cell'])
        kind_from, short_from = clocks.kind(ram['launch'])
        kind_to, short_to = clocks.kind(ram['capture'])
        row = match_row(kind_from, kind_to, 'dual-clock RAM', name)
        fault = None if row else f'dual-clock RAM {name} from {kind_from} to {kind_to} is not in the crossing table'
        destination = re.sub(r'\[\d+\]', '[*]', name)
        group = group_of((short_from, short_to, 'dual-clock RAM', destination, destination, fault),
                         (ram['launch'], ram['capture']), row, None, None)
        group.setdefault('example', ram['cell'])
        group['bits'] += 1

    for key, group in sorted(groups.items(), key=lambda item: [str(part) for part in item[0]]):
        fault = key[-1]
        if fault == 'delay above the bound':
            fault += f', {group["delay"]:.2f} ns against {group["bound"]:.2f} ns'
        if fault:
            errors.append(f'{key[0]} to {key[1]}, {key[3]}: {fault} (count {group["bits"]}, first {group["example"]})')

    # CROSS-CHECK AGAINST NEXTPNR
    # Every pair of clocks that nextpnr found a path between must also have turned up in the trace.
    traced = {}
    for group in groups.values():
        if group['delay'] is not None:
            traced[group['pair']] = max(traced.get(group['pair']) or 0.0, group['delay'])
        else:
            traced.setdefault(group['pair'], None)
    for pair, delay in sorted(reported.items()):
        if pair not in traced:
            errors.append(f'nextpnr reports a {delay:.2f} ns path from {pair[0]} to {pair[1]} that the trace '
                          f'did not find')
        elif traced[pair] is not None and delay > traced[pair] + SETUP_ALLOWANCE:
            errors.append(f'nextpnr reports a {delay:.2f} ns path from {pair[0]} to {pair[1]}, longer than any '
                          f'traced crossing ({traced[pair]:.2f} ns)')
    return groups, reported, traced, errors


def shortened(names, count):
    names = sorted(names)
    return ', '.join(names[:count]) + (f' and {len(names) - count} more' if len(names) > count else '')


def render(clocks, groups, reported, traced, errors):
    lines = ['## Clock crossings', '']

    rows = []
    for label in sorted(clocks.seen):
        period = clocks.period(label)
        rows.append((clocks.kind(label)[1], label, f'{period:.2f}' if period else '-'))
    lines += table(['Clock', 'Net', 'Period ns'], rows) + ['']

    rows = []
    worst = None
    for key in sorted(groups, key=lambda key: [str(part) for part in key]):
        short_from, to_label, crossing_class, destination, _, fault = key
        group = groups[key]
        delay = f'{group["delay"]:.2f}' if group['delay'] is not None else '-'
        limit = f'{group["bound"]:.2f}' if group['bound'] is not None else '-'
        if group['bound'] is not None and group['delay'] is not None:
            margin = group['bound'] - group['delay']
            if worst is None or margin < worst[0]:
                worst = (margin, f'{short_from} to {to_label}, {destination}')
        if group['registers']:
            destination += ': ' + shortened(group['registers'], 4)
        via = f'{group["qualifier"]} ({group["stages"]})' if crossing_class == 'held bus' else '-'
        rows.append((short_from, to_label, crossing_class, destination, group['bits'],
                     shortened(group['sources'], 2) or '-', via, group['levels'], delay, limit, group['row'],
                     'FAIL' if fault else 'ok'))
    lines += ['Delay is the latest routed arrival that nextpnr reports at the destination pins, clock-to-out and '
              'logic included and setup excluded. Where a pin also has paths from other clocks it is the latest of '
              'them all, so it bounds the crossing from above. Synchronizer and reset-synchronizer inputs are bounded '
              'by one destination period, held buses and Gray pointers by one period of the faster clock, and paths '
              f'between two outputs of one PLL by the time between their edges less {PHASE_BRANCH_ALLOWANCE} ns of '
              'branch difference, with nextpnr\'s worst path of the pair (setup included) as their delay where it '
              f'reports one and the traced arrival and {PHASE_SETUP_ALLOWANCE} ns of setup otherwise, and the bridge '
              'clock toggle by its '
              'sampling phase less the reference figures (its arrival includes its clock route). The '
              'qualifier of a held bus is the synchronizer that controls its capture, with the registers between. '
              'Count is destination pins, or RAM blocks.', '']
    lines += table(['From', 'To', 'Class', 'Destination', 'Count', 'Source', 'Qualifier', 'Levels', 'Delay ns',
                    'Bound ns', 'Specification', 'Status'], rows) + ['']

    rows = []
    for pair in sorted(set(traced) | set(reported), key=lambda p: (str(p[0]), str(p[1]))):
        short = [clocks.kind(p)[1] if p else '-' for p in pair]
        mine = f'{traced[pair]:.2f}' if traced.get(pair) is not None else '-'
        theirs = f'{reported[pair]:.2f}' if pair in reported else '-'
        rows.append((short[0], short[1], mine, theirs))
    lines += ['Each clock pair, the latest traced arrival against the worst path that nextpnr prints, setup '
              'included:', '']
    lines += table(['From', 'To', 'Traced ns', 'nextpnr ns'], rows) + ['']

    if errors:
        lines += ['### Errors', ''] + [f'- {e}' for e in errors] + ['']
        lines += [f'Crossings: FAIL, {len(errors)} errors.', '']
    else:
        pins = sum(g['bits'] for g in groups.values())
        margin = f', least margin {worst[0]:.2f} ns ({worst[1]})' if worst else ''
        lines += [f'Crossings: PASS, {pins} destination pins in {len(groups)} groups{margin}.', '']
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--routed', required=True, help='routed netlist from nextpnr --write')
    parser.add_argument('--report', required=True, help='nextpnr --report written with --detailed-timing-report')
    parser.add_argument('--log', required=True, help='nextpnr log')
    parser.add_argument('--out', required=True, help='markdown excerpt for the run record')
    args = parser.parse_args()

    lines = None
    try:
        log_periods, log_pairs = read_log(args.log)
        arrivals, report_periods = read_report(args.report)
        netlist = Netlist(args.routed)
        clocks = Clocks(netlist, {**report_periods, **log_periods})
        timing = Timing(netlist, clocks)
        synchronizers = Synchronizers(netlist, timing)
        crossings, rams = find_crossings(netlist, timing, clocks, arrivals)
        need(crossings or rams, 'the routed netlist has no clock crossings at all')
        groups, reported, traced, errors = check(netlist, timing, synchronizers, clocks, crossings, rams, log_pairs)
        lines = render(clocks, groups, reported, traced, errors)
    except CrossingError as error:
        errors = [f'cannot check the crossings: {error}']
    except (KeyError, ValueError, TypeError, IndexError, AttributeError) as error:
        errors = [f'cannot check the crossings: unexpected input ({error!r})']
    if lines is None:
        lines = ['## Clock crossings', '', '### Errors', ''] + [f'- {e}' for e in errors]
        lines += ['', 'Crossings: FAIL, the check could not run.', '']

    text = '\n'.join(lines)
    try:
        with open(args.out, 'w') as handle:
            handle.write(text)
    except OSError as error:
        print(f'cannot write {args.out}: {error}', file=sys.stderr)
        sys.exit(2)
    print(text)
    sys.exit(1 if errors else 0)


if __name__ == '__main__':
    main()
