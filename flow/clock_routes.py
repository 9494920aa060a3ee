import json

# Routed delay from each pad to the clock pins it reaches, for the clocks that leave a pad through
# the fabric or a dedicated route rather than a global buffer. nextpnr's own reports leave them out.
routes = []
for name, net in ctx.nets:
    driver = net.driver.cell
    if driver is None or driver.type != 'TRELLIS_IO':
        continue
    for user in net.users:
        if user.port in ('CLK', 'CLKI', 'WCK'):
            routes.append({'net': name, 'cell': user.cell.name, 'port': user.port,
                           'delay': ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))})

with open('clock_routes.json', 'w') as handle:
    json.dump(routes, handle, indent=1)
print(f'clock_routes: {len(routes)} pad clock pins')
