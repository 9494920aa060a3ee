import json
import re
from collections import defaultdict, deque

CLOCK_PORTS = {'CLK', 'CLKA', 'CLKB', 'WCK', 'SCLK', 'ECLK', 'CLK0', 'CLK1', 'CLK2', 'CLK3'}
INVERTED_CLOCK = {'TRELLIS_FF': {'CLK': 'CLKMUX'}, 'DP16KD': {'CLKA': 'CLKAMUX', 'CLKB': 'CLKBMUX'},
                  'IOLOGIC': {'CLK': 'CLKIMUX'}, 'SIOLOGIC': {'CLK': 'CLKIMUX'}}
ASYNC = ('<async>', '')

# nextpnr 0.11.1 picks a carry cell's half of the slice from its offset in the carry chain, which a
# routed design read back does not keep, so the SDF of a reloaded design gives every second half
# (the K1 site) the first half's carry delays. These are the second half's delays in ns on the
# LFE5U-85F at speed grade 7, as nextpnr writes them during place and route.
SECOND_HALF_CARRY = {('FCI', 'F'): 0.349, ('FCI', 'FCO'): 0.0}

# Arrival times must equal nextpnr's own at every endpoint it reports, to this tolerance in ns.
AGREEMENT = 0.002

NUMBER = r'(-?[0-9.]+(?:e[-+]?\d+)?)'
TRIPLE = rf'\({NUMBER}:{NUMBER}:{NUMBER}\)'
SDF_INSTANCE = re.compile(r'^\s*\(INSTANCE\s*(.*)\)\s*$')
SDF_IOPATH = re.compile(rf'^\s*\(IOPATH (\S+) (\S+) {TRIPLE} {TRIPLE}\)\s*$')
SDF_SETUP = re.compile(rf'^\s*\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) '
                       rf'{TRIPLE} {TRIPLE}\)\s*$')
SDF_INTERCONNECT = re.compile(rf'^\s*\(INTERCONNECT (\S+) (\S+) {TRIPLE} {TRIPLE}\)\s*$')


class TimingError(Exception):
    pass


def need(condition, message):
    if not condition:
        raise TimingError(message)


def load_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise TimingError(f'cannot read {path}: {error}')


# SDF
def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def split_pin(text):
    cell, _, port = text.rpartition('/')
    return unescape(cell), unescape(port)


def read_sdf(path):
    """Worst delays in ns of nextpnr's SDF: cell arcs, setup checks and routed connections."""
    arcs = defaultdict(dict)
    setups = defaultdict(dict)
    routes = {}
    instance = None
    try:
        handle = open(path)
    except OSError as error:
        raise TimingError(f'cannot read {path}: {error}')
    with handle:
        for line in handle:
            if 'INTERCONNECT' in line:
                match = SDF_INTERCONNECT.match(line)
                need(match, f'{path}: unparsed line: {line.strip()}')
                routes[split_pin(match.group(2))] = max(float(match.group(5)), float(match.group(8))) / 1000.0
            elif 'IOPATH' in line:
                match = SDF_IOPATH.match(line)
                need(match and instance is not None, f'{path}: unparsed line: {line.strip()}')
                delay = max(float(match.group(5)), float(match.group(8))) / 1000.0
                key = (unescape(match.group(1)), unescape(match.group(2)))
                arcs[instance][key] = max(arcs[instance].get(key, delay), delay)
            elif 'SETUPHOLD' in line:
                match = SDF_SETUP.match(line)
                need(match and instance is not None, f'{path}: unparsed line: {line.strip()}')
                key = (unescape(match.group(1)), unescape(match.group(3)))
                setups[instance][key] = (match.group(2), float(match.group(6)) / 1000.0)
            elif 'INSTANCE' in line:
                match = SDF_INSTANCE.match(line)
                need(match, f'{path}: unparsed line: {line.strip()}')
                instance = unescape(match.group(1).strip())
    need(routes and arcs, f'{path}: no routed connections or cell delays')
    return arcs, setups, routes


def second_half_carry(netlist, arcs):
    for cell, cell_arcs in arcs.items():
        info = netlist.cells.get(cell, {})
        if info.get('parameters', {}).get('MODE', '').strip() != 'CCU2':
            continue
        if not info.get('attributes', {}).get('NEXTPNR_BEL', '').endswith('.K1'):
            continue
        for key, delay in SECOND_HALF_CARRY.items():
            if key in cell_arcs:
                cell_arcs[key] = delay


