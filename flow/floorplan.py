import re

FRONT_ENDS = 4
LANES = 8
ROW_MARGIN = 8      # rows above and below a front end's pads
RAM_SITES = 2       # EBR sites in a region for each history RAM
LOGIC_SITES = 4     # LUT sites in a region for each capture LUT

# Cells of the capture clock domain that the placer moves: LUTs, flops and history RAMs.
# The dividers, edge clock buffers and IOLOGIC are already fixed beside the bank.
PLACED_TYPES = {'TRELLIS_COMB', 'TRELLIS_FF', 'TRELLIS_RAMW', 'DP16KD'}


def location(bel_name):
    match = re.match(r'X(\d+)/Y(\d+)/', bel_name)
    if not match:
        raise RuntimeError(f'floorplan: cannot read bel {bel_name}')
    return int(match.group(1)), int(match.group(2))


# SITES
sites = {'DP16KD': [], 'TRELLIS_COMB': []}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in sites:
        place = ctx.getBelLocation(bel)
        sites[kind].append((place.x, place.y))
fabric_x = [x for x, _ in sites['TRELLIS_COMB']]
fabric_y = [y for _, y in sites['TRELLIS_COMB']]
left, right, top, bottom = min(fabric_x), max(fabric_x), min(fabric_y), max(fabric_y)


def count(kind, x0, y0, x1, y1):
    return sum(1 for x, y in sites[kind] if x0 <= x <= x1 and y0 <= y <= y1)


# PADS
# The cell map's iterator cannot be iterated twice, so comprehensions work on a copy.
netlist = []
for name, cell in ctx.cells:
    netlist.append((name, cell))

# The LPF has already fixed every pad, so each LVDS pad's bel gives its bank edge and row.
pads = {}
for name, cell in netlist:
    if cell.type == 'TRELLIS_IO' and 'B' in cell.ports and cell.ports['B'].net is not None:
        pads[cell.ports['B'].net.name] = location(str(cell.attrs['BEL']))

# REGIONS
for front_end in range(FRONT_ENDS):
    ports = [f'fe_data_p[{front_end * LANES + lane}]' for lane in range(LANES)] + [f'fe_frame_p[{front_end}]']
    missing = [port for port in ports if port not in pads]
    if missing:
        raise RuntimeError(f'floorplan: no pad for {", ".join(missing)}')
    columns = {pads[port][0] for port in ports}
    rows = [pads[port][1] for port in ports]
    if columns not in ({left - 2}, {right + 2}):
        raise RuntimeError(f'floorplan: front end {front_end} pads are not on one side bank: columns {sorted(columns)}')
    on_left = columns == {left - 2}

    prefix = f'subsystem.capture[{front_end}].front_end_capture.'
    cells = {name: cell for name, cell in netlist
             if name.startswith(prefix) and cell.type in PLACED_TYPES and cell.bel is None}

    # The packer adds carry cells of its own at the ends of chains, under other names. A chain
    # must be constrained whole, or the placer cannot legalise it.
    chain = list(cells.values())
    while chain:
        cell = chain.pop()
        for port in ('FCI', 'FCO'):
            if port not in cell.ports or cell.ports[port].net is None:
                continue
            net = cell.ports[port].net
            ends = [net.driver.cell]
            for user in net.users:
                ends.append(user.cell)
            for end in ends:
                if end is not None and end.name not in cells and end.type in PLACED_TYPES and end.bel is None:
                    cells[end.name] = end
                    chain.append(end)
    rams = sum(1 for cell in cells.values() if cell.type == 'DP16KD')
    luts = sum(1 for cell in cells.values() if cell.type == 'TRELLIS_COMB')
    if rams == 0 or luts == 0:
        raise RuntimeError(f'floorplan: no history RAM or logic under {prefix}')

    # Grow the region inward from the bank until it holds enough RAM and LUT sites.
    y0, y1 = max(top, min(rows) - ROW_MARGIN), min(bottom, max(rows) + ROW_MARGIN)
    width = 1
    while True:
        x0, x1 = (left, left + width - 1) if on_left else (right - width + 1, right)
        if count('DP16KD', x0, y0, x1, y1) >= RAM_SITES * rams and \
                count('TRELLIS_COMB', x0, y0, x1, y1) >= LOGIC_SITES * luts:
            break
        if width > right - left:
            raise RuntimeError(f'floorplan: front end {front_end} does not fit beside its bank')
        width += 1

    region = f'capture{front_end}'
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    for name in cells:
        ctx.constrainCellToRegion(name, region)
    print(f'floorplan: {region} X{x0}..X{x1} Y{y0}..Y{y1}, {len(cells)} cells, {rams} RAMs in '
          f'{count("DP16KD", x0, y0, x1, y1)} sites, {luts} LUTs in {count("TRELLIS_COMB", x0, y0, x1, y1)} sites')
