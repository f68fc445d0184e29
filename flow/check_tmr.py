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


def cell_count(modules, module_name, cache):
    """Leaf cells below a module, counting kept submodules through."""
    if module_name in cache:
        return cache[module_name]
    total = 0
    for cell in modules[module_name]["cells"].values():
        kind = cell["type"]
        if kind == "$scopeinfo":
            continue
        child = modules.get(kind)
        # primitives appear as empty blackbox modules and count as one cell
        if child is not None and child.get("cells") and not child.get("attributes", {}).get("blackbox"):
            total += cell_count(modules, kind, cache)
        else:
            total += 1
    cache[module_name] = total
    return total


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
        counts = {key: cell_count(modules, copies[key], cache) if copies[key] in modules else 0
                  for key in copies}
        lines.append("%-24s copy_a %6d  copy_b %6d  copy_c %6d cells" % (
            engine, counts["a"], counts["b"], counts["c"]))
        if len(set(counts.values())) != 1 or counts["a"] == 0:
            errors.append("%s copies differ or are empty: %s" % (engine, counts))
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


def main():
    netlist = json.load(open(sys.argv[1]))
    errors, lines = check(netlist)
    print("\n".join(lines))

    # the check must reject a netlist with two copies merged
    bad_errors, _ = check(merged_variant(netlist)) if not errors else (["skipped"], [])
    if not bad_errors:
        errors.append("check did not reject a netlist with merged copies")

    if errors:
        print("\n".join("ERROR " + error for error in errors))
        print("RESULT FAIL")
        sys.exit(1)
    print("merged-copy netlist rejected: %s" % bad_errors[0])
    print("RESULT PASS")


if __name__ == "__main__":
    main()
