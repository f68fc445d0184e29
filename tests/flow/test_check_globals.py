# ============================================================================
# test_check_globals.py  Primary clock check on logged global routing
# ============================================================================

import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHECK = os.path.join(ROOT, "flow", "check_globals.py")


def run(log):
    return subprocess.run([sys.executable, CHECK, log], stdout=subprocess.PIPE, text=True)


def test_every_clock_on_a_global_passes():
    result = run(os.path.join(ROOT, "tests", "cases", "globals_complete.log"))
    assert result.returncode == 0
    assert "RESULT PASS: 12 of 12" in result.stdout


def test_clock_left_to_general_routing_fails():
    result = run(os.path.join(ROOT, "tests", "cases", "globals_missing.log"))
    assert result.returncode == 1
    assert "core_clk             none" in result.stdout


def test_log_without_global_routing_fails(tmp_path):
    log = tmp_path / "nextpnr.log"
    log.write_text("Info: Program finished normally.\n")
    assert run(str(log)).returncode == 1
