# ============================================================================
# preroute.py  Copy stripes restored and checked before routing
# ============================================================================

for script in ("flow/restore_regions.py", "flow/check_regions.py"):
    exec(open(script).read())
