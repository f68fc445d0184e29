#!/usr/bin/env python3
# ============================================================================
# check_tmr.py  Synthesized-netlist check of the engine copies
# ============================================================================

import copy as copying
import json
import re
import sys

COPY_INSTANCE = re.compile(r"^(.*engine)\.(?:.*\.)?copy_([abc])$")
PORTS = 4


# ABC maps the three identical copies differently when the order of yosys's
# internal names shifts, which a change anywhere else in the design can cause
# (2,535 to 2,561 cells per copy for one RTL). Only the LUT count may differ,
# by at most this fraction of the largest copy's LUTs.
LUT_SPREAD = 0.02


def cell_types(modules, module_name, cache):
    """Leaf cell counts by type below a module, counting kept submodules through."""
    if module_name in cache:
        return cache[module_name]
    totals = {}
    for cell in modules[module_name]["cells"].values():
        kind = cell["type"]
        if kind == "$scopeinfo":
            continue
        child = modules.get(kind)
        # primitives appear as empty blackbox modules and count as one cell
        if child is not None and child.get("cells") and not child.get("attributes", {}).get("blackbox"):
            for child_kind, count in cell_types(modules, kind, cache).items():
                totals[child_kind] = totals.get(child_kind, 0) + count
        else:
            totals[kind] = totals.get(kind, 0) + 1
    cache[module_name] = totals
    return totals


def compare(engine, types):
    """Errors for copies whose cells differ by more than the LUT mapping can."""
    errors = []
    if any(not sum(counts.values()) for counts in types.values()):
        return ["%s has an empty copy" % engine]
    for kind in sorted(set().union(*types.values())):
        counts = {key: types[key].get(kind, 0) for key in sorted(types)}
        largest = max(counts.values())
        if kind == "LUT4":
            if largest - min(counts.values()) > LUT_SPREAD * largest:
                errors.append("%s copies differ in LUT4 by more than %.0f%%: %s" %
                              (engine, 100 * LUT_SPREAD, counts))
        elif len(set(counts.values())) != 1:
            errors.append("%s copies differ in %s: %s" % (engine, kind, counts))
    return errors


def check(netlist, top="readout_top"):
    modules = netlist["modules"]
    if top not in modules:
        return ["top module %s missing" % top], []
    engines = {}
    for name, cell in modules[top]["cells"].items():
        match = COPY_INSTANCE.match(name)
        if match:
            engines.setdefault(match.group(1), {})[match.group(2)] = cell["type"]

    errors = []
    lines = []
    cache = {}
    if len(engines) != PORTS:
        errors.append("expected %d triplicated engines, found %d" % (PORTS, len(engines)))
    for engine in sorted(engines):
        copies = engines[engine]
        if sorted(copies) != ["a", "b", "c"]:
            errors.append("%s has copies %s" % (engine, "".join(sorted(copies))))
            continue
        types = {key: cell_types(modules, copies[key], cache) if copies[key] in modules else {}
                 for key in copies}
        counts = {key: sum(types[key].values()) for key in types}
        luts = {key: types[key].get("LUT4", 0) for key in types}
        lines.append("%-24s copy_a %6d  copy_b %6d  copy_c %6d cells, LUT4 %d %d %d" % (
            engine, counts["a"], counts["b"], counts["c"], luts["a"], luts["b"], luts["c"]))
        errors += compare(engine, types)
        if len(set(copies.values())) != 3:
            errors.append("%s copies share one module: %s" % (engine, copies))
    return errors, lines


def merged_variant(netlist):
    """The same netlist with copy_b of one engine folded into copy_a."""
    bad = copying.deepcopy(netlist)
    cells = bad["modules"]["readout_top"]["cells"]
    victim = sorted(name for name in cells if COPY_INSTANCE.match(name) and name.endswith("copy_b"))[0]
    del cells[victim]
    return bad


def thinned_variant(netlist, kind, share):
    """The same netlist with a share of one cell type, at least one cell, removed from one copy_b."""
    bad = copying.deepcopy(netlist)
    modules = bad["modules"]
    cells = modules["readout_top"]["cells"]
    victim = sorted(name for name in cells if COPY_INSTANCE.match(name) and name.endswith("copy_b"))[0]
    module = modules[cells[victim]["type"]]["cells"]
    doomed = sorted(name for name, cell in module.items() if cell["type"] == kind)
    for name in doomed[:max(1, int(share * len(doomed)))]:
        del module[name]
    return bad


def main():
    netlist = json.load(open(sys.argv[1]))
    errors, lines = check(netlist)
    print("\n".join(lines))

    # the check must reject a netlist with two copies merged, one flip-flop
    # lost from a copy, or a copy's LUTs cut by more than the mapping spread
    rejected = []
    if not errors:
        for label, bad in (("merged-copy", merged_variant(netlist)),
                           ("one-flip-flop-short", thinned_variant(netlist, "TRELLIS_FF", 0.0)),
                           ("LUT-thinned", thinned_variant(netlist, "LUT4", 2.5 * LUT_SPREAD))):
            bad_errors, _ = check(bad)
            if bad_errors:
                rejected.append("%s netlist rejected: %s" % (label, bad_errors[0]))
            else:
                errors.append("check did not reject the %s netlist" % label)

    if errors:
        print("\n".join("ERROR " + error for error in errors))
        print("RESULT FAIL")
        sys.exit(1)
    print("\n".join(rejected))
    print("RESULT PASS")


if __name__ == "__main__":
    main()
