# ============================================================================
# tmr_regions.py  Stripe plan for the three engine copies
# ============================================================================

import re

# Tile columns of each copy's stripe. The copies of two ports interleave, so
# the copies of one port are six columns apart and never share a logic tile
# or a configuration frame, while their voting crosses 12 columns at most.
STRIPES = {
    0: {"a": (16, 21), "b": (28, 33), "c": (40, 45)},
    1: {"a": (22, 27), "b": (34, 39), "c": (46, 51)},
    2: {"a": (74, 79), "b": (86, 91), "c": (98, 103)},
    3: {"a": (80, 85), "b": (92, 97), "c": (104, 109)},
}

# every stripe runs the full height of the logic array
ROWS = (2, 93)
COLUMNS = (2, 124)

MINIMUM_GAP = 4

COPY_CELL = re.compile(r"port\[(\d)\]\.engine\..*?copy_([abc])\.")


def region_of(cell_name):
    """Return (port, copy) for a cell inside an engine copy, else None."""
    match = COPY_CELL.search(cell_name)
    if not match:
        return None
    return int(match.group(1)), match.group(2)


def bounds(port, copy):
    x0, x1 = STRIPES[port][copy]
    return x0, ROWS[0], x1, ROWS[1]


def placement_bounds(port, copy):
    """Region given to the placer, one column inside the stripe on the left.

    The placer may put the feed-in LUT of a carry chain one column left of
    the chain, outside the region of the chain's own cells.
    """
    x0, y0, x1, y1 = bounds(port, copy)
    return x0 + 1, y0, x1, y1


def check_plan():
    stripes = []
    for port, copies in sorted(STRIPES.items()):
        if sorted(copies) != ["a", "b", "c"]:
            raise ValueError("port %d needs copies a, b and c" % port)
        spans = sorted(copies.values())
        for (left_start, left_end), (right_start, right_end) in zip(spans, spans[1:]):
            if right_start - left_end - 1 < MINIMUM_GAP:
                raise ValueError("copies of port %d closer than %d columns" % (port, MINIMUM_GAP))
        stripes += [(span, port, copy) for copy, span in copies.items()]

    stripes.sort()
    for ((left_start, left_end), *_), ((right_start, right_end), *_) in zip(stripes, stripes[1:]):
        if right_start <= left_end:
            raise ValueError("stripes overlap at column %d" % right_start)
    for (start, end), port, copy in stripes:
        if start > end or start < COLUMNS[0] or end > COLUMNS[1]:
            raise ValueError("stripe of port %d copy %s outside the array" % (port, copy))
