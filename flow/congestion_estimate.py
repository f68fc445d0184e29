#!/usr/bin/env python3
# ============================================================================
# congestion_estimate.py  Routing demand of a placement by net group
# ============================================================================
# usage: congestion_estimate.py <netlist.json> <placement.txt>
#
# The placement is the dump of flow/check_regions.py (x y type cell). Every
# net spreads its estimated wire length evenly over its bounding box, as in
# RUDY, with a factor for nets of many pins. Clock nets are left out, because
# they run on the global networks.

import collections
import json
import re
import sys

GROUPS = [
    ("clock", r"clk"),
    ("reset", r"rst|reset"),
    ("engine copy", r"copy_[abc]\."),
    ("engine shared", r"\.engine\."),
    ("configuration", r"configuration|cfg"),
    ("front end", r"link\[|fe_link|builder"),
    ("mac", r"\.mac|eth_mac"),
    ("datapath", r"datapath"),
    ("sdram", r"sdram"),
]

# nextpnr names the cells it splits from one netlist cell with a suffix
SUFFIXES = ("$ccu2_comb[0]$", "$ccu2_comb[1]$", "$ccu2_comb[0]", "$DPRAM_COMB0", "$lut")


def group_of(name):
    for group, pattern in GROUPS:
        if re.search(pattern, name):
            return group
    return "other"


def pin_factor(pins):
    if pins <= 3:
        return 1.0
    if pins < 50:
        return 1.0 + 0.3 * (pins ** 0.5 - 1.7)
    return 0.08 * pins ** 0.7 + 1.0


def load_placement(path):
    location = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split(" ", 3)
            if len(fields) != 4:
                raise ValueError("%s:%d: unparsed line" % (path, number))
            location[fields[3]] = (int(fields[0]), int(fields[1]))
    return location


def collect_nets(netlist, location, top):
    modules = netlist["modules"]
    pins = collections.defaultdict(list)
    names = {}
    counts = {"placed": 0, "missing": 0}

    def leaf(cell_type):
        module = modules.get(cell_type)
        return module is None or module.get("attributes", {}).get("blackbox") or not module["cells"]

    # A net that enters a kept module, an engine copy among them, is one net
    # with the parent's net, so a module's port bits take the parent's key.
    def walk(module_name, prefix, outer):
        module = modules[module_name]

        def key(bit):
            return outer.get(bit, (prefix, bit))

        for net_name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    names.setdefault(key(bit), prefix + net_name)
        for cell_name, cell in module["cells"].items():
            if not leaf(cell["type"]):
                child = modules[cell["type"]]
                inner = {}
                for port_name, bits in cell["connections"].items():
                    port_bits = child["ports"][port_name]["bits"]
                    for child_bit, bit in zip(port_bits, bits):
                        if isinstance(child_bit, int) and isinstance(bit, int):
                            inner[child_bit] = key(bit)
                walk(cell["type"], prefix + cell_name + ".", inner)
                continue
            full = prefix + cell_name
            place = location.get(full)
            for suffix in SUFFIXES:
                if place is None:
                    place = location.get(full + suffix)
            if place is None:
                counts["missing"] += 1
                continue
            counts["placed"] += 1
            for bits in cell["connections"].values():
                for bit in bits:
                    if isinstance(bit, int):
                        pins[key(bit)].append(place)

    walk(top, "", {})
    return pins, names, counts


def main():
    if len(sys.argv) != 3:
        sys.stderr.write("usage: congestion_estimate.py <netlist.json> <placement.txt>\n")
        return 2
    with open(sys.argv[1]) as handle:
        netlist = json.load(handle)
    location = load_placement(sys.argv[2])
    tops = [name for name, module in netlist["modules"].items()
            if str(module.get("attributes", {}).get("top", "0")).strip("0")]
    if len(tops) != 1:
        sys.stderr.write("congestion_estimate: expected one top module, found %d\n" % len(tops))
        return 1
    pins, names, counts = collect_nets(netlist, location, tops[0])

    total_cells = counts["placed"] + counts["missing"]
    print("cells placed %d of %d" % (counts["placed"], total_cells))
    if total_cells == 0 or counts["placed"] < 0.9 * total_cells:
        print("RESULT FAIL: the placement does not match the netlist")
        return 1

    demand = collections.Counter()
    nets = collections.Counter()
    tiles = collections.defaultdict(float)
    groups = collections.defaultdict(float)
    longest = []
    for key, places in pins.items():
        if len(places) < 2:
            continue
        name = names.get(key, "?")
        group = group_of(name)
        if group == "clock":
            continue
        xs = [x for x, _ in places]
        ys = [y for _, y in places]
        length = (max(xs) - min(xs)) + (max(ys) - min(ys))
        weight = length * pin_factor(len(places))
        demand[group] += weight
        nets[group] += 1
        groups[re.sub(r"_\d+$", "", re.sub(r"\[\d+\]", "[]", name))] += length
        longest.append((length, len(places), name))
        area = (max(xs) - min(xs) + 1) * (max(ys) - min(ys) + 1)
        for x in range(min(xs), max(xs) + 1):
            for y in range(min(ys), max(ys) + 1):
                tiles[(x, y)] += weight / area

    total = sum(demand.values())
    print()
    print("group            nets     demand   share")
    for group, value in demand.most_common():
        print("%-14s %6d %10.0f  %5.1f%%" % (group, nets[group], value, 100.0 * value / total))

    values = sorted(tiles.values())
    print()
    print("demand per tile: median %.1f, 90th percentile %.1f, 99th %.1f, maximum %.1f" % (
        values[len(values) // 2], values[int(len(values) * 0.9)], values[int(len(values) * 0.99)], values[-1]))

    print()
    print("longest nets (length, pins, name)")
    for length, count, name in sorted(longest, reverse=True)[:15]:
        print("%5d %5d  %s" % (length, count, name))

    print()
    print("net groups by total length")
    for name, value in sorted(groups.items(), key=lambda item: -item[1])[:20]:
        print("%7.0f  %s" % (value, name))
    print("RESULT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
