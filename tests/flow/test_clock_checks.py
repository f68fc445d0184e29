# ============================================================================
# test_clock_checks.py  Crossing bounds and clock plan checks
# ============================================================================

import json
import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
LPF = os.path.join(ROOT, "constraints", "readout_top.lpf")

CLOCK_PLAN = {
    "core_clk":          90.0,
    "reg_clk":           50.0,
    "eth_tx_clk":       125.0,
    "eth_tx_clk90":     125.0,
    "sdram_clk":        100.0,
    "sdram_capture_clk": 100.0,
    "fe_eclk":          200.0,
    "fe_clk":           100.0,
    "wdog_clk":           2.8,
    "rgmii_rxc[0]":     125.0,
    "rgmii_rxc[1]":     125.0,
    "rgmii_rxc[2]":     125.0,
    "rgmii_rxc[3]":     125.0,
}

# worst path of each clock pair
PATHS = [
    ("posedge core_clk",          "posedge core_clk",          10.4),
    ("posedge reg_clk",           "posedge core_clk",           1.6),
    ("posedge core_clk",          "posedge sdram_clk",          4.1),
    ("posedge sdram_clk",         "posedge core_clk",           3.6),
    ("posedge sdram_capture_clk", "negedge sdram_clk",          2.1),
    ("posedge sdram_clk",         "posedge sdram_capture_clk",  1.9),
    ("posedge wdog_clk",          "posedge reg_clk",            2.4),
    ("posedge rgmii_rxc[0]",      "posedge eth_tx_clk",         4.9),
]


def run(*arguments):
    return subprocess.run([sys.executable] + [str(argument) for argument in arguments],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=60)


# ============================================================================
# Synthetic routed report
# ============================================================================
# nextpnr renames the clocks that it promotes to a global network itself, as
# its log of the full design shows. The clocks with a DCCA of their own keep
# their names.
def net_name(clock):
    if clock.startswith("rgmii_rxc["):
        return "$glbnet$%s$TRELLIS_IO_IN" % clock
    if clock in ("core_clk", "eth_tx_clk", "fe_clk", "sdram_clk"):
        return "$glbnet$" + clock
    return clock


def event_name(event):
    edge, clock = event.split()
    return "%s %s" % (edge, net_name(clock))


def cell_of(event):
    return re.sub(r"\W", "_", event.split()[1]) + "_reg"


def critical_path(source, destination, delay):
    fixed = [("clk-to-q", 0.5), ("logic", 0.4), ("setup", 0.1)]
    routing = (delay - sum(step[1] for step in fixed)) / 2
    steps = [fixed[0], ("routing", routing), fixed[1], ("routing", routing), fixed[2]]
    path = []
    for index, (kind, step_delay) in enumerate(steps):
        entry = {"type": kind,
                 "from": {"cell": cell_of(source), "port": "Q", "loc": [20 + index, 40]},
                 "to": {"cell": cell_of(destination), "port": "DI0", "loc": [21 + index, 40]},
                 "delay": step_delay}
        if kind == "routing":
            entry["net"] = "%s_net%d" % (cell_of(source), index)
        path.append(entry)
    return {"from": event_name(source), "to": event_name(destination), "path": path}


def report(paths=PATHS, absent=()):
    fmax = {net_name(clock): {"achieved": target * 1.05, "constraint": target}
            for clock, target in CLOCK_PLAN.items() if clock not in absent}
    kept = [entry for entry in paths
            if not any(event.split()[1] in absent for event in entry[:2])]
    return {
        "utilization": {
            "TRELLIS_COMB": {"used": 65863, "available": 83640},
            "TRELLIS_FF":   {"used": 41210, "available": 83640},
            "DP16KD":       {"used": 152,   "available": 208},
            "TRELLIS_RAMW": {"used": 1480,  "available": 10455},
            "TRELLIS_IO":   {"used": 202,   "available": 365},
            "EHXPLLL":      {"used": 3,     "available": 4},
        },
        "fmax": fmax,
        "critical_paths": [critical_path(*entry) for entry in kept],
    }


def write_report(tmp_path, content):
    path = tmp_path / "report.json"
    path.write_text(json.dumps(content, indent=1))
    return path


def with_path(source, destination, delay):
    return [entry for entry in PATHS if entry[:2] != (source, destination)] + [(source, destination, delay)]


# ============================================================================
# check_crossings.py
# ============================================================================
def test_crossings_within_bounds_pass(tmp_path):
    result = run(os.path.join(ROOT, "flow", "check_crossings.py"), write_report(tmp_path, report()))
    assert result.returncode == 0, result.stdout
    assert "RESULT PASS" in result.stdout


