# ============================================================================
# restore_regions.py  Move stray engine-copy LUTs back into their regions
# ============================================================================
# The static placer of nextpnr-ecp5 keeps the copy regions in global
# placement but may leave LUTs of a copy outside its region in strict
# legalisation, when the region is full of other logic. Each such LUT is moved
# to a free LUT site of its region, or swapped with a LUT of other logic
# there, nearest first, and every move is kept only if both slices stay
# legal. LUTs in carry chains or distributed RAM and LUTs that feed a
# flip-flop of their slice are never moved.

import os
import sys

sys.path.insert(0, "flow")
import tmr_regions

PLAIN_PORTS = {"A", "B", "C", "D", "F"}
SEARCH_LIMIT = 4000


def is_plain_lut(cell):
    """A LUT outside carry chains and RAMs that feeds no flip-flop data input.

    A flip-flop's DI is reached only from the LUT of its own slice, so a LUT
    that drives one stays with its flip-flop.
    """
    if cell.type != "TRELLIS_COMB":
        return False
    for name, port in cell.ports:
        if port.net is None:
            continue
        if name not in PLAIN_PORTS:
            return False
        if name == "F":
            for user in port.net.users:
                if user.cell.type == "TRELLIS_FF" and user.port == "DI":
                    return False
    return True


def inside(location, bounds):
    x0, y0, x1, y1 = bounds
    return x0 <= location.x <= x1 and y0 <= location.y <= y1


def try_place(cell, bel, other, old_bel):
    strength = cell.belStrength
    ctx.unbindBel(old_bel)
    if other is not None:
        other_strength = other.belStrength
        ctx.unbindBel(bel)
    ctx.bindBel(bel, cell, strength)
    if other is not None:
        ctx.bindBel(old_bel, other, other_strength)
    if ctx.isBelLocationValid(bel, False) and ctx.isBelLocationValid(old_bel, False):
        return True
    ctx.unbindBel(bel)
    if other is not None:
        ctx.unbindBel(old_bel)
        ctx.bindBel(bel, other, other_strength)
    ctx.bindBel(old_bel, cell, strength)
    return False


# LUT sites of every region
sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) != "TRELLIS_COMB":
        continue
    location = ctx.getBelLocation(bel)
    for port in tmr_regions.REGIONS:
        for copy in tmr_regions.REGIONS[port]:
            if inside(location, tmr_regions.bounds(port, copy)):
                sites.setdefault((port, copy), []).append((location.x, location.y, bel))

stray = []
for name, cell in ctx.cells:
    region = tmr_regions.region_of(name)
    if region is None or cell.bel is None:
        continue
    if not inside(ctx.getBelLocation(cell.bel), tmr_regions.bounds(*region)):
        stray.append((name, cell, region))

moved = 0
failed = []
for name, cell, region in stray:
    if not is_plain_lut(cell):
        failed.append(name)
        continue
    old_bel = cell.bel
    here = ctx.getBelLocation(old_bel)
    candidates = sorted(sites[region], key=lambda site: abs(site[0] - here.x) + abs(site[1] - here.y))
    done = False
    for x, y, bel in candidates[:SEARCH_LIMIT]:
        other = ctx.getBoundBelCell(bel)
        if other is not None:
            if tmr_regions.region_of(other.name) is not None or not is_plain_lut(other):
                continue
        if try_place(cell, bel, other, old_bel):
            done = True
            break
    if done:
        moved += 1
    else:
        failed.append(name)

report = os.environ.get("RESTORE_REPORT", "restore.txt")
with open(report, "w") as handle:
    handle.write("copy cells outside their region after placement: %d\n" % len(stray))
    handle.write("moved into their region: %d\n" % moved)
    handle.write("not moved: %d\n" % len(failed))
    for name in failed:
        handle.write("  %s\n" % name)
print("restore_regions: %d stray copy cells, %d moved, %d not moved" % (len(stray), moved, len(failed)))
