# ============================================================================
# check_regions.py  Post-route check of the copy regions
# ============================================================================

import os
import sys

sys.path.insert(0, "flow")
import tmr_regions

inside = {}
outside = []
columns = {}

dump_path = os.environ.get("PLACEMENT_DUMP")
dump = open(dump_path, "w") if dump_path else None

for name, cell in ctx.cells:
    if dump and cell.bel:
        spot = ctx.getBelLocation(cell.bel)
        dump.write("%d %d %s %s\n" % (spot.x, spot.y, cell.type, name))
    region = tmr_regions.region_of(name)
    if region is None:
        continue
    port, copy = region
    location = ctx.getBelLocation(cell.bel)
    x0, y0, x1, y1 = tmr_regions.bounds(port, copy)
    key = "engine%d_copy_%s" % (port, copy)
    if x0 <= location.x <= x1 and y0 <= location.y <= y1:
        inside[key] = inside.get(key, 0) + 1
    else:
        outside.append("%s at x%d y%d outside %s" % (name, location.x, location.y, key))
    span = columns.setdefault((port, copy), [999, -1])
    span[0] = min(span[0], location.x)
    span[1] = max(span[1], location.x)

if dump:
    dump.close()

lines = ["%-18s %6d cells inside" % (key, inside[key]) for key in sorted(inside)]
for port in sorted({port for port, copy in columns}):
    placed = sorted((span, copy) for (owner, copy), span in columns.items() if owner == port)
    for (left, left_copy), (right, right_copy) in zip(placed, placed[1:]):
        gap = right[0] - left[1] - 1
        lines.append("port %d gap %s-%s: %d columns (placed x%d..x%d and x%d..x%d)" % (
            port, left_copy, right_copy, gap, left[0], left[1], right[0], right[1]))
        if gap < tmr_regions.MINIMUM_GAP:
            outside.append("port %d copies %s and %s only %d columns apart" % (port, left_copy, right_copy, gap))
lines += outside
lines.append("RESULT %s: %d cells outside their region" % ("FAIL" if outside or len(inside) != 12 else "PASS", len(outside)))

report = os.environ.get("REGION_REPORT", "regions.txt")
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[-3:]))

if outside or len(inside) != 12:
    raise RuntimeError("copy placement check failed, see %s" % report)
