# ============================================================================
# preplace.py  Constrain engine copies to their regions
# ============================================================================

import sys

sys.path.insert(0, "flow")
import tmr_regions

tmr_regions.check_plan()

# packing, which also finds the carry cells of each copy
exec(open("flow/place_copies.py").read())

created = set()
constrained = {}
for name, (port, copy) in sorted(member.items()):
    region_name = "engine%d_copy_%s" % (port, copy)
    if region_name not in created:
        ctx.createRectangularRegion(region_name, *tmr_regions.placement_bounds(port, copy))
        created.add(region_name)
    ctx.constrainCellToRegion(name, region_name)
    constrained[region_name] = constrained.get(region_name, 0) + 1

# every port needs all three copies, or the netlist lost one
if len(created) != 12:
    raise RuntimeError("expected 12 copy regions, found %d: %s" % (len(created), sorted(created)))

for region_name in sorted(constrained):
    print("preplace: %-18s %6d cells" % (region_name, constrained[region_name]))
