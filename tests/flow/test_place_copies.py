# ============================================================================
# test_place_copies.py  Engine copies packed into their regions
# ============================================================================

import json
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import tmr_regions


def place(tmp_path, design):
    netlist = str(tmp_path / (design + ".json"))
    subprocess.run(["yosys", "-q", "-p", "read_verilog %s/tests/cases/%s.v; synth_ecp5 -top %s -json %s"
                    % (ROOT, design, design, netlist)], check=True)
    report = tmp_path / "copies.txt"
    placed = tmp_path / "placed.json"
    environment = dict(os.environ, COPY_PLACEMENT_REPORT=str(report))
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8",
                             "--json", netlist, "--placer", "static", "--pre-place", "flow/preplace.py",
                             "--no-route", "--write", str(placed), "--log", str(tmp_path / "place.log")],
                            cwd=ROOT, env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return result.returncode, report.read_text() if report.exists() else "", placed


def test_copies_packed_inside_their_regions(tmp_path):
    status, report, placed = place(tmp_path, "region_copies")
    assert status == 0
    assert "RESULT PASS: 624 of 624 copy cells and 0 engine block RAMs placed" in report

    cells = json.load(open(placed))["modules"]["top"]["cells"]
    checked = 0
    for name, cell in cells.items():
        region = tmr_regions.region_of(name)
        if region is None:
            continue
        x, y = (int(part[1:]) for part in cell["attributes"]["NEXTPNR_BEL"].split("/")[:2])
        x0, y0, x1, y1 = tmr_regions.placement_bounds(*region)
        assert x0 <= x <= x1 and y0 <= y <= y1, name
        checked += 1
    assert checked == 576


def test_chain_wider_than_a_region_fails(tmp_path):
    status, report, placed = place(tmp_path, "region_copies_long_chain")
    assert status != 0
    assert "RESULT FAIL" in report
    assert not placed.exists()
