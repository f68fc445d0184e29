# ============================================================================
# test_congestion_estimate.py  Routing demand estimate on a small placement
# ============================================================================

import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "flow", "congestion_estimate.py")
CASES = os.path.join(ROOT, "tests", "cases")
NETLIST = os.path.join(CASES, "congestion_netlist.json")
PLACEMENT = os.path.join(CASES, "congestion_placement.txt")


def run(netlist, placement):
    return subprocess.run([sys.executable, SCRIPT, netlist, placement],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def test_groups_and_longest_net():
    result = run(NETLIST, PLACEMENT)
    assert result.returncode == 0, result.stdout
    assert "cells placed 5 of 5" in result.stdout
    lines = result.stdout.splitlines()
    table = lines[lines.index("group            nets     demand   share") + 1:]
    demand = {line.split()[0]: int(line.split()[-2]) for line in table[:table.index("")]}

    # the reset net is 97 tiles long with four pins, weighted 1.09
    assert demand == {"other": 234, "reset": 106, "configuration": 1}
    longest = lines[lines.index("longest nets (length, pins, name)") + 1].split()
    assert longest[:3] == ["97", "4", "core_rst"]
    assert lines[-1] == "RESULT PASS"


def test_placement_of_another_design_fails(tmp_path):
    placement = tmp_path / "placement.txt"
    placement.write_text("2 2 TRELLIS_FF other_ff\n")
    result = run(NETLIST, str(placement))
    assert result.returncode == 1
    assert "RESULT FAIL" in result.stdout


def test_unparsed_line_fails(tmp_path):
    placement = tmp_path / "placement.txt"
    placement.write_text(open(PLACEMENT).read() + "garbage\n")
    result = run(NETLIST, str(placement))
    assert result.returncode != 0
    assert "unparsed line" in result.stdout


def test_net_into_a_kept_module_is_one_net():
    # the flip-flop at column 2 drives a voter at column 40 inside a kept
    # module, and its output comes back, so both nets are 38 tiles long
    result = run(os.path.join(CASES, "congestion_hierarchy.json"), os.path.join(CASES, "congestion_hierarchy.txt"))
    assert result.returncode == 0, result.stdout
    assert "cells placed 2 of 2" in result.stdout
    lines = result.stdout.splitlines()
    longest = lines[lines.index("longest nets (length, pins, name)") + 1:][:2]
    assert sorted(line.split()[2] for line in longest) == ["state", "voted"]
    assert all(line.split()[:2] == ["38", "2"] for line in longest)
