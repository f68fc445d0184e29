# ============================================================================
# test_check_hold.py  Hold check on a small routed design
# ============================================================================

import json
import os
import re
import subprocess

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
DATABASE = next((root + "/trellis/database/ECP5/timing/speed_8/cells.json"
                 for root in ("/usr/local/share", "/usr/share")
                 if os.path.exists(root + "/trellis/database/ECP5/timing/speed_8/cells.json")), None)


@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    work = tmp_path_factory.mktemp("hold")
    netlist = str(work / "pipeline.json")
    subprocess.run(["yosys", "-q", "-p", "read_verilog %s/tests/cases/hold_pipeline.v; "
                    "synth_ecp5 -top hold_pipeline -json %s" % (ROOT, netlist)], check=True)
    routed_netlist = str(work / "routed.json")
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--freq", "100",
                    "--json", netlist, "--write", routed_netlist, "--log", str(work / "pnr.log")],
                   check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return work, routed_netlist


def run_check(work, routed_netlist, database):
    report = str(work / "hold.txt")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, HOLD_REPORT=report, TRELLIS_TIMING=database)
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--json", routed_netlist,
                    "--run", ROOT + "/flow/check_hold.py", "--log", str(work / "hold.log")],
                   env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return open(report).read() if os.path.exists(report) else ""


def test_database_present():
    assert DATABASE is not None


def test_pipeline_meets_hold(routed):
    work, routed_netlist = routed
    text = run_check(work, routed_netlist, DATABASE)
    result = re.search(r"^HOLD PASS: (\d+) clocked inputs checked", text, re.M)
    assert result and int(result.group(1)) >= 16


def test_large_hold_fails(routed):
    work, routed_netlist = routed
    cells = json.load(open(DATABASE))
    for entry in cells["SLOGICB"]:
        if entry.get("type") == "SetupHold":
            entry["hold"] = [5000, 5000, 5000]
    doctored = str(work / "cells.json")
    json.dump(cells, open(doctored, "w"))
    text = run_check(work, routed_netlist, doctored)
    assert re.search(r"^HOLD FAIL: \d+ clocked inputs checked, [1-9]\d* with negative slack", text, re.M)


def test_missing_database_fails(routed):
    work, routed_netlist = routed
    text = run_check(work, routed_netlist, str(work / "absent.json"))
    assert not re.search(r"^HOLD PASS", text, re.M)
