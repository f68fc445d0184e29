# ============================================================================
# preroute.py  Clocks restored, copy regions restored and checked
# ============================================================================

for script in ("flow/route_clocks.py", "flow/restore_regions.py", "flow/check_regions.py"):
    exec(open(script).read())
