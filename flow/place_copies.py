# ============================================================================
# place_copies.py  Engine copies packed into their regions
# ============================================================================
# Run from preplace.py, before global placement. At the density of the full
# design the placers leave the copies unlegalised inside their regions,
# because their strict legaliser can rip up only free cells, and a region
# fills with LUT-FF pairs of other logic before the copy cells arrive. Each
# copy is therefore packed into its own region here, in the raster order of a
# small force-directed layout of its netlist, and fixed there with BEL
# attributes. The placer then places the other logic around the copies.

import os
import sys

sys.path.insert(0, "flow")
import tmr_regions

SLICES = "ABCD"
WINDOW = 48
FANOUT_LIMIT = 32
LAYOUT_ROUNDS = 60

# tiles reserved per 100 tiles of LUTs, for slots that the packing leaves
TILE_MARGIN = 105

report_path = os.environ.get("COPY_PLACEMENT_REPORT", "copy_placement.txt")


def copy_of(name):
    return tmr_regions.region_of(name)


# ----------------------------------------------------------------------------
# Copy membership
# ----------------------------------------------------------------------------
# Carry cells that nextpnr adds at the ends of a chain carry no copy name and
# belong to the copy of their chain.
chain_next = {}
chain_prev = {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_COMB":
        continue
    for port_name, port in cell.ports:
        if port_name == "FCO" and port.net is not None:
            for user in port.net.users:
                if user.port == "FCI":
                    chain_next[name] = user.cell.name
                    chain_prev[user.cell.name] = name

member = {}
for name, cell in ctx.cells:
    region = copy_of(name)
    if region is not None:
        member[name] = region

for name, cell in ctx.cells:
    if name in member or name not in chain_next and name not in chain_prev:
        continue
    cursor = name
    seen = set()
    while cursor in chain_prev and cursor not in seen:
        seen.add(cursor)
        cursor = chain_prev[cursor]
    while cursor is not None and copy_of(cursor) is None:
        cursor = chain_next.get(cursor)
    if cursor is not None:
        member[name] = copy_of(cursor)

cells_by_copy = {}
for name, region in member.items():
    cells_by_copy.setdefault(region, []).append(name)


# ----------------------------------------------------------------------------
# Placement items
# ----------------------------------------------------------------------------
# An item is a group of cells with fixed relative positions: a carry chain,
# a distributed RAM with its write port, a LUT with the flip-flop on its DI,
# or a lone LUT, flip-flop or block RAM. Each entry is (slice offset, bel
# suffix, cell name), the slice offset counted from slice A of the item's
# first tile.
def paired_ff(comb_name):
    cell = ctx.cells[comb_name]
    for port_name, port in cell.ports:
        if port_name == "F" and port.net is not None:
            for user in port.net.users:
                if user.cell.type == "TRELLIS_FF" and user.port == "DI":
                    return user.cell.name
    return None


def build_items(names):
    names = set(names)
    used = set()
    items = []

    # distributed RAMs
    for name in sorted(names):
        if not name.endswith("$RAMW_SLICE"):
            continue
        base = name[:-len("$RAMW_SLICE")]
        entries = [(2, "RAMW", name)]
        for index in range(4):
            entries.append((index // 2, "K%d" % (index % 2), base + "$DPRAM_COMB%d" % index))
        for index in range(2):
            entries.append((2, "K%d" % index, base + "$RAMW_BLOCK%d" % index))
        for slice_offset, suffix, cell_name in list(entries):
            if suffix.startswith("K"):
                flop = paired_ff(cell_name)
                if flop is not None and flop in names:
                    entries.append((slice_offset, "FF" + suffix[1], flop))
        items.append(("ram", entries))
        used.update(cell_name for _, _, cell_name in entries)

    # carry chains, from their first cell
    for name in sorted(names):
        if name in used or (name not in chain_next and name not in chain_prev):
            continue
        if name in chain_prev and chain_prev[name] in names:
            continue
        chain = []
        cursor = name
        while cursor is not None and cursor in names:
            chain.append(cursor)
            cursor = chain_next.get(cursor)
        if not chain[0].endswith("$CCU2_COMB0"):
            raise RuntimeError("place_copies: chain %s does not start on a slice" % chain[0])
        entries = []
        for index, cell_name in enumerate(chain):
            entries.append((index // 2, "K%d" % (index % 2), cell_name))
            flop = paired_ff(cell_name)
            if flop is not None and flop in names:
                entries.append((index // 2, "FF%d" % (index % 2), flop))
        items.append(("chain", entries))
        used.update(cell_name for _, _, cell_name in entries)

    # LUTs with their flip-flops
    for name in sorted(names):
        cell = ctx.cells[name]
        if name in used or cell.type != "TRELLIS_COMB":
            continue
        entries = [(0, "K", name)]
        flop = paired_ff(name)
        if flop is not None and flop in names and flop not in used:
            entries.append((0, "FF", flop))
        items.append(("lut", entries))
        used.update(cell_name for _, _, cell_name in entries)

    for name in sorted(names):
        cell = ctx.cells[name]
        if name in used:
            continue
        if cell.type == "TRELLIS_FF":
            items.append(("ff", [(0, "FF", name)]))
        elif cell.type == "DP16KD":
            items.append(("ebr", [(0, "EBR", name)]))
        else:
            raise RuntimeError("place_copies: no rule for %s (%s)" % (name, cell.type))
        used.add(name)
    return items


def item_neighbours(items):
    owner = {}
    for index, (_, entries) in enumerate(items):
        for _, _, cell_name in entries:
            owner[cell_name] = index
    neighbours = [set() for _ in items]
    for index, (_, entries) in enumerate(items):
        for _, _, cell_name in entries:
            for port_name, port in ctx.cells[cell_name].ports:
                net = port.net
                if net is None or len(net.users) > FANOUT_LIMIT:
                    continue
                pins = []
                for user in net.users:
                    pins.append(user.cell.name)
                if net.driver.cell is not None:
                    pins.append(net.driver.cell.name)
                for pin in pins:
                    other = owner.get(pin)
                    if other is not None and other != index:
                        neighbours[index].add(other)
    return [sorted(group) for group in neighbours]


def spread(values):
    """Positions replaced by their ranks, scaled to the unit interval."""
    order = sorted(range(len(values)), key=lambda index: values[index])
    result = [0.0] * len(values)
    for rank, index in enumerate(order):
        result[index] = rank / max(1, len(values) - 1)
    return result


def layout(items, rows):
    """Items in raster order of a small force-directed layout.

    Each round moves every item halfway to the mean of its neighbours and
    then spreads the items evenly again by rank, in x and in y. The items are
    then read out in as many rows as the copy takes in its region.
    """
    neighbours = item_neighbours(items)
    count = len(items)
    xs = [(index % 97) / 96.0 for index in range(count)]
    ys = [(index * 37 % 101) / 100.0 for index in range(count)]
    for _ in range(LAYOUT_ROUNDS):
        new_xs = list(xs)
        new_ys = list(ys)
        for index, group in enumerate(neighbours):
            if group:
                new_xs[index] = 0.5 * xs[index] + 0.5 * sum(xs[other] for other in group) / len(group)
                new_ys[index] = 0.5 * ys[index] + 0.5 * sum(ys[other] for other in group) / len(group)
        xs = spread(new_xs)
        ys = spread(new_ys)
    by_row = {}
    for index in range(count):
        by_row.setdefault(min(rows - 1, int(ys[index] * rows)), []).append(index)
    order = []
    for row in sorted(by_row):
        order += sorted(by_row[row], key=lambda index: xs[index])
    return [items[index] for index in order]


# ----------------------------------------------------------------------------
# Tiles of each region
# ----------------------------------------------------------------------------
bel_at = {}
ebr_bels = []
for bel in ctx.getBels():
    bel_type = ctx.getBelType(bel)
    location = ctx.getBelLocation(bel)
    name = str(bel)
    if bel_type in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
        bel_at[(location.x, location.y, name.split("/")[-1])] = bel
    elif bel_type == "DP16KD":
        ebr_bels.append((location.x, location.y, bel))


def region_tiles(region, needed):
    """Logic tiles of a region in raster order, from the band in its middle.

    The band holds the tiles that the copy needs, so every copy of a port
    sits in the same rows and the voting between them runs straight across.
    Rows outside the band follow, should the packing need them.
    """
    x0, y0, x1, y1 = tmr_regions.placement_bounds(*region)
    width = x1 - x0 + 1
    rows = [y for y in range(y0, y1 + 1) if (x0, y, "SLICEA.K0") in bel_at]
    band = min(len(rows), -(-needed // width))
    first = (len(rows) - band) // 2
    ordered = rows[first:] + rows[:first][::-1]
    return [(x, y) for y in ordered for x in range(x0, x1 + 1) if (x, y, "SLICEA.K0") in bel_at], band


def slot_bel(x, y, slice_offset, suffix, region):
    """Bel of a slot, or None where the slot lies outside the region.

    A carry chain runs on into the tile to the right after slice D.
    """
    x += slice_offset // 4
    if x > tmr_regions.placement_bounds(*region)[2]:
        return None
    return bel_at.get((x, y, "SLICE%s.%s" % (SLICES[slice_offset % 4], suffix)))


def try_bind(bindings):
    done = []
    for bel, cell_name in bindings:
        if bel is None or not ctx.checkBelAvail(bel):
            break
        ctx.bindBel(bel, ctx.cells[cell_name], STRENGTH_WEAK)
        done.append(bel)
    else:
        if all(ctx.isBelLocationValid(bel, False) for bel in done):
            return True
    for bel in done:
        ctx.unbindBel(bel)
    return False


def place_item(kind, entries, tiles, start, region):
    if kind == "ebr":
        x0, y0, x1, y1 = tmr_regions.placement_bounds(*region)
        ty = tiles[min(start, len(tiles) - 1)][1]
        for x, y, bel in sorted(ebr_bels, key=lambda site: abs(site[1] - ty)):
            if x0 <= x <= x1 and try_bind([(bel, entries[0][2])]):
                return True
        return False

    for tile_index in range(start, min(len(tiles), start + WINDOW)):
        x, y = tiles[tile_index]
        if kind in ("ram", "chain"):
            bindings = [(slot_bel(x, y, offset, suffix, region), cell_name) for offset, suffix, cell_name in entries]
            if try_bind(bindings):
                return True
            continue
        for slice_offset in range(4):
            for half in "01":
                bindings = [(slot_bel(x, y, slice_offset, suffix + half, region), cell_name)
                            for _, suffix, cell_name in entries]
                if try_bind(bindings):
                    return True
    return False


def tile_full(x, y, region):
    return all(not ctx.checkBelAvail(slot_bel(x, y, offset, "K%d" % half, region))
               for offset in range(4) for half in range(2))


# ----------------------------------------------------------------------------
# Packing
# ----------------------------------------------------------------------------
placed_cells = {}
lines = []
failures = 0
for region in sorted(cells_by_copy):
    names = cells_by_copy[region]
    luts = sum(1 for name in names if ctx.cells[name].type == "TRELLIS_COMB")
    tiles, band = region_tiles(region, -(-luts * TILE_MARGIN // 800))
    items = layout(build_items(names), band)
    cursor = 0
    unplaced = 0
    for kind, entries in items:
        while cursor < len(tiles) and tile_full(*tiles[cursor], region):
            cursor += 1
        if not place_item(kind, entries, tiles, cursor, region):
            unplaced += 1
    used_tiles = sum(1 for x, y in tiles if not all(ctx.checkBelAvail(slot_bel(x, y, offset, "K%d" % half, region))
                                                      for offset in range(4) for half in range(2)))
    count = len(cells_by_copy[region])
    lines.append("engine%d_copy_%s %6d cells %5d items %4d of %4d tiles used, %d items unplaced" % (
        region[0], region[1], count, len(items), used_tiles, len(tiles), unplaced))
    failures += unplaced

# fix every packed cell with a BEL attribute and hand the bels back
for name in member:
    cell = ctx.cells[name]
    if cell.bel is not None:
        placed_cells[name] = str(cell.bel)
for name, bel_name in placed_cells.items():
    cell = ctx.cells[name]
    ctx.unbindBel(cell.bel)
    cell.setAttr("BEL", bel_name)

lines.append("RESULT %s: %d of %d copy cells packed" % ("FAIL" if failures else "PASS", len(placed_cells), len(member)))
with open(report_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join("place_copies: " + line for line in lines))
if failures:
    raise RuntimeError("place_copies: %d items could not be packed" % failures)
