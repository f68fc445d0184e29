# ============================================================================
# test_route_stage.py  Routing of a placed netlist read back
# ============================================================================

import json
import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
DEVICE = ["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8"]


@pytest.fixture(scope="module")
def placed(tmp_path_factory):
    work = tmp_path_factory.mktemp("route")
    netlist = str(work / "pipeline.json")
    subprocess.run(["yosys", "-q", "-p", "read_verilog %s/tests/cases/hold_pipeline.v; "
                    "synth_ecp5 -top hold_pipeline -json %s" % (ROOT, netlist)], check=True)
    placed_netlist = str(work / "placed.json")
    subprocess.run(DEVICE + ["--freq", "100", "--json", netlist, "--no-route", "--write", placed_netlist,
                             "--log", str(work / "place.log")],
                   check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    route_netlist = str(work / "placed_route.json")
    result = subprocess.run([sys.executable, ROOT + "/flow/route_settings.py", placed_netlist, route_netlist],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    assert result.returncode == 0, result.stdout
    return work, placed_netlist, route_netlist


def route(work, netlist, clocks):
    log = str(work / ("route-%s.log" % clocks.replace(",", "-")))
    environment = dict(os.environ, ROUTE_LPF=ROOT + "/tests/cases/route_clock.lpf", ROUTE_CLOCKS=clocks)
    result = subprocess.run(DEVICE + ["--json", netlist, "--no-place", "--pre-route", ROOT + "/flow/route_clocks.py",
                                      "--write", str(work / "routed.json"), "--log", log],
                            cwd=ROOT, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, open(log).read() + result.stdout


def test_settings_rewritten(placed):
    work, placed_netlist, route_netlist = placed
    settings = open(route_netlist).read(4000)
    assert '"router": "router2"' in settings
    assert '"timing_driven": "%s"' % ("0" * 32) in settings
    assert '"timing_driven": "%s"' % ("0" * 31 + "1") in open(placed_netlist).read(4000)


def test_placement_kept_and_routed_with_clock(placed):
    work, placed_netlist, route_netlist = placed
    status, log = route(work, route_netlist, "clk")
    assert status == 0
    assert "Running router2..." in log
    assert re.search(r"constraining clock net '\$glbnet\$clk\S*' to 100.00 MHz", log)
    assert re.search(r"Max frequency for clock '\$glbnet\$clk\S*': [0-9.]+ MHz \(PASS at 100.00 MHz\)", log)
    assert "Running main analytical placer" not in log


def test_missing_clock_fails(placed):
    work, placed_netlist, route_netlist = placed
    status, log = route(work, route_netlist, "clk,core_clk")
    assert status != 0
    assert "no buffered net for core_clk" in log


def test_netlist_without_settings_fails(tmp_path):
    netlist = tmp_path / "bare.json"
    netlist.write_text('{"modules": {"top": {"attributes": {}}}}\n')
    result = subprocess.run([sys.executable, ROOT + "/flow/route_settings.py", str(netlist), str(tmp_path / "out.json")],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    assert result.returncode != 0
    assert "no settings block" in result.stdout


def test_clock_only_buffers_renamed_to_be_served_last(tmp_path):
    netlist = tmp_path / "buffers.json"
    netlist.write_text(json.dumps({"modules": {"top": {
        "settings": {"router": "router1", "timing_driven": "0" * 31 + "1"},
        "cells": {"$gbuf$core_clk": {"type": "DCCA"}, "reg_clk_buffer": {"type": "DCCA"},
                  "counter": {"type": "TRELLIS_FF"}}}}}))
    result = subprocess.run([sys.executable, ROOT + "/flow/route_settings.py", str(netlist), str(tmp_path / "out.json")],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    assert result.returncode == 0, result.stdout
    cells = json.load(open(tmp_path / "out.json"))["modules"]["top"]["cells"]
    assert sorted(cells) == ["!reg_clk_buffer", "$gbuf$core_clk", "counter"]
