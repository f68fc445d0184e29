# ============================================================================
# route_clocks.py  Clock constraints of a placed netlist restored
# ============================================================================
# A placed netlist read back by nextpnr keeps its clock nets but not the
# frequency constraints that packing moved onto the global buffers. Each
# buffered net "$glbnet$<name>" gets the frequency of <name> from the LPF
# again here, before the timing of the routed design is reported.

import os
import re
import sys

sys.path.insert(0, "flow")
import check_globals

lpf_path = os.environ.get("ROUTE_LPF", "constraints/readout_top.lpf")
clocks = os.environ["ROUTE_CLOCKS"].split(",") if os.environ.get("ROUTE_CLOCKS") else check_globals.CLOCKS

FREQUENCY = re.compile(r'^\s*FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHz\s*;')

frequencies = {}
for line in open(lpf_path):
    match = FREQUENCY.match(line)
    if match:
        frequencies[match.group(1)] = float(match.group(2))

restored = {}
for name, net in ctx.nets:
    if not name.startswith("$glbnet$"):
        continue
    clock = check_globals.clock_name(name)
    if clock in frequencies:
        ctx.addClock(name, frequencies[clock])
        restored[clock] = name

# A clock that drives its own global buffer in the RTL keeps its name on the
# buffered net, and the LPF read with the placed netlist constrains it there.
net_names = set()
for name, net in ctx.nets:
    net_names.add(name)
for clock in clocks:
    if clock not in restored and clock in net_names and clock in frequencies:
        restored[clock] = clock

missing = [clock for clock in clocks if clock not in restored]
if missing:
    raise RuntimeError("route_clocks: no buffered net for %s" % ", ".join(missing))
print("route_clocks: %d clocks constrained" % len(restored))
