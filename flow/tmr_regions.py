# ============================================================================
# tmr_regions.py  Stripe plan for the three engine copies
# ============================================================================

import re

# Tile columns of each copy's stripe; the gaps of four columns keep the copies
# out of each other's logic tiles and configuration frames.
STRIPES = {
    "a": (28, 45),
    "b": (50, 67),
    "c": (72, 89),
}

# Tile rows of each port's band, split at the block RAM rows 22, 46 and 70.
BANDS = {
    0: (1, 22),
    1: (23, 46),
    2: (47, 70),
    3: (71, 94),
}

MINIMUM_GAP = 4

COPY_CELL = re.compile(r"port\[(\d)\]\.engine\..*?copy_([abc])\.")


def region_of(cell_name):
    """Return (port, copy) for a cell inside an engine copy, else None."""
    match = COPY_CELL.search(cell_name)
    if not match:
        return None
    return int(match.group(1)), match.group(2)


def bounds(port, copy):
    x0, x1 = STRIPES[copy]
    y0, y1 = BANDS[port]
    return x0, y0, x1, y1


def placement_bounds(port, copy):
    """Region given to the placer, one column inside the stripe on the left.

    The placer may put the feed-in LUT of a carry chain one column left of
    the chain, outside the region of the chain's own cells.
    """
    x0, y0, x1, y1 = bounds(port, copy)
    return x0 + 1, y0, x1, y1


def check_plan():
    spans = sorted(STRIPES.values())
    for (left_start, left_end), (right_start, right_end) in zip(spans, spans[1:]):
        if right_start - left_end - 1 < MINIMUM_GAP:
            raise ValueError("stripes closer than %d columns" % MINIMUM_GAP)
