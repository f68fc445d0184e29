# ============================================================================
# test_run_tests.py  Listed misses matched on their failing checks
# ============================================================================

import os
import shlex
import shutil
import subprocess

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


def case(*lines, status=1):
    text = "; ".join("echo %s" % shlex.quote(line) for line in lines)
    return "%s; exit %d" % (text, status)


REFRESH = case("PASS delivery", "FAIL sdram refresh interval exceeded at 212.40 us on channel 0",
               "1 passed, 1 failed")
REFRESH_AND_PROTOCOL = case("PASS delivery", "FAIL sdram refresh interval exceeded at 212.40 us on channel 0",
                            "FAIL sdram protocol: write to a bank without an open row on channel 1",
                            "1 passed, 2 failed")
PORTS_DOWN = case("FAIL eth_rx held in reset for 100 us after the reg reset",
                  "FAIL port 1 down after the reg reset", "FAIL port 3 down after the reg reset",
                  "3 passed, 3 failed")
CRASH = case("build done after 31 s", "Segmentation fault", status=139)
PASSING = case("PASS delivery", "1 passed, 0 failed", status=0)

SDRAM_MISS = """reset_sdram: no refresh during the initialization after an sdram reset
reset_sdram fails: ^sdram refresh interval exceeded
"""
REG_MISS = """reset_reg: every clock monitor restarts with its clock lost after a reg reset
reset_reg fails: ^eth_rx held in reset for [0-9]+ us
reset_reg fails: ^port [0-3] down after the reg reset$
"""


def run_tests(tmp_path, misses, *tests):
    tree = tmp_path / "tree"
    shutil.copytree(os.path.join(ROOT, "flow"), tree / "flow")
    (tree / "tests").mkdir()
    (tree / "tests" / "known_misses.txt").write_text("# listed misses\n" + misses)
    arguments = ["%s=%s" % test for test in tests]
    return subprocess.run(["bash", str(tree / "flow" / "run_tests.sh")] + arguments,
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=60)


# ============================================================================
# Listed misses
# ============================================================================
def test_miss_on_its_own_check_is_shown_and_passes(tmp_path):
    result = run_tests(tmp_path, SDRAM_MISS, ("reset_sdram", REFRESH), ("short", PASSING))
    assert result.returncode == 0, result.stdout
    assert "sdram refresh interval exceeded at 212.40 us on channel 0" in result.stdout


def test_miss_with_several_patterns_passes(tmp_path):
    result = run_tests(tmp_path, SDRAM_MISS + REG_MISS, ("reset_sdram", REFRESH), ("reset_reg", PORTS_DOWN))
    assert result.returncode == 0, result.stdout
    for line in ("eth_rx held in reset for 100 us", "port 1 down", "port 3 down"):
        assert line in result.stdout


def test_miss_with_another_failing_check_fails(tmp_path):
    result = run_tests(tmp_path, SDRAM_MISS, ("reset_sdram", REFRESH_AND_PROTOCOL))
    assert result.returncode != 0, result.stdout


def test_miss_without_its_failing_check_fails(tmp_path):
    protocol_only = case("FAIL sdram protocol: write to a bank without an open row on channel 1",
                         "1 passed, 1 failed")
    result = run_tests(tmp_path, SDRAM_MISS, ("reset_sdram", protocol_only))
    assert result.returncode != 0, result.stdout


def test_miss_with_a_pattern_unmatched_fails(tmp_path):
    held_only = case("FAIL eth_rx held in reset for 100 us after the reg reset", "5 passed, 1 failed")
    result = run_tests(tmp_path, REG_MISS, ("reset_reg", held_only))
    assert result.returncode != 0, result.stdout


def test_miss_that_crashes_fails(tmp_path):
    result = run_tests(tmp_path, SDRAM_MISS, ("reset_sdram", CRASH))
    assert result.returncode != 0, result.stdout


def test_patterns_of_another_test_do_not_excuse(tmp_path):
    result = run_tests(tmp_path, SDRAM_MISS + REG_MISS, ("reset_sdram", PORTS_DOWN), ("reset_reg", PORTS_DOWN))
    assert result.returncode != 0, result.stdout


def test_miss_without_patterns_fails(tmp_path):
    result = run_tests(tmp_path, "reset_sdram: no refresh during the initialization after an sdram reset\n",
                       ("reset_sdram", REFRESH))
    assert result.returncode != 0, result.stdout


def test_listed_test_that_passes_fails(tmp_path):
    result = run_tests(tmp_path, SDRAM_MISS, ("reset_sdram", PASSING))
    assert result.returncode != 0, result.stdout


# ============================================================================
# Tests not listed
# ============================================================================
def test_unlisted_failure_fails(tmp_path):
    result = run_tests(tmp_path, SDRAM_MISS, ("reset_core", REFRESH), ("short", PASSING))
    assert result.returncode != 0, result.stdout


def test_unlisted_passes(tmp_path):
    result = run_tests(tmp_path, SDRAM_MISS, ("short", PASSING), ("stall", PASSING))
    assert result.returncode == 0, result.stdout
