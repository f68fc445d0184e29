# ============================================================================
# tmr_regions.py  Region plan for the three engine copies
# ============================================================================

import re

# Tile columns of each copy's region. The three copies of a port sit side by
# side in one band of rows, one column apart, so they never share a logic
# tile or a configuration frame. Ports 0 and 1 take the upper band and ports
# 2 and 3 the lower one, and the columns between the two groups are left to
# the datapaths and MACs. A region is nine columns wide, so the state that
# every copy votes crosses 20 columns from copy a to copy c.
REGIONS = {
    0: {"a": (3, 11), "b": (13, 21), "c": (23, 31)},
    1: {"a": (94, 102), "b": (104, 112), "c": (114, 122)},
    2: {"a": (3, 11), "b": (13, 21), "c": (23, 31)},
    3: {"a": (94, 102), "b": (104, 112), "c": (114, 122)},
}
BANDS = {0: (4, 44), 1: (4, 44), 2: (50, 90), 3: (50, 90)}

# the logic array
ROWS = (2, 93)
COLUMNS = (2, 124)

MINIMUM_GAP = 1

COPY_CELL = re.compile(r"port\[(\d)\]\.engine\..*?copy_([abc])\.")


def region_of(cell_name):
    """Return (port, copy) for a cell inside an engine copy, else None."""
    match = COPY_CELL.search(cell_name)
    if not match:
        return None
    return int(match.group(1)), match.group(2)


def bounds(port, copy):
    x0, x1 = REGIONS[port][copy]
    y0, y1 = BANDS[port]
    return x0, y0, x1, y1


def placement_bounds(port, copy):
    """Region given to the placer, one column inside the region on the left.

    The placer may put the feed-in LUT of a carry chain one column left of
    the chain, outside the region of the chain's own cells.
    """
    x0, y0, x1, y1 = bounds(port, copy)
    return x0 + 1, y0, x1, y1


def check_plan():
    boxes = []
    for port, copies in sorted(REGIONS.items()):
        if sorted(copies) != ["a", "b", "c"]:
            raise ValueError("port %d needs copies a, b and c" % port)
        spans = sorted(copies.values())
        for (left_start, left_end), (right_start, right_end) in zip(spans, spans[1:]):
            if right_start - left_end - 1 < MINIMUM_GAP:
                raise ValueError("copies of port %d closer than %d columns" % (port, MINIMUM_GAP))
        boxes += [(bounds(port, copy), port, copy) for copy in copies]

    for index, ((x0, y0, x1, y1), port, copy) in enumerate(boxes):
        if x0 > x1 or y0 > y1 or x0 < COLUMNS[0] or x1 > COLUMNS[1] or y0 < ROWS[0] or y1 > ROWS[1]:
            raise ValueError("region of port %d copy %s outside the array" % (port, copy))
        for (other_x0, other_y0, other_x1, other_y1), other_port, other_copy in boxes[index + 1:]:
            if x0 <= other_x1 and other_x0 <= x1 and y0 <= other_y1 and other_y0 <= y1:
                raise ValueError("regions of port %d copy %s and port %d copy %s overlap" % (
                    port, copy, other_port, other_copy))
