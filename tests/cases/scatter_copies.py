# ============================================================================
# scatter_copies.py  Move twenty copy LUTs out of their regions
# ============================================================================
# A stand-in for a placer that loses the copy regions: plain copy LUTs that
# feed no flip-flop are moved to free LUT sites right of column 112, and the
# scripts named in SCATTER_THEN run afterwards.

import os
import sys

sys.path.insert(0, "flow")
import tmr_regions

free = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_COMB" and ctx.checkBelAvail(bel):
        location = ctx.getBelLocation(bel)
        if location.x > 112 and location.z % 2 == 0:
            free.append(bel)

scattered = 0
for name, cell in ctx.cells:
    if scattered == 20 or cell.type != "TRELLIS_COMB" or tmr_regions.region_of(name) is None:
        continue
    movable = True
    for port_name, port in cell.ports:
        if port.net is None:
            continue
        if port_name not in ("A", "B", "C", "D", "F"):
            movable = False
        if port_name == "F":
            for user in port.net.users:
                if user.cell.type == "TRELLIS_FF" and user.port == "DI":
                    movable = False
    if not movable:
        continue
    old_bel = cell.bel
    strength = cell.belStrength
    for bel in free:
        if not ctx.checkBelAvail(bel):
            continue
        ctx.unbindBel(old_bel)
        ctx.bindBel(bel, cell, strength)
        if ctx.isBelLocationValid(bel, False):
            scattered += 1
            break
        ctx.unbindBel(bel)
        ctx.bindBel(old_bel, cell, strength)
print("scatter_copies: %d copy LUTs moved out" % scattered)

for script in os.environ.get("SCATTER_THEN", "").split():
    exec(open(script).read())
