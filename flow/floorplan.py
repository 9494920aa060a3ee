import re

FRONT_ENDS = 4
LANES = 8
ROW_MARGIN = 8      # rows above and below a front end's pads
RAM_SITES = 2       # EBR sites in a region for each history RAM

# Only block RAMs are constrained: the history RAMs and the trace crossing FIFO of each front end.
# The static placer ignores regions until it legalises, and legalising thousands of region-bound
# LUTs and flops from far outside their region did not finish in 10 minutes. The RAMs are
# legalised first and then held, so the solver draws the capture logic, the trace tap and the
# FIFO's write side towards them and the pads.


def location(bel_name):
    match = re.match(r'X(\d+)/Y(\d+)/', bel_name)
    if not match:
        raise RuntimeError(f'floorplan: cannot read bel {bel_name}')
    return int(match.group(1)), int(match.group(2))


# SITES
ram_sites = []
fabric = []
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind == 'DP16KD':
        ram_sites.append((ctx.getBelLocation(bel).x, ctx.getBelLocation(bel).y))
    elif kind == 'TRELLIS_COMB':
        fabric.append((ctx.getBelLocation(bel).x, ctx.getBelLocation(bel).y))
left, right = min(x for x, _ in fabric), max(x for x, _ in fabric)
top, bottom = min(y for _, y in fabric), max(y for _, y in fabric)

# PADS
# The cell map's iterator works only in a plain loop, so the cells are copied once.
netlist = []
for name, cell in ctx.cells:
    netlist.append((name, cell))

trace_unit = any(name.startswith('subsystem.trace.') for name, _ in netlist)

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
        raise RuntimeError(f'floorplan: front end {front_end} pads are not all in one side bank: {sorted(columns)}')
    on_left = columns == {left - 2}

    prefix = f'subsystem.capture[{front_end}].front_end_capture.'
    rams = [name for name, cell in netlist if name.startswith(prefix) and cell.type == 'DP16KD']
    if not rams:
        raise RuntimeError(f'floorplan: no history RAM under {prefix}')

    # The build without the trace unit has no FIFO. With it, a FIFO left in the fabric is an error.
    fifo_prefix = f'subsystem.trace.crossing[{front_end}].fifo.'
    fifo_rams = [name for name, cell in netlist if name.startswith(fifo_prefix) and cell.type == 'DP16KD']
    if trace_unit and not fifo_rams:
        raise RuntimeError(f'floorplan: no block RAM under {fifo_prefix}')

    # Grow the region inward from the bank until it holds enough EBR sites.
    y0, y1 = max(top, min(rows) - ROW_MARGIN), min(bottom, max(rows) + ROW_MARGIN)
    width = 1
    while True:
        x0, x1 = (left, left + width - 1) if on_left else (right - width + 1, right)
        sites = sum(1 for x, y in ram_sites if x0 <= x <= x1 and y0 <= y <= y1)
        if sites >= RAM_SITES * len(rams) + len(fifo_rams):
            break
        if width > right - left:
            raise RuntimeError(f'floorplan: the RAMs of front end {front_end} do not fit beside its bank')
        width += 1

    region = f'capture{front_end}'
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    for name in rams + fifo_rams:
        ctx.constrainCellToRegion(name, region)
    print(f'floorplan: {region} X{x0}..X{x1} Y{y0}..Y{y1}, {len(rams)} history and {len(fifo_rams)} trace FIFO RAMs '
          f'in {sites} EBR sites')

# USB PAD SAMPLES
# The registers that sample usb_data, and the one that samples the bridge clock toggle, are in
# the fabric, so each is fixed in the row next to its own pad, where its routed delay from the
# pad stays inside the window of the timing budget (checked in the report). Fixed sites rather
# than regions, because the static placer's legaliser stalled on small regions on three seeds out
# of four. Only registers fed straight from a pad or a register are fixed: a register that a LUT
# feeds forms a cluster with it, and fixing one half of a cluster crashed the placer.
PAD_REGISTERS = {f'usb_data_in_q[{bit}]': f'usb_data[{bit}]' for bit in range(8)}
PAD_REGISTERS['usb_clock_toggle_sample'] = 'usb_clock'

pad_sites = {}
for name, cell in netlist:
    if cell.type == 'TRELLIS_IO' and 'B' in cell.ports and cell.ports['B'].net is not None:
        pad_sites[cell.ports['B'].net.name] = location(str(cell.attrs['BEL']))


def fabric_row(y):
    """Row of the fabric next to a pad on the top or bottom edge."""
    if top < y < bottom:
        raise RuntimeError(f'floorplan: a usb pad at row {y} is not on the top or bottom edge')
    return top if y < top else bottom


slots = {}          # (x, y, slice) -> clock net and flops taken


def flop_site(x, y, clock):
    """Next free flop site of a tile, with flops of one clock sharing a slice."""
    for letter in 'ABCD':
        taken = slots.setdefault((x, y, letter), {'clock': None, 'ff': 0})
        if taken['ff'] < 2 and taken['clock'] in (None, clock):
            taken['clock'] = clock
            taken['ff'] += 1
            return f'X{x}/Y{y}/SLICE{letter}.FF{taken["ff"] - 1}'
    raise RuntimeError(f'floorplan: no free flop site at X{x}/Y{y}')


for register, pad in PAD_REGISTERS.items():
    cells = [(name, cell) for name, cell in netlist
             if cell.type == 'TRELLIS_FF' and 'Q' in cell.ports and cell.ports['Q'].net is not None
             and cell.ports['Q'].net.name == register]
    if len(cells) != 1 or pad not in pad_sites:
        raise RuntimeError(f'floorplan: register {register} ({len(cells)} cells) or its pad {pad} not found')
    name, cell = cells[0]
    inputs = [cell.ports[port].net for port in ('DI', 'M') if port in cell.ports and cell.ports[port].net]
    feeder = inputs[0].driver.cell if len(inputs) == 1 else None
    if feeder is None or feeder.type not in ('TRELLIS_IO', 'TRELLIS_FF'):
        raise RuntimeError(f'floorplan: {register} is not fed straight from a pad or a register')
    x, y = pad_sites[pad]
    bel = flop_site(x, fabric_row(y), cell.ports['CLK'].net.name)
    cell.setAttr('BEL', bel)
    print(f'floorplan: {register} at {bel}')
