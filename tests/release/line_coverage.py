#!/usr/bin/env python3
# ============================================================================
# line_coverage.py  Line coverage table of the RTL
# ============================================================================

import argparse
import os
import sys


def read_info(path):
    """Lines and hit counts per source file from an lcov info file."""
    files = {}
    current = None
    records = 0
    with open(path) as info:
        for number, text in enumerate(info, 1):
            line = text.strip()
            if not line or line.startswith("TN:"):
                continue
            if line.startswith("SF:"):
                current = files.setdefault(line[3:], {})
            elif line.startswith("DA:"):
                fields = line[3:].split(",")
                if current is None or len(fields) < 2:
                    raise ValueError("%s:%d: %s" % (path, number, line))
                try:
                    source_line, count = int(fields[0]), int(fields[1])
                except ValueError:
                    raise ValueError("%s:%d: %s" % (path, number, line))
                current[source_line] = current.get(source_line, 0) + count
            elif line == "end_of_record":
                if current is None:
                    raise ValueError("%s:%d: record end without a file" % (path, number))
                current = None
                records += 1
            elif line.split(":")[0] in ("LF", "LH", "FN", "FNDA", "FNF", "FNH", "BRDA", "BRF", "BRH"):
                continue
            else:
                raise ValueError("%s:%d: %s" % (path, number, line))
    if current is not None:
        raise ValueError("%s: last record not ended" % path)
    if records == 0:
        raise ValueError("%s: no records" % path)
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info")
    parser.add_argument("--root", required=True)
    parser.add_argument("--minimum", type=float, required=True, help="percent")
    args = parser.parse_args()

    root = os.path.realpath(args.root)
    try:
        files = read_info(args.info)
    except (OSError, ValueError) as error:
        print("line coverage: cannot read %s" % error)
        return 1

    # RTL only, the testbench and simulation models are left out
    rtl = {}
    for path, lines in files.items():
        relative = os.path.relpath(os.path.realpath(os.path.join(root, path)), root)
        if relative.startswith("rtl" + os.sep):
            merged = rtl.setdefault(relative, {})
            for source_line, count in lines.items():
                merged[source_line] = merged.get(source_line, 0) + count
    if not rtl:
        print("line coverage: no RTL file in %s" % args.info)
        return 1

    width = max(len(name) for name in rtl)
    print("%-*s  %6s  %6s  %7s" % (width, "file", "lines", "hit", "percent"))
    total_lines = 0
    total_hit = 0
    for name in sorted(rtl):
        lines = len(rtl[name])
        hit = sum(1 for count in rtl[name].values() if count > 0)
        total_lines += lines
        total_hit += hit
        print("%-*s  %6d  %6d  %6.1f%%" % (width, name, lines, hit, 100.0 * hit / lines if lines else 0.0))
    percent = 100.0 * total_hit / total_lines if total_lines else 0.0
    print("%-*s  %6d  %6d  %6.1f%%" % (width, "total", total_lines, total_hit, percent))

    ranked = sorted(rtl, key=lambda name: sum(1 for c in rtl[name].values() if c > 0) / max(len(rtl[name]), 1))
    print("lowest: " + ", ".join(ranked[:5]))
    if percent < args.minimum:
        print("line coverage: FAIL, %.1f%% is below %.1f%%" % (percent, args.minimum))
        return 1
    print("line coverage: PASS, %.1f%% of %d lines" % (percent, total_lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