# NETLIST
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
             f'{path} is not a placed and routed netlist')
        self.names = defaultdict(list)
        for name, net in module['netnames'].items():
            bits = net['bits']
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    self.names[bit].append(f'{name}[{index}]' if len(bits) > 1 else name)
        self.drivers = {}
        self.sinks = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get('port_directions', {})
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

    def source(self, cell):
        return self.cells[cell].get('attributes', {}).get('src', '')


# TIMING GRAPH
class Timing:
    """Setup analysis of a routed netlist with nextpnr's delays, as nextpnr does it: the latest
    arrival at every register input by launch clock and edge, including the launching clock's
    routed delay, against one period after the capturing clock's routed delay, or half a period
    between opposite edges."""

    def __init__(self, netlist, sdf, clock_names):
        arcs, setups, routes = sdf
        self.netlist = netlist
        self.clock_names = clock_names
        self.fanout = defaultdict(list)
        self.starts = {}
        self.ends = defaultdict(list)
        clock_ports = defaultdict(set)
        for cell, checks in setups.items():
            for _, clock_port in checks:
                clock_ports[cell].add(clock_port)

        # Cell arcs, and clock to output as the start of a path
        for cell, cell_arcs in arcs.items():
            need(cell in netlist.cells, f'SDF cell {cell} is not in the routed netlist')
            for (source, target), delay in cell_arcs.items():
                if source not in clock_ports[cell] and source not in CLOCK_PORTS:
                    self.fanout[(cell, source)].append(((cell, target), delay))
                    continue
                domain = self.domain(cell, source, setups.get(cell, {}))
                if domain is not None:
                    launch = routes.get((cell, source), 0.0) + delay
                    if (cell, target) not in self.starts or launch > self.starts[(cell, target)][1]:
                        self.starts[(cell, target)] = (domain, launch)
        for cell, info in netlist.cells.items():
            if info['type'] == 'TRELLIS_IO' and netlist.bit(cell, 'O') is not None:
                self.starts[(cell, 'O')] = (ASYNC, 0.0)

        # Setup checks, less the capturing clock's routed delay
        for cell, checks in setups.items():
            for (port, clock_port), (edge, setup) in checks.items():
                clock = self.clock(cell, clock_port)
                if clock is not None:
                    entry = ((clock, edge), setup - routes.get((cell, clock_port), 0.0))
                    if entry not in self.ends[(cell, port)]:
                        self.ends[(cell, port)].append(entry)

        # Routed connections
        missing = []
        for bit, (driver, port) in netlist.drivers.items():
            for sink in netlist.sinks.get(bit, []):
                if sink[1] in clock_ports[sink[0]] or sink[1] in CLOCK_PORTS:
                    continue
                delay = routes.get(sink)
                if delay is not None:
                    self.fanout[(driver, port)].append((sink, delay))
                elif sink in self.ends or sink in self.fanout:
                    missing.append(f'{driver}.{port} -> {sink[0]}.{sink[1]}')
        need(not missing, f'{len(missing)} connections have no routed delay in the SDF, '
                          f'first {missing[0] if missing else ""}')
        self.order = self.sort()

    def clock(self, cell, port):
        bit = self.netlist.bit(cell, port)
        if bit is None:
            return None
        names = self.netlist.names.get(bit, [])
        known = [name for name in names if name in self.clock_names]
        return (known or sorted(names, key=len) or [None])[0]

    def domain(self, cell, clock_port, checks):
        clock = self.clock(cell, clock_port)
        if clock is None:
            return None
        edges = {edge for (_, port), (edge, _) in checks.items() if port == clock_port}
        if len(edges) == 1:
            return clock, edges.pop()
        info = self.netlist.cells[cell]
        mux = INVERTED_CLOCK.get(info['type'], {}).get(clock_port)
        inverted = mux and info.get('parameters', {}).get(mux, '').strip() == 'INV'
        return clock, 'negedge' if inverted else 'posedge'

    def sort(self):
        incoming = defaultdict(int)
        nodes = set(self.fanout) | set(self.starts)
        for targets in list(self.fanout.values()):
            for target, _ in targets:
                incoming[target] += 1
                nodes.add(target)
        ready = deque(node for node in nodes if incoming[node] == 0)
        order = []
        while ready:
            node = ready.popleft()
            order.append(node)
            for target, _ in self.fanout.get(node, ()):
                incoming[target] -= 1
                if incoming[target] == 0:
                    ready.append(target)
        need(len(order) == len(nodes), f'combinational loop through {len(nodes) - len(order)} pins')
        return order

    def arrivals(self, starts=None):
        """Latest arrival and the pin it came from at every pin, by launch clock and edge, from
        every start point or from those of the cells given."""
        times = defaultdict(dict)
        for node, (domain, delay) in self.starts.items():
            if starts is None or node[0] in starts:
                times[node][domain] = (delay, None)
        for node in self.order:
            here = times.get(node)
            if not here:
                continue
            for target, delay in self.fanout.get(node, ()):
                there = times[target]
                for domain, (time, _) in here.items():
                    if domain not in there or time + delay > there[domain][0]:
                        there[domain] = (time + delay, node)
        return times

    def start_of(self, times, node, domain):
        while times[node][domain][1] is not None:
            node = times[node][domain][1]
        return node

    def paths(self, times, periods, ends=None):
        """Least slack of each clock's whole-cycle and half-cycle paths, keyed (clock, 'whole' or
        'half'): slack, required time, delay, start pin, end pin, launch and capture edges."""
        worst = {}
        for node, checks in self.ends.items():
            if ends is not None and node[0] not in ends:
                continue
            for launch, (time, _) in times.get(node, {}).items():
                for capture, offset in checks:
                    if launch[0] != capture[0] or launch[0] not in periods:
                        continue
                    kind = 'whole' if launch[1] == capture[1] else 'half'
                    required = periods[launch[0]] / (1 if kind == 'whole' else 2)
                    slack = required - time - offset
                    key = (launch[0], kind)
                    if key not in worst or slack < worst[key][0]:
                        start = self.start_of(times, node, launch)
                        worst[key] = (slack, required, time + offset, start, node, launch[1], capture[1])
        return worst


