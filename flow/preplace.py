# ============================================================================
# preplace.py  Constrain engine copies to their stripes
# ============================================================================

import sys

sys.path.insert(0, "flow")
import tmr_regions

tmr_regions.check_plan()

created = set()
constrained = {}

for name, cell in ctx.cells:
    region = tmr_regions.region_of(name)
    if region is None:
        continue
    port, copy = region
    region_name = "engine%d_copy_%s" % (port, copy)
    if region_name not in created:
        ctx.createRectangularRegion(region_name, *tmr_regions.placement_bounds(port, copy))
        created.add(region_name)
    ctx.constrainCellToRegion(name, region_name)
    constrained[region_name] = constrained.get(region_name, 0) + 1

# Carry cells that nextpnr adds at the ends of a copy's chains carry no copy
# name. They join the region of the chain, so that the chain is never split
# across a region edge.
chain_next = {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_COMB":
        continue
    for port_name, port in cell.ports:
        if port_name == "FCO" and port.net is not None:
            for user in port.net.users:
                if user.port == "FCI":
                    chain_next.setdefault(name, []).append(user.cell.name)
                    chain_next.setdefault(user.cell.name, []).append(name)

added = 0
for name, cell in ctx.cells:
    if not name.startswith("$nextpnr_CCU2C") or tmr_regions.region_of(name) is not None:
        continue
    seen = {name}
    frontier = [name]
    region = None
    while frontier and region is None:
        current = frontier.pop()
        for neighbour in chain_next.get(current, []):
            if neighbour in seen:
                continue
            seen.add(neighbour)
            region = tmr_regions.region_of(neighbour) or region
            frontier.append(neighbour)
    if region is not None:
        ctx.constrainCellToRegion(name, "engine%d_copy_%s" % region)
        added += 1
print("preplace: %d carry cells added to copy regions" % added)

# every port needs all three copies, or the netlist lost one
if len(created) != 12:
    raise RuntimeError("expected 12 copy regions, found %d: %s" % (len(created), sorted(created)))

for region_name in sorted(constrained):
    print("preplace: %-18s %6d cells" % (region_name, constrained[region_name]))
