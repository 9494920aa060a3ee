#!/usr/bin/env python3
import argparse
import json
import re
import sys

# BANK PLAN
# The two front ends of a side share one bank for their LVDS pairs, so that they take that bank's
# edge clocks 0 and 1 and with them the side's two CLKDIVF. nextpnr gives the first edge clock of a
# bank to the first front end it meets there, so a bank with one front end always gets edge clock 0
# and two such banks on one side would both ask for CLKDIVF 0. The control pins go to the
# neighbouring bank of the same side, which keeps switching outputs out of the LVDS banks.
LVDS_BANK = {0: 6, 1: 6, 2: 3, 3: 3}
CONTROL_BANK = {0: 7, 1: 7, 2: 2, 3: 2}
LVDS_BANKS = {2, 3, 6, 7}

# The UL PLL takes these bank 0 pads straight into its reference mux, so the
# oscillator must sit on one of them for the PLL placed at EHXPLL_UL.
UL_PLL_BANK0_INPUTS = {'ULC_GPLL1T_IN', 'PCLKT0_0', 'PCLKT0_1'}

# The usb clock feeds the UR PLL, which nextpnr reaches from PCLKT1_0 on a dedicated route
# (JPADDIA to JREFCLK0_6). Other pads have not been tried.
UR_PLL_INPUTS = {'PCLKT1_0'}

STANDARD_VOLTAGE = {'LVDS': 2.5, 'LVCMOS25': 2.5, 'LVCMOS33': 3.3}


def rule_for(port, index):
    """Bank, I/O standard and pin kind that the plan asks of one port bit."""
    if port == 'fe_data_p':
        return LVDS_BANK[index // 8], 'LVDS', 'lvds'
    if port == 'fe_frame_p':
        return LVDS_BANK[index], 'LVDS', 'lvds'
    if port == 'fe_bit_clock_p':
        return LVDS_BANK[index], 'LVDS', 'bit_clock'
    if port in ('fe_spi_clock', 'fe_spi_select_n', 'fe_spi_mosi', 'fe_spi_miso', 'fe_power_down'):
        return CONTROL_BANK[index], 'LVCMOS25', 'plain'
    if port == 'usb_clock':
        return 1, 'LVCMOS33', 'usb_clock'
    if port.startswith('usb_'):
        return 1, 'LVCMOS33', 'plain'
    if port == 'osc_clock':
        return 0, 'LVCMOS33', 'oscillator'
    if port in ('reset_n', 'pulser_trigger', 'pulser_enable', 'status_led'):
        return 4, 'LVCMOS33', 'plain'
    return None


def read_ports(path):
    text = open(path).read()
    header = re.search(r'module\s+fpga_top\s*\((.*?)\);', text, re.S)
    if not header:
        sys.exit(f'{path}: no fpga_top port list')
    bits = []
    pattern = re.compile(r'^\s*(input|output|inout)\s+wire\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*(?://.*)?$')
    for line in header.group(1).splitlines():
        if not line.strip() or line.strip().startswith('//') or re.match(r'^\s*\(\*[^*]*\*\)\s*$', line):
            continue
        match = pattern.match(line)
        if not match:
            sys.exit(f'{path}: cannot parse port line: {line.strip()}')
        _, msb, lsb, name = match.groups()
        if msb is None:
            bits.append((name, None))
        else:
            for index in range(int(lsb), int(msb) + 1):
                bits.append((name, index))
    return bits


def read_lpf(path):
    text = open(path).read()
    text = re.sub(r'#[^\n]*', '', text)
    text = re.sub(r'//[^\n]*', '', text)
    sites, standards, attributes, frequencies = {}, {}, {}, {}
    problems = []
    for statement in text.split(';'):
        words = statement.split()
        if not words:
            continue
        joined = ' '.join(words)
        locate = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', joined)
        iobuf = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)+)', joined)
        frequency = re.fullmatch(r'FREQUENCY (PORT|NET) "([^"]+)" ([0-9.]+) MHZ', joined, re.I)
        if locate:
            name, site = locate.groups()
            if name in sites:
                problems.append(f'{name} is located twice')
            sites[name] = site
        elif iobuf:
            name = iobuf.group(1)
            pairs = dict(item.split('=') for item in iobuf.group(2).split())
            if 'IO_TYPE' not in pairs:
                problems.append(f'{name} has an IOBUF without IO_TYPE')
            standards[name] = pairs.get('IO_TYPE')
            attributes[name] = pairs
        elif frequency:
            kind, name, value = frequency.groups()
            frequencies[(kind.upper(), name)] = float(value)
        elif words[0] == 'SYSCONFIG':
            continue
        else:
            problems.append(f'unparsed LPF statement: {joined}')
    return sites, standards, attributes, frequencies, problems


