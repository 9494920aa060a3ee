#!/usr/bin/env python3
import argparse
import collections
import json
import re
import struct
import sys
import zlib

TILE = 6
MARGIN = 8
LEGEND_WIDTH = 220
BACKGROUND = (255, 255, 255)
GRID = (236, 236, 236)
INK = (0, 0, 0)

# UNITS
# A cell belongs to the first unit with a prefix of its name. Flat synthesis names a cell after
# the net it drives, so a cell at a unit's boundary can take the name of the unit it feeds.
UNITS = []
FRONT_END_COLOURS = [((150, 200, 255), (20, 80, 190)), ((160, 230, 160), (20, 130, 40)),
                     ((255, 200, 140), (200, 100, 0)), ((230, 170, 230), (140, 40, 150))]
for front_end, (light, dark) in enumerate(FRONT_END_COLOURS):
    capture = f'subsystem.capture[{front_end}].front_end_capture.'
    UNITS.append((f'FRONT END {front_end} HISTORY', dark, [capture + 'columns[']))
    UNITS.append((f'FRONT END {front_end} CAPTURE', light, [capture]))
UNITS += [
    ('DELAY GENERATOR', (230, 40, 40), ['subsystem.pipeline.generator.']),
    ('CHANNELS AND SUM', (250, 220, 30), ['subsystem.pipeline.']),
    ('ACCUMULATOR AND FRAME STORE', (0, 170, 170), ['subsystem.backend.accumulator.',
                                                    'subsystem.backend.frame_store.']),
    ('DEMODULATOR', (120, 70, 30), ['subsystem.backend.']),
    ('TRACE UNIT', (255, 120, 190), ['subsystem.trace.unit.', 'subsystem.trace.crossing[']),
    ('HOST LINK AND REGISTERS', (90, 90, 200), ['subsystem.link.', 'subsystem.router.', 'subsystem.trace.arbiter.',
                                                'subsystem.register_file.', 'usb_']),
]
OTHER = ('OTHER', (170, 170, 170))

# Nets with more users than this (clocks, resets, enables) say nothing about where a cell belongs.
NEIGHBOUR_FANOUT = 32
NEIGHBOUR_ROUNDS = 4
PAD_TYPES = {'TRELLIS_IO', 'IOLOGIC', 'SIOLOGIC'}

# 5x7 glyphs for the legend, one string of five bits per row
FONT = {
    'A': '01110 10001 10001 11111 10001 10001 10001', 'B': '11110 10001 10001 11110 10001 10001 11110',
    'C': '01110 10001 10000 10000 10000 10001 01110', 'D': '11110 10001 10001 10001 10001 10001 11110',
    'E': '11111 10000 10000 11110 10000 10000 11111', 'F': '11111 10000 10000 11110 10000 10000 10000',
    'G': '01110 10001 10000 10111 10001 10001 01111', 'H': '10001 10001 10001 11111 10001 10001 10001',
    'I': '01110 00100 00100 00100 00100 00100 01110', 'K': '10001 10010 10100 11000 10100 10010 10001',
    'L': '10000 10000 10000 10000 10000 10000 11111', 'M': '10001 11011 10101 10101 10001 10001 10001',
    'N': '10001 11001 10101 10011 10001 10001 10001', 'O': '01110 10001 10001 10001 10001 10001 01110',
    'P': '11110 10001 10001 11110 10000 10000 10000', 'R': '11110 10001 10001 11110 10100 10010 10001',
    'S': '01111 10000 10000 01110 00001 00001 11110', 'T': '11111 00100 00100 00100 00100 00100 00100',
    'U': '10001 10001 10001 10001 10001 10001 01110', 'W': '10001 10001 10001 10101 10101 10101 01010',
    'X': '10001 10001 01010 00100 01010 10001 10001', 'Y': '10001 10001 01010 00100 00100 00100 00100',
    '0': '01110 10011 10101 10101 10101 11001 01110', '1': '00100 01100 00100 00100 00100 00100 01110',
    '2': '01110 10001 00001 00010 00100 01000 11111', '3': '11110 00001 00001 01110 00001 00001 11110',
    '4': '00010 00110 01010 10010 11111 00010 00010', '5': '11111 10000 11110 00001 00001 10001 01110',
    '6': '00110 01000 10000 11110 10001 10001 01110', '7': '11111 00001 00010 00100 01000 01000 01000',
    '8': '01110 10001 10001 01110 10001 10001 01110', '9': '01110 10001 10001 01111 00001 00010 01100',
    ' ': '00000 00000 00000 00000 00000 00000 00000', '/': '00001 00001 00010 00100 01000 10000 10000',
}


def write_png(path, width, height, rows, palette):
    """Indexed PNG, one palette entry per colour, which keeps a whole-device picture small."""
    raw = b''.join(b'\x00' + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    header = struct.pack('>IIBBBBB', width, height, 8, 3, 0, 0, 0)
    colours = b''.join(bytes(colour) for colour in palette)
    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', header) + chunk(b'PLTE', colours)
                     + chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b''))


