#!/usr/bin/env python3
# ============================================================================
# mutation.py  Planted-fault draw and check
# ============================================================================
"""Plant faults in copies of the design and its constraints and check that
the project's own checks catch every one.

draw   adds rows to tests/mutations/table.csv: a seeded random line of a
       target file and one operator from the fixed list that applies to it.
run    first runs every checker on an unchanged copy of the tree, where it
       must pass, then applies each open row to a fresh copy of the tree and
       runs the row's checker, which must fail.  A row whose line is gone is
       reported and skipped; an uncaught row fails the run unless it is
       marked equivalent.
"""

import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutations", "table.csv")
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "checker", "status", "note"]

# fixed operator list: name, file kinds, pattern, replacement
OPERATORS = [
    ("equal_to_unequal",  "rtl", r" == ", " != "),
    ("unequal_to_equal",  "rtl", r" != ", " == "),
    ("and_to_or",         "rtl", r" && ", " || "),
    ("or_to_and",         "rtl", r" \|\| ", " && "),
    ("increment_to_decrement", "rtl", r"\+ 1'b1", "- 1'b1"),
    ("invert_condition",  "rtl", r"\bif \((.+)\)(\s*(begin)?\s*)$", r"if (!(\1))\2"),
    ("halve_frequency",   "lpf", r"(FREQUENCY (?:PORT|NET)\s+\"[^\"]+\"\s+)([\d.]+)", None),
    ("swap_io_standard",  "lpf", r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
    ("narrow_stripe_gap", "flow", r"\"b\": \((\d+), (\d+)\)", None),
]

# file groups: where lines are drawn from and which check must catch a fault
TARGETS = [
    ("rtl",  "rtl/common/frame_fifo_async.v", "tests/run_unit.sh common icarus && tests/run_unit.sh common_fifo icarus"),
    ("rtl",  "rtl/common/secded_decode.v",    "tests/run_unit.sh common icarus"),
    ("rtl",  "rtl/datapath/port_datapath.v",  "tests/run_unit.sh port_datapath icarus"),
    ("lpf",  "constraints/readout_top.lpf",   "python3 flow/check_lpf.py build/synth/readout_top.json constraints/readout_top.lpf"),
    ("flow", "flow/tmr_regions.py",           "python3 -c 'import sys; sys.path.insert(0, \"flow\"); import tmr_regions; tmr_regions.check_plan()'"),
]


def load():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE) as handle:
        return list(csv.DictReader(handle))


def save(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def mutate(operator, text):
    name, kind, pattern, replacement = operator
    if name == "halve_frequency":
        return re.sub(pattern, lambda m: "%s%.1f" % (m.group(1), float(m.group(2)) / 2), text, count=1)
    if name == "narrow_stripe_gap":
        return re.sub(pattern, lambda m: '"b": (%d, %d)' % (int(m.group(1)) - 4, int(m.group(2)) - 4), text, count=1)
    return re.sub(pattern, replacement, text, count=1)


def draw(count, seed):
    rows = load()
    generator = random.Random(seed)
    taken = {(row["file"], row["line"]) for row in rows}
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    targets = list(TARGETS)
    generator.shuffle(targets)
    added = 0
    while added < count and targets:
        kind, path, checker = targets[added % len(targets)]
        lines = open(os.path.join(ROOT, path)).read().split("\n")
        candidates = []
        for number, text in enumerate(lines, 1):
            stripped = text.strip()
            if stripped.startswith(("//", "#")) or (path, str(number)) in taken:
                continue
            for operator in OPERATORS:
                if operator[1] == kind and re.search(operator[2], text):
                    candidates.append((number, text, operator))
        if not candidates:
            targets.remove((kind, path, checker))
            continue
        number, text, operator = generator.choice(candidates)
        rows.append({
            "id": str(next_id), "file": path, "line": str(number), "operator": operator[0],
            "original": text.strip(), "mutated": mutate(operator, text).strip(),
            "checker": checker, "status": "open", "note": "",
        })
        taken.add((path, str(number)))
        next_id += 1
        added += 1
    save(rows)
    print("drew %d rows, table has %d" % (added, len(rows)))


def copy_tree(name):
    work = os.path.join(ROOT, "build", "mutation", name)
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(ROOT, work, symlinks=True,
                    ignore=shutil.ignore_patterns("build", ".git", "__pycache__"))
    os.makedirs(os.path.join(work, "build", "synth"), exist_ok=True)
    netlist = os.path.join(ROOT, "build", "synth", "readout_top.json")
    if os.path.exists(netlist):
        shutil.copy(netlist, os.path.join(work, "build", "synth"))
    return work


def run(only):
    rows = load()
    if not rows:
        print("mutation: empty table")
        return 1
    failures = 0

    # A checker that fails on the unchanged design, for instance on a missing
    # netlist, would count every fault as caught.
    rows = [row for row in rows if not only or row["id"] in only]
    for checker in sorted({row["checker"] for row in rows if row["status"] != "removed"}):
        work = copy_tree("baseline")
        started = time.time()
        result = subprocess.run(checker, shell=True, cwd=work,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=1200)
        verdict = "passes" if result.returncode == 0 else "FAILS UNCHANGED"
        if result.returncode != 0:
            failures += 1
            print(result.stdout.decode(errors="replace")[-2000:])
        print("  baseline %-60.60s %-15s %4.0f s" % (checker, verdict, time.time() - started))
        shutil.rmtree(work, ignore_errors=True)

    for row in rows:
        if row["status"] in ("removed",):
            print("%3s %-30s removed: %s" % (row["id"], row["file"], row["note"]))
            continue
        work = copy_tree(row["id"])
        path = os.path.join(work, row["file"])
        lines = open(path).read().split("\n")
        index = int(row["line"]) - 1
        if index >= len(lines) or lines[index].strip() != row["original"]:
            # the line may have moved; it is gone unless it appears exactly once
            matches = [number for number, text in enumerate(lines) if text.strip() == row["original"]]
            if len(matches) != 1:
                print("%3s %-30s line %s gone, row not run" % (row["id"], row["file"], row["line"]))
                failures += 1
                continue
            index = matches[0]
        indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
        lines[index] = indent + row["mutated"]
        open(path, "w").write("\n".join(lines))
        started = time.time()
        result = subprocess.run(row["checker"], shell=True, cwd=work,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=1200)
        caught = result.returncode != 0
        verdict = "caught" if caught else ("equivalent" if row["status"] == "equivalent" else "MISSED")
        if not caught and row["status"] != "equivalent":
            failures += 1
        print("%3s %-30s %5s %-24s %-10s %4.0f s" % (
            row["id"], row["file"], row["line"], row["operator"], verdict, time.time() - started))
        shutil.rmtree(work, ignore_errors=True)
    print("RESULT %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, default=4)
    draw_parser.add_argument("--seed", type=int, default=1)
    run_parser = sub.add_parser("run")
    run_parser.add_argument("ids", nargs="*")
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments.count, arguments.seed)
        return 0
    return run(set(arguments.ids))


if __name__ == "__main__":
    sys.exit(main())