def least(worst, clock):
    entries = [worst[key] for key in ((clock, 'whole'), (clock, 'half')) if key in worst]
    return min(entries, key=lambda entry: entry[0]) if entries else None


def agreement(times, report):
    """Largest difference from nextpnr's arrival times over every endpoint it lists, and the
    number of endpoints. nextpnr gives one arrival per launch clock and edge at an endpoint
    without naming the launch, so the two sets of arrivals are compared."""
    theirs = defaultdict(list)
    for net in report['detailed_net_timings']:
        for end in net.get('endpoints', []):
            delay = end['delay']
            theirs[(end['cell'], end['port'])].append(float(max(delay) if isinstance(delay, list) else delay))
    need(theirs, 'nextpnr lists no endpoint (run it with --detailed-timing-report)')
    largest = 0.0
    for node, delays in theirs.items():
        ours = [time for time, _ in times.get(node, {}).values()]
        need(ours, f'no arrival at {node[0]}.{node[1]}, which nextpnr times')
        for one, other in ((delays, ours), (ours, delays)):
            for value in one:
                largest = max(largest, min(abs(value - match) for match in other))
    return largest, len(theirs)


def analyse(routed, report, sdf, reloaded=False):
    """Netlist, timing graph, clock periods and arrivals from every start point, once the
    arrivals are seen to equal nextpnr's."""
    need(isinstance(report.get('fmax'), dict) and report['fmax'], 'report JSON has no fmax section')
    need(isinstance(report.get('detailed_net_timings'), list),
         'report JSON has no detailed_net_timings (run nextpnr with --detailed-timing-report)')
    periods = {clock: 1000.0 / figures['constraint'] for clock, figures in report['fmax'].items()}
    netlist = Netlist(routed)
    delays = read_sdf(sdf)
    if reloaded:
        second_half_carry(netlist, delays[0])
    timing = Timing(netlist, delays, set(periods))
    times = timing.arrivals()
    largest, compared = agreement(times, report)
    need(largest <= AGREEMENT, f'arrival times differ from nextpnr\'s by up to {largest:.3f} ns over '
                               f'{compared} endpoints')
    return netlist, timing, periods, times, compared
