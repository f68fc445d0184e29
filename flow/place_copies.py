# ============================================================================
# place_copies.py  Engine copies packed into their regions
# ============================================================================
# Run from preplace.py, before global placement. At the density of the full
# design the placers leave the copies unlegalised inside their regions,
# because their strict legaliser can rip up only free cells, and a region
# fills with LUT-FF pairs of other logic before the copy cells arrive. Each
# copy is therefore packed into its own region here and fixed there with BEL
# attributes, and the placer then places the other logic around the copies.
# The cells are first given tiles in the raster order of a small
# force-directed layout of the copy's netlist, and an annealing of swaps
# between items of the same size then shortens the copy's own nets and
# lowers the number of nets that enter each tile from outside. The engine
# block RAMs are then given sites under the port's own columns.

import math
import os
import random
import re
import sys

sys.path.insert(0, "flow")
import tmr_regions

SLICES = "ABCD"
WINDOW = 48
FANOUT_LIMIT = 32
LAYOUT_ROUNDS = 60
ANNEAL_MOVES_PER_ITEM = 400
ANNEAL_SEED = 1
ANNEAL_NET_LIMIT = 64
TILE_INPUT_LIMIT = 14
TILE_INPUT_WEIGHT = 3.0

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


# ----------------------------------------------------------------------------
# Tile assignment
# ----------------------------------------------------------------------------
def item_size(kind, entries):
    luts = sum(1 for _, suffix, _ in entries if suffix.startswith("K"))
    flops = sum(1 for _, suffix, _ in entries if suffix.startswith("FF"))
    if kind == "ram":
        luts = 6
    return luts, flops


