# ============================================================================
# test_restore_regions.py  Region repair and check on a small placed design
# ============================================================================

import os
import subprocess

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    work = tmp_path_factory.mktemp("regions")
    path = str(work / "region_copies.json")
    subprocess.run(["yosys", "-q", "-p", "read_verilog %s/tests/cases/region_copies.v; "
                    "synth_ecp5 -top region_copies -json %s" % (ROOT, path)], check=True)
    return work, path


def place(work, netlist, then):
    report = str(work / "regions.txt")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, SCATTER_THEN=then, REGION_REPORT=report,
                       RESTORE_REPORT=str(work / "restore.txt"), COPY_PLACEMENT_REPORT=str(work / "copies.txt"),
                       ROUTE_LPF=ROOT + "/tests/cases/route_clock.lpf", ROUTE_CLOCKS="clk")
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8",
                             "--json", netlist, "--placer", "static", "--router", "router2",
                             "--pre-place", "flow/preplace.py",
                             "--pre-route", "tests/cases/scatter_copies.py",
                             "--log", str(work / "pnr.log")],
                            cwd=ROOT, env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return result.returncode, open(report).read() if os.path.exists(report) else ""


def test_scattered_copies_fail_the_check(netlist):
    status, report = place(*netlist, "flow/check_regions.py")
    assert status != 0
    assert "RESULT FAIL" in report
    assert sum(" outside engine" in line for line in report.split("\n")) == 20


def test_restore_brings_them_back_and_the_design_routes(netlist):
    status, report = place(*netlist, "flow/preroute.py")
    assert status == 0
    assert "RESULT PASS: 0 cells outside their region" in report
    assert "moved into their region: 20" in open(str(netlist[0] / "restore.txt")).read()