# The capture clock is CLKOS of the SDRAM PLL, 7.5 ns behind CLKOP
# (sdram_clk). Write data goes from a rising edge of sdram_clk to the capture
# clock and read data from the capture clock to the falling edge of sdram_clk,
# 7.5 ns each. The two other edge pairs leave 2.5 ns.
@pytest.mark.parametrize("source, destination, delay, bounded", [
    ("posedge sdram_clk",         "posedge sdram_capture_clk", 7.0, True),
    ("posedge sdram_clk",         "posedge sdram_capture_clk", 8.0, False),
    ("posedge sdram_clk",         "posedge sdram_capture_clk", 9.9, False),
    ("posedge sdram_capture_clk", "negedge sdram_clk",         7.0, True),
    ("posedge sdram_capture_clk", "negedge sdram_clk",         8.0, False),
    ("posedge sdram_capture_clk", "negedge sdram_clk",         9.9, False),
    ("posedge sdram_capture_clk", "posedge sdram_clk",         2.1, True),
    ("posedge sdram_capture_clk", "posedge sdram_clk",         3.0, False),
    ("posedge sdram_capture_clk", "posedge sdram_clk",         8.0, False),
    ("negedge sdram_clk",         "posedge sdram_capture_clk", 1.9, True),
    ("negedge sdram_clk",         "posedge sdram_capture_clk", 3.0, False),
    ("negedge sdram_clk",         "posedge sdram_capture_clk", 8.0, False),
    ("posedge core_clk",          "posedge sdram_clk",        10.5, False),
])
def test_crossing_limit(tmp_path, source, destination, delay, bounded):
    content = report(with_path(source, destination, delay))
    result = run(os.path.join(ROOT, "flow", "check_crossings.py"), write_report(tmp_path, content))
    if bounded:
        assert result.returncode == 0, result.stdout
        assert "RESULT PASS" in result.stdout
    else:
        assert result.returncode != 0, result.stdout
        assert not re.search(r"^RESULT PASS", result.stdout, re.M)


# ============================================================================
# timing_summary.py
# ============================================================================
def summarize(tmp_path, content):
    hold = tmp_path / "hold.txt"
    hold.write_text("".join("hold %-32s worst slack %6d ps at %s_reg.DI0\n" % (clock, 120, re.sub(r"\W", "_", clock))
                            for clock in sorted(content["fmax"]))
                    + "HOLD PASS: 91234 clocked inputs checked, 0 with negative slack\n")
    return run(os.path.join(ROOT, "flow", "timing_summary.py"), write_report(tmp_path, content), hold)


def test_summary_of_every_clock_passes(tmp_path):
    result = summarize(tmp_path, report())
    assert result.returncode == 0, result.stdout
    assert "RESULT PASS" in result.stdout


@pytest.mark.parametrize("clock", ["eth_tx_clk90", "sdram_capture_clk", "wdog_clk", "fe_eclk",
                                   "eth_tx_clk", "core_clk"])
def test_summary_without_a_plan_clock_fails(tmp_path, clock):
    result = summarize(tmp_path, report(absent=(clock,)))
    assert result.returncode != 0, result.stdout
    assert not re.search(r"^RESULT PASS", result.stdout, re.M)


# ============================================================================
# check_lpf.py
# ============================================================================
# The netlist holds exactly the ports that the project's constraints locate.
def netlist_of(lpf_text):
    widths = {}
    for name in re.findall(r'LOCATE\s+COMP\s+"([^"]+)"', lpf_text):
        vector = re.match(r"^(.+)\[(\d+)\]$", name)
        if vector:
            widths[vector.group(1)] = max(widths.get(vector.group(1), 0), int(vector.group(2)) + 1)
        else:
            widths[name] = 1
    ports = {}
    bit = 2
    for name, width in widths.items():
        ports[name] = {"direction": "inout", "bits": list(range(bit, bit + width))}
        bit += width
    return {"modules": {"readout_top": {"ports": ports}}}


def check_constraints(tmp_path, lpf_text):
    netlist = tmp_path / "readout_top.json"
    netlist.write_text(json.dumps(netlist_of(lpf_text)))
    constraints = tmp_path / "readout_top.lpf"
    constraints.write_text(lpf_text)
    return run(os.path.join(ROOT, "flow", "check_lpf.py"), netlist, constraints)


def frequency_line(clock):
    return re.compile(r'^FREQUENCY\s+(?:NET|PORT)\s+"%s"\s+([\d.]+)\s*MHz;.*\n' % re.escape(clock), re.M)


def test_project_constraints_pass(tmp_path):
    result = check_constraints(tmp_path, open(LPF).read())
    assert result.returncode == 0, result.stdout
    assert "RESULT PASS" in result.stdout


@pytest.mark.parametrize("clock", ["eth_tx_clk90", "sdram_capture_clk", "wdog_clk", "core_clk"])
def test_missing_clock_constraint_fails(tmp_path, clock):
    text, count = frequency_line(clock).subn("", open(LPF).read())
    assert count == 1
    result = check_constraints(tmp_path, text)
    assert result.returncode != 0, result.stdout
    assert not re.search(r"^RESULT PASS", result.stdout, re.M)


@pytest.mark.parametrize("clock", ["eth_tx_clk90", "sdram_capture_clk", "wdog_clk", "core_clk"])
def test_halved_clock_constraint_fails(tmp_path, clock):
    def halve(match):
        value = match.group(1)
        return match.group(0).replace(value + " MHz", "%g MHz" % (float(value) / 2))

    original = open(LPF).read()
    text, count = frequency_line(clock).subn(halve, original)
    assert count == 1 and text != original
    result = check_constraints(tmp_path, text)
    assert result.returncode != 0, result.stdout
    assert not re.search(r"^RESULT PASS", result.stdout, re.M)
