# ============================================================================
# route_settings.py  Routing settings of a placed netlist
# ============================================================================
# usage: route_settings.py <placed.json> <out.json>
# nextpnr takes its settings from the settings block of a placed netlist
# ahead of the command line. The block is rewritten to route with router2
# and without timing weights, and the rest of the file is copied unchanged.

import re
import sys

ROUTE_SETTINGS = {
    "router": "router2",
    "timing_driven": "0" * 32,
}

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

start = text.find('"settings": {')
if start < 0:
    raise SystemExit("route_settings: no settings block in %s" % source)
end = text.find("}", start)
block = text[start:end]

for key, value in ROUTE_SETTINGS.items():
    entry = re.compile(r'"%s": "[^"]*"' % re.escape(key))
    if not entry.search(block):
        raise SystemExit("route_settings: no %s setting in %s" % (key, source))
    block = entry.sub('"%s": "%s"' % (key, value), block, count=1)

open(target, "w").write(text[:start] + block + text[end:])
print("route_settings: %s" % ", ".join("%s=%s" % item for item in ROUTE_SETTINGS.items()))
