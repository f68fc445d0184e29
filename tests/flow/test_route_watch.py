# ============================================================================
# test_route_watch.py  Router2 divergence stop
# ============================================================================

import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
WATCH = os.path.join(ROOT, "flow", "route_watch.py")


def judge(path):
    result = subprocess.run([sys.executable, WATCH, path], stdout=subprocess.PIPE, text=True)
    return result.returncode, result.stdout


def test_rising_overuse_is_diverged():
    status, output = judge(os.path.join(ROOT, "tests", "cases", "router2_diverging.log"))
    assert status == 1
    assert "RESULT DIVERGED: lowest overuse 64135 at iteration 5" in output


def test_bump_on_the_way_down_is_not_diverged():
    status, output = judge(os.path.join(ROOT, "tests", "cases", "router2_converging.log"))
    assert status == 0
    assert "RESULT RUNNING: lowest overuse 0 at iteration 22" in output


def test_log_without_iterations_cannot_be_judged(tmp_path):
    log = tmp_path / "empty.log"
    log.write_text("Info: Routing globals...\n")
    status, output = judge(str(log))
    assert status == 2
    assert "RESULT NONE" in output
