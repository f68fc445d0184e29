#!/usr/bin/env python3
# ============================================================================
# area_by_unit.py  Per-unit cell table from a yosys stat report
# ============================================================================
# usage: area_by_unit.py <stat.txt>
# The comb column counts LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4, about what
# nextpnr packs into TRELLIS_COMB sites.

import collections
import re
import sys

KINDS = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD")


def parse(text):
    modules = {}
    for block in re.split(r"\n=== ", text)[1:]:
        name = block.split(" ===")[0].strip()
        if name == "design hierarchy":
            continue
        cells, children = collections.Counter(), collections.Counter()
        in_children = False
        for line in block.splitlines():
            if re.match(r"\s+\d+ submodules", line):
                in_children = True
                continue
            match = re.match(r"\s+(\d+)\s+(\S+)$", line)
            if match:
                (children if in_children else cells)[match.group(2)] += int(match.group(1))
        modules[name] = (cells, children)
    return modules


def main():
    modules = parse(open(sys.argv[1]).read())
    if "readout_top" not in modules:
        sys.exit("area_by_unit: no readout_top in the report")

    totals = {}

    def total(name):
        if name not in totals:
            count = collections.Counter(modules[name][0])
            for child, number in modules[name][1].items():
                if child not in modules:
                    sys.exit("area_by_unit: unknown module %s" % child)
                for kind, value in total(child).items():
                    count[kind] += value * number
            totals[name] = count
        return totals[name]

    def comb(count):
        return count["LUT4"] + 2 * count["CCU2C"] + 6 * count["TRELLIS_DPR16X4"]

    groups = collections.OrderedDict()
    for child, number in modules["readout_top"][1].items():
        unit = re.sub(r"^\$paramod\$?[0-9a-f]*\\?", "", child).split("\\")[0]
        group = groups.setdefault(unit, [0, collections.Counter()])
        group[0] += number
        for kind, value in total(child).items():
            group[1][kind] += value * number

    print("%-22s %5s %8s %8s %8s %6s" % ("unit", "count", "comb", "each", "FF", "EBR"))
    for unit, (number, count) in sorted(groups.items(), key=lambda item: -comb(item[1][1])):
        print("%-22s %5d %8d %8d %8d %6d" % (unit, number, comb(count), comb(count) // number,
                                             count["TRELLIS_FF"], count["DP16KD"]))
    top = total("readout_top")
    print("%-22s %5s %8d %8s %8d %6d" % ("total", "", comb(top), "", top["TRELLIS_FF"], top["DP16KD"]))


if __name__ == "__main__":
    main()