def unit_of(name):
    for index, (_, _, prefixes) in enumerate(UNITS):
        if name.startswith(tuple(prefixes)):
            return index
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('routed', help='routed JSON written by nextpnr')
    parser.add_argument('out', help='PNG to write')
    parser.add_argument('--instance', action='append', default=[], metavar='OLD=NEW',
                        help='read a cell name that begins with OLD as beginning with NEW, to place a unit built '
                             'alone in the hierarchy of the whole design (OLD may be empty)')
    args = parser.parse_args()

    renames = []
    for rename in args.instance:
        old, separator, new = rename.partition('=')
        if not separator:
            sys.exit(f'--instance {rename}: expected OLD=NEW')
        renames.append((old, new))

    try:
        with open(args.routed) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f'{args.routed}: cannot read: {error}')
    modules = design.get('modules') if isinstance(design, dict) else None
    if not modules or len(modules) != 1:
        sys.exit(f'{args.routed}: expected one module, found {len(modules or {})}')
    cells = next(iter(modules.values())).get('cells') or {}

    # PLACED CELLS
    placed = {}
    for name, cell in cells.items():
        bel = cell.get('attributes', {}).get('NEXTPNR_BEL')
        if not bel:
            continue
        match = re.match(r'X(\d+)/Y(\d+)/', bel)
        if not match:
            sys.exit(f'{args.routed}: cannot parse bel {bel} of {name}')
        placed[name] = (int(match.group(1)), int(match.group(2)))
    if not placed:
        sys.exit(f'{args.routed}: no placed cells')

    # UNIT BY NAME
    units = {}
    for name in placed:
        full = name
        for old, new in renames:
            if full.startswith(old):
                full = new + full[len(old):]
                break
        units[name] = unit_of(full)

    # UNIT BY NEIGHBOURS
    # Cells that synthesis or the packer left without a name (some carry chains and buffers) and the
    # pads, which are named after their ports, take the unit that most of their neighbours on small
    # nets have.
    users = collections.defaultdict(list)
    for name in placed:
        for bits in cells[name].get('connections', {}).values():
            for bit in bits:
                if isinstance(bit, int):
                    users[bit].append(name)
    neighbours = {name: set() for name in placed
                  if units[name] is None and (name.startswith('$') or cells[name]['type'] in PAD_TYPES)}
    for members in users.values():
        if len(members) > NEIGHBOUR_FANOUT:
            continue
        for member in members:
            if member in neighbours:
                neighbours[member].update(m for m in members if m != member)
    for _ in range(NEIGHBOUR_ROUNDS):
        found = {}
        for name, around in neighbours.items():
            votes = collections.Counter(units[m] for m in around if units[m] is not None)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        units.update(found)
        neighbours = {name: around for name, around in neighbours.items() if name not in found}

    # TILES
    # A tile takes the unit of most of its cells.
    tile_votes = collections.defaultdict(collections.Counter)
    counts = collections.Counter()
    for name, location in placed.items():
        unit = units[name] if units[name] is not None else len(UNITS)
        tile_votes[location][unit] += 1
        counts[unit] += 1

    width_tiles = max(127, max(x for x, _ in placed.values()) + 1)
    height_tiles = max(96, max(y for _, y in placed.values()) + 1)
    width = MARGIN * 2 + width_tiles * TILE + LEGEND_WIDTH
    height = MARGIN * 2 + height_tiles * TILE

    palette = [BACKGROUND, GRID, INK] + [colour for _, colour, _ in UNITS] + [OTHER[1]]
    first_unit = 3
    rows = [bytearray(width) for _ in range(height)]

    def fill(left, top, size_x, size_y, index):
        for row in range(top, min(top + size_y, height)):
            rows[row][left:min(left + size_x, width)] = bytes([index]) * (min(left + size_x, width) - left)

    for x in range(width_tiles):
        for y in range(height_tiles):
            fill(MARGIN + x * TILE, MARGIN + y * TILE, TILE - 1, TILE - 1, 1)
    for (x, y), votes in tile_votes.items():
        fill(MARGIN + x * TILE, MARGIN + y * TILE, TILE - 1, TILE - 1, first_unit + votes.most_common(1)[0][0])

    # LEGEND
    def text(left, top, string):
        for index, char in enumerate(string.upper()):
            for dy, bits in enumerate(FONT.get(char, FONT[' ']).split()):
                for dx, bit in enumerate(bits):
                    if bit == '1':
                        fill(left + index * 6 + dx, top + dy, 1, 1, 2)

    left = MARGIN * 2 + width_tiles * TILE
    labels = [label for label, _, _ in UNITS] + [OTHER[0]]
    shown = [index for index in range(len(labels)) if counts[index]]
    text(left, MARGIN + 1, 'UNIT' + ' ' * 26 + 'CELLS')
    for row, index in enumerate(shown, 1):
        top = MARGIN + row * 14
        fill(left, top, 9, 9, first_unit + index)
        text(left + 14, top + 1, labels[index])
        text(left + 14 + 6 * 28, top + 1, str(counts[index]).rjust(5))

    write_png(args.out, width, height, rows, palette)


if __name__ == '__main__':
    main()
