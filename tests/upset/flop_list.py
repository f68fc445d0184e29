#!/usr/bin/python3
# ============================================================================
# flop_list.py  List the flip-flops and memories of each module
# ============================================================================
"""Write one line per storage element: module, kind (reg or mem), name.

Only the clocked processes are mapped (proc_dff), so a reg written in a
combinational block never appears. Parameterized modules are listed under
their base name.
"""

import os
import re
import subprocess
import sys
import tempfile


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: flop_list.py <output> <include folder> <top module> <source>...")
    output, include, top, sources = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    folder = tempfile.mkdtemp(prefix="flops", dir=os.path.dirname(os.path.abspath(output)))
    cells, modules = os.path.join(folder, "cells.il"), os.path.join(folder, "modules.il")
    script = "\n".join([
        "read_verilog -I%s %s" % (include, " ".join(sources)),
        "hierarchy -top %s" % top,
        "proc_clean",
        "proc_rmdead",
        "proc_init",
        "proc_arst",
        "proc_dff",
        "dump -o %s t:$dff t:$adff t:$dffsr t:$aldff t:$dlatch" % cells,
        "dump -o %s" % modules,
    ])
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("yosys failed:\n" + result.stderr[-2000:])

    with open(cells) as handle:
        text = handle.read()
    with open(modules) as handle:
        text += handle.read()
    for path in (cells, modules):
        os.remove(path)
    os.rmdir(folder)

    found = set()
    module = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            name = words[1].lstrip("\\")
            if name.startswith("$paramod"):
                name = name.split("\\")[1]
            module = name
        elif words[0] == "memory" and module:
            found.add((module, "mem", words[-1].lstrip("\\")))
        elif words[:2] == ["connect", "\\Q"] and module:
            signal = re.match(r"\\([A-Za-z_][A-Za-z0-9_]*)(\s|$)", " ".join(words[2:]))
            if signal:
                found.add((module, "reg", signal.group(1)))

    if not found:
        sys.exit("no flip-flops found")
    with open(output, "w") as handle:
        handle.write("# module kind name\n")
        for entry in sorted(found):
            handle.write("%s %s %s\n" % entry)


if __name__ == "__main__":
    main()