def assign_tiles(items):
    """Tile index of every item, filled in the given order.

    A distributed RAM or a carry chain starts on slice A of a fresh tile, and
    the tile left open before it is filled by the single items that follow.
    """
    luts_used = {}
    flops_used = {}
    targets = []
    cursor = 0
    open_tiles = []
    for kind, entries in items:
        luts, flops = item_size(kind, entries)
        if kind == "ebr":
            targets.append(cursor)
            continue
        if kind in ("ram", "chain"):
            if luts_used.get(cursor, 0) or flops_used.get(cursor, 0):
                open_tiles.append(cursor)
                cursor += 1
            targets.append(cursor)
            span = max(1, -(-luts // 8))
            for step in range(span):
                luts_used[cursor + step] = min(8, luts - 8 * step)
                flops_used[cursor + step] = min(8, flops - 8 * step) if flops > 8 * step else 0
            cursor += span - 1
            continue
        placed = None
        for tile in open_tiles + [cursor]:
            if luts_used.get(tile, 0) + luts <= 8 and flops_used.get(tile, 0) + flops <= 8:
                placed = tile
                break
        if placed is None:
            cursor += 1
            placed = cursor
        open_tiles = [tile for tile in open_tiles if luts_used.get(tile, 0) < 8]
        luts_used[placed] = luts_used.get(placed, 0) + luts
        flops_used[placed] = flops_used.get(placed, 0) + flops
        targets.append(placed)
    return targets


def anneal(items, targets, tiles, anchor):
    """Swaps of single items of equal size between tiles, shortening the
    half-perimeter of the copy's nets of up to ANNEAL_NET_LIMIT items.

    A net that leaves the copy also reaches the column anchor, the middle of
    the port's centre region, where the voting and the shared logic of the
    engine lie, so the cells that talk to the other copies gather on the
    side of the region that faces them.
    """
    random_source = random.Random(ANNEAL_SEED)
    position = [tiles[min(target, len(tiles) - 1)] for target in targets]
    owner = {}
    for index, (_, entries) in enumerate(items):
        for _, _, cell_name in entries:
            owner[cell_name] = index
    nets = {}
    leaving = {}
    for index, (_, entries) in enumerate(items):
        for _, _, cell_name in entries:
            for port_name, port in ctx.cells[cell_name].ports:
                net = port.net
                if net is None:
                    continue
                nets.setdefault(net.name, set()).add(index)
                if net.name not in leaving:
                    outside = net.driver.cell is not None and net.driver.cell.name not in owner
                    for user in net.users:
                        outside = outside or user.cell.name not in owner
                    leaving[net.name] = outside
    nets = [(sorted(group), leaving[name]) for name, group in nets.items()
            if (len(group) >= 2 or leaving[name]) and len(group) <= ANNEAL_NET_LIMIT]
    item_nets = [[] for _ in items]
    for net_index, (group, _) in enumerate(nets):
        for index in group:
            item_nets[index].append(net_index)

    def length(net_index):
        group, outside = nets[net_index]
        xs = [position[index][0] for index in group] + ([anchor] if outside else [])
        ys = [position[index][1] for index in group]
        return max(xs) - min(xs) + max(ys) - min(ys)

    # Nets that enter a tile from outside, counted per tile. A tile takes its
    # inputs from the short wires around it, and router2's overuse grew with
    # this count, so every input above TILE_INPUT_LIMIT adds to the cost.
    item_inputs = [set() for _ in items]
    item_outputs = [set() for _ in items]
    for index, (_, entries) in enumerate(items):
        for _, _, cell_name in entries:
            for port_name, port in ctx.cells[cell_name].ports:
                if port.net is None or port_name in ("CLK", "WCK"):
                    continue
                driver = port.net.driver
                if driver.cell is not None and driver.cell.name == cell_name and driver.port == port_name:
                    item_outputs[index].add(port.net.name)
                else:
                    item_inputs[index].add(port.net.name)
    tile_in = {}
    tile_out = {}
    tile_external = {}

    def tile_add(index, sign):
        tile = position[index]
        uses = tile_in.setdefault(tile, {})
        drives = tile_out.setdefault(tile, {})
        external = tile_external.get(tile, 0)
        for net in item_outputs[index]:
            count = drives.get(net, 0)
            if sign > 0 and count == 0 and uses.get(net, 0):
                external -= 1
            if sign < 0 and count == 1 and uses.get(net, 0):
                external += 1
            drives[net] = count + sign
        for net in item_inputs[index]:
            count = uses.get(net, 0)
            if not drives.get(net, 0) and ((sign > 0 and count == 0) or (sign < 0 and count == 1)):
                external += sign
            uses[net] = count + sign
        tile_external[tile] = external

    def tile_cost(tile):
        return TILE_INPUT_WEIGHT * max(0, tile_external.get(tile, 0) - TILE_INPUT_LIMIT)

    for index in range(len(items)):
        tile_add(index, 1)
    inputs_before = sum(tile_external.values())

    cost = [length(net_index) for net_index in range(len(nets))]
    before = sum(cost)
    groups = {}
    for index, (kind, entries) in enumerate(items):
        if kind in ("lut", "ff"):
            groups.setdefault(item_size(kind, entries), []).append(index)
    keys = [key for key in sorted(groups) if len(groups[key]) > 1]
    weights = [len(groups[key]) for key in keys]
    temperature = 2.0
    for move in range(ANNEAL_MOVES_PER_ITEM * len(items) if keys else 0):
        group = groups[random_source.choices(keys, weights)[0]]
        first = random_source.choice(group)
        second = random_source.choice(group)
        (x0, y0), (x1, y1) = position[first], position[second]
        if (x0, y0) == (x1, y1) or abs(x0 - x1) + abs(y0 - y1) > max(3, int(6 * temperature) + 2):
            continue
        touched = set(item_nets[first]) | set(item_nets[second])
        old = sum(cost[net_index] for net_index in touched) + tile_cost((x0, y0)) + tile_cost((x1, y1))
        tile_add(first, -1)
        tile_add(second, -1)
        position[first], position[second] = position[second], position[first]
        tile_add(first, 1)
        tile_add(second, 1)
        new = {net_index: length(net_index) for net_index in touched}
        change = sum(new.values()) + tile_cost((x0, y0)) + tile_cost((x1, y1)) - old
        if change <= 0 or random_source.random() < math.exp(-change / temperature):
            for net_index, value in new.items():
                cost[net_index] = value
        else:
            tile_add(first, -1)
            tile_add(second, -1)
            position[first], position[second] = position[second], position[first]
            tile_add(first, 1)
            tile_add(second, 1)
        if move % 20000 == 0:
            temperature *= 0.8
    index_of = {tile: index for index, tile in enumerate(tiles)}
    external = sorted(tile_external.values())
    tile_input_notes.append("tile inputs from outside %d before and %d after, median %d, worst %d" % (
        inputs_before, sum(external), external[len(external) // 2], external[-1]))
    return [index_of[tile] for tile in position], before, sum(cost)


def nearest_tiles(tiles, target):
    x, y = tiles[min(target, len(tiles) - 1)]
    return sorted(range(len(tiles)), key=lambda index: (abs(tiles[index][0] - x) + abs(tiles[index][1] - y), index))


def place_single(entries, tiles, target, region):
    for tile_index in nearest_tiles(tiles, target):
        x, y = tiles[tile_index]
        for slice_offset in range(4):
            for half in "01":
                bindings = [(slot_bel(x, y, slice_offset, suffix + half, region), cell_name)
                            for _, suffix, cell_name in entries]
                if try_bind(bindings):
                    return True
    return False


# ----------------------------------------------------------------------------
# Packing
# ----------------------------------------------------------------------------
placed_cells = {}
lines = []
tile_input_notes = []
failures = 0
for region in sorted(cells_by_copy):
    names = cells_by_copy[region]
    luts = sum(1 for name in names if ctx.cells[name].type == "TRELLIS_COMB")
    tiles, band = region_tiles(region, -(-luts * TILE_MARGIN // 800))
    items = layout(build_items(names), band)
    centre = tmr_regions.bounds(region[0], "b")
    targets, before, after = anneal(items, assign_tiles(items), tiles, (centre[0] + centre[2]) // 2)
    unplaced = 0

    # carry chains, distributed RAMs and block RAMs first, at slice A
    for (kind, entries), target in zip(items, targets):
        if kind in ("ram", "chain", "ebr") and not any(
                place_item(kind, entries, tiles, start, region)
                for start in [min(target, len(tiles) - 1)] + list(range(0, len(tiles), WINDOW))):
            unplaced += 1
    for (kind, entries), target in zip(items, targets):
        if kind in ("lut", "ff") and not place_single(entries, tiles, target, region):
            unplaced += 1

    used_tiles = sum(1 for x, y in tiles if not all(ctx.checkBelAvail(slot_bel(x, y, offset, "K%d" % half, region))
                                                      for offset in range(4) for half in range(2)))
    count = len(cells_by_copy[region])
    lines.append("engine%d_copy_%s %6d cells %5d items %4d of %4d tiles used, wire length %6d before and %6d after "
                 "annealing, %d items unplaced" % (region[0], region[1], count, len(items), used_tiles, len(tiles),
                                                   before, after, unplaced))
    lines.append("    " + tile_input_notes[-1])
    failures += unplaced

# ----------------------------------------------------------------------------
# Engine block RAMs
# ----------------------------------------------------------------------------
# The connection table, tracker and free-slot queue of a port share wide
# address and data buses with the voters and the held word in the middle of
# the port's copies. With 94% of the block RAMs in use the placer scatters
# them over the whole width of the device, so each one is given a site under
# the port's own columns, nearest the middle of the centre region first.
ENGINE_RAM = re.compile(r"port\[(\d)\]\.engine\.(connection_table|tracker_table|free_queue)\.")
RAM_ORDER = ("connection_table", "tracker_table", "free_queue")

engine_rams = {}
for name, cell in ctx.cells:
    match = ENGINE_RAM.search(name)
    if cell.type == "DP16KD" and match:
        engine_rams.setdefault(int(match.group(1)), []).append((RAM_ORDER.index(match.group(2)), name))

ram_cells = []
for port, rams in sorted(engine_rams.items()):
    left = tmr_regions.bounds(port, "a")[0]
    right = tmr_regions.bounds(port, "c")[2]
    x0, y0, x1, y1 = tmr_regions.bounds(port, "b")
    centre_x, centre_y = (x0 + x1) // 2, (y0 + y1) // 2
    sites = sorted(ebr_bels, key=lambda site: (not left <= site[0] <= right,
                                               abs(site[0] - centre_x) + abs(site[1] - centre_y), site[0], site[1]))
    inside = 0
    for _, name in sorted(rams):
        for x, y, bel in sites:
            if try_bind([(bel, name)]):
                ram_cells.append(name)
                inside += left <= x <= right
                break
        else:
            failures += 1
    lines.append("engine%d block RAMs %3d of %3d under the port's columns" % (port, inside, len(rams)))

# fix every packed cell with a BEL attribute and hand the bels back
for name in list(member) + ram_cells:
    cell = ctx.cells[name]
    if cell.bel is not None:
        placed_cells[name] = str(cell.bel)
for name, bel_name in placed_cells.items():
    cell = ctx.cells[name]
    ctx.unbindBel(cell.bel)
    cell.setAttr("BEL", bel_name)

lines.append("RESULT %s: %d of %d copy cells and %d engine block RAMs placed" % (
    "FAIL" if failures else "PASS", len(placed_cells) - len(ram_cells), len(member), len(ram_cells)))
with open(report_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join("place_copies: " + line for line in lines))
if failures:
    raise RuntimeError("place_copies: %d items could not be packed" % failures)
