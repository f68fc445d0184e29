# ============================================================================
# route_settings.py  Routing settings of a placed netlist
# ============================================================================
# usage: route_settings.py <placed.json> <out.json>
# nextpnr takes its settings from the settings block of a placed netlist
# ahead of the command line. The block is set to route with router2 and
# without timing weights.
#
# The global router hands out global networks in the reverse name order of
# the clock buffers it reads back, and a buffer that drives clock pins only
# takes the lowest free network. Networks 0 to 7 are the only ones that
# reach other pins, such as the block RAM clocks, so the buffers that the
# RTL places for clocks that reach clock pins only are renamed to sort
# first and are served last.

import json
import sys

ROUTE_SETTINGS = {
    "router": "router2",
    "timing_driven": "0" * 32,
}
LAST_PREFIX = "!"

source, target = sys.argv[1], sys.argv[2]
design = json.load(open(source))
top = [module for module in design["modules"].values() if "settings" in module]
if len(top) != 1:
    raise SystemExit("route_settings: no settings block in %s" % source)
settings = top[0]["settings"]

for key, value in ROUTE_SETTINGS.items():
    if key not in settings:
        raise SystemExit("route_settings: no %s setting in %s" % (key, source))
    settings[key] = value

cells = {}
renamed = []
for name, cell in top[0]["cells"].items():
    if cell["type"] == "DCCA" and not name.startswith("$gbuf$"):
        name = LAST_PREFIX + name
        renamed.append(name)
    cells[name] = cell
top[0]["cells"] = cells

json.dump(design, open(target, "w"))
print("route_settings: %s, clock buffers served last: %s" % (
    ", ".join("%s=%s" % item for item in ROUTE_SETTINGS.items()), ", ".join(sorted(renamed)) or "none"))