def read_iodb(path):
    database = json.load(open(path))
    metadata = {(m['row'], m['col'], m['pio']): m for m in database['pio_metadata']}
    package = database['packages']['CABGA554']
    pins = {}
    for pin, location in package.items():
        meta = metadata.get((location['row'], location['col'], location['pio']))
        if meta is None:
            continue
        pins[pin] = dict(row=location['row'], col=location['col'], pio=location['pio'],
                         bank=meta['bank'], function=meta.get('function', ''))
    by_location = {(p['row'], p['col'], p['pio']): name for name, p in pins.items()}
    return pins, by_location


def complement_of(pin, pins, by_location):
    info = pins[pin]
    partner = {'A': 'B', 'C': 'D'}.get(info['pio'])
    if partner is None:
        return None
    return by_location.get((info['row'], info['col'], partner))


def read_doc_pins(path):
    """Pins named in the tables of the pin plan note, as (signal, pin, N pin, bank or function) tuples."""
    lanes = {'bit clock': lambda f: f'fe_bit_clock_p[{f}]', 'frame': lambda f: f'fe_frame_p[{f}]'}
    for c in range(8):
        lanes[f'data {c}'] = lambda f, c=c: f'fe_data_p[{f * 8 + c}]'
    controls = ('fe_spi_clock', 'fe_spi_select_n', 'fe_spi_mosi', 'fe_spi_miso', 'fe_power_down')
    entries = []
    for line in open(path):
        words = line.split()
        if len(words) < 3:
            continue
        width = 1 if words[0] in lanes else 2
        lane = ' '.join(words[:width])
        pairs = words[width:]
        if lane in lanes and len(pairs) == 4 and all('/' in pair for pair in pairs):
            for f, pair in enumerate(pairs):
                positive, negative = pair.split('/')
                entries.append((lanes[lane](f), positive, negative, None))
        elif words[0] in controls and len(words) == 5:
            for f, pin in enumerate(words[1:]):
                entries.append((f'{words[0]}[{f}]', pin, None, None))
        elif re.fullmatch(r'(usb_|osc_|reset_n|pulser_|status_led|fe_bit_clock_p)\S*', words[0]):
            entries.append((words[0], words[1], None, words[2]))
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lpf', required=True)
    parser.add_argument('--iodb', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--doc', help='pin plan note whose tables must match the LPF')
    args = parser.parse_args()

    bits = read_ports(args.top)
    sites, standards, attributes, frequencies, errors = read_lpf(args.lpf)
    pins, by_location = read_iodb(args.iodb)

    names = {}
    for port, index in bits:
        names[port if index is None else f'{port}[{index}]'] = (port, index)

    for name in sites:
        if name not in names:
            errors.append(f'{name} is located but is not a port of fpga_top')
    for name in standards:
        if name not in names:
            errors.append(f'{name} has an IOBUF but is not a port of fpga_top')

    occupied = {}
    bank_voltage = {}
    for name, (port, index) in names.items():
        rule = rule_for(port, index)
        if rule is None:
            errors.append(f'{name} has no bank rule in the pin plan')
            continue
        bank, standard, kind = rule
        site = sites.get(name)
        if site is None:
            errors.append(f'{name} is missing a LOCATE')
            continue
        if site not in pins:
            errors.append(f'{name} is on {site}, which is not a bonded I/O of CABGA554')
            continue
        info = pins[site]
        if standards.get(name) != standard:
            errors.append(f'{name} is {standards.get(name)}, the plan asks for {standard}')
        if info['bank'] != bank:
            errors.append(f'{name} is on {site} in bank {info["bank"]}, the plan asks for bank {bank}')

        used = [site]
        if standard == 'LVDS':
            complement = complement_of(site, pins, by_location)
            if info['bank'] not in LVDS_BANKS or complement is None:
                errors.append(f'{name} is on {site} (pio {info["pio"]}, bank {info["bank"]}), '
                              'which is not the true pin of a differential pair')
            else:
                used.append(complement)
        if kind == 'bit_clock' and not info['function'].startswith('PCLKT'):
            errors.append(f'{name} is on {site} ({info["function"] or "no clock function"}), not a PCLK true pin')
        if kind == 'usb_clock' and info['function'] not in UR_PLL_INPUTS:
            errors.append(f'{name} is on {site} ({info["function"] or "no clock function"}), '
                          'which does not feed the UR PLL directly')
        if kind == 'oscillator' and info['function'] not in UL_PLL_BANK0_INPUTS:
            errors.append(f'{name} is on {site} ({info["function"] or "no clock function"}), '
                          'which does not feed the UL PLL directly')
        for pin in used:
            if pin in occupied:
                errors.append(f'{name} and {occupied[pin]} both use {pin}')
            occupied[pin] = name

        voltage = STANDARD_VOLTAGE.get(standards.get(name))
        if voltage is not None:
            other = bank_voltage.setdefault(info['bank'], (voltage, name))
            if other[0] != voltage:
                errors.append(f'bank {info["bank"]} mixes {other[0]} V ({other[1]}) and {voltage} V ({name})')

    clocks = {('PORT', 'osc_clock'): 31.25, ('PORT', 'usb_clock'): 60.0, ('NET', 'ref_clock'): 31.25,
              ('NET', 'core_clock'): 50.0, ('NET', 'usb_io_clock'): 60.0}
    clocks.update({('PORT', f'fe_bit_clock_p[{f}]'): 187.5 for f in range(4)})
    clocks.update({('NET', f'subsystem.capture_clock[{f}]'): 93.75 for f in range(4)})
    for clock, expected in clocks.items():
        if clock not in frequencies:
            errors.append(f'no FREQUENCY {clock[0]} for {clock[1]}')
        elif abs(frequencies[clock] - expected) > 1e-6:
            errors.append(f'FREQUENCY {clock[0]} {clock[1]} is {frequencies[clock]:g} MHz, the clock runs at {expected:g} MHz')
    for (kind, name) in frequencies:
        if kind == 'PORT' and name not in names:
            errors.append(f'FREQUENCY PORT {name} is not a port of fpga_top')

    if args.doc:
        documented = set()
        for name, pin, negative, extra in read_doc_pins(args.doc):
            documented.add(name)
            if name not in names:
                errors.append(f'{args.doc}: {name} is not a port of fpga_top')
                continue
            if sites.get(name) != pin:
                errors.append(f'{args.doc}: {name} on {pin}, the LPF has {sites.get(name)}')
            if negative is not None and pin in pins and complement_of(pin, pins, by_location) != negative:
                errors.append(f'{args.doc}: {name} lists {negative} as the N pin of {pin}')
            if extra is not None and pin in pins and extra.isdigit() and int(extra) != pins[pin]['bank']:
                errors.append(f'{args.doc}: {name} lists bank {extra}, {pin} is in bank {pins[pin]["bank"]}')
            if extra is not None and pin in pins and not extra.isdigit() and extra != pins[pin]['function']:
                errors.append(f'{args.doc}: {name} lists {extra}, {pin} is {pins[pin]["function"] or "plain"}')
        for name in names:
            if name not in documented:
                errors.append(f'{args.doc}: {name} is not in the pin tables')

    for error in errors:
        print(f'check_pins: {error}')
    print(f'check_pins: {len(names)} port bits, {len(occupied)} pads, {len(errors)} errors')
    sys.exit(1 if errors else 0)


if __name__ == '__main__':
    main()
