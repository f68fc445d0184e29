#!/usr/bin/env python3
# ============================================================================
# test_check_delivery.py  Good and bad inputs of the delivery check
# ============================================================================
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "cases")
CHECK = os.path.join(HERE, "check_delivery.py")

# log file and the exit code the check must give
EXPECTED_CODES = {
    "delivery_good.txt": 0,
    "delivery_duplicate.txt": 1,
    "delivery_out_of_order.txt": 1,
    "delivery_corrupt.txt": 1,
    "delivery_missing.txt": 1,
    "delivery_wrong_class.txt": 1,
    "delivery_garbled.txt": 2,
    "no_such_log.txt": 2,
}


# cases after a reset: log, window file, new incarnation allowed, links given, exit code
RESET = os.path.join(CASES, "delivery_reset")
RESET_CASES = [
    ("lost_in_window.txt", "window.txt", False, 2, 0),
    ("lost_in_window.txt", None, False, 0, 1),
    ("cut_packet.txt", "window.txt", False, 2, 1),
    ("lost_outside.txt", "window.txt", False, 2, 1),
    ("two_runs.txt", "window_wide.txt", False, 2, 1),
    ("reopened.txt", "window.txt", True, 2, 0),
    ("reopened.txt", "window.txt", False, 2, 1),
    ("lost_in_window.txt", "window.txt", True, 2, 1),
    ("reopened_gap_inside.txt", "window.txt", True, 2, 1),
    ("reopened_back.txt", "window.txt", True, 2, 1),
    ("lost_in_window.txt", "window_conn.txt", False, 2, 1),
    ("unordered_hole.txt", "window_unordered.txt", True, 2, 0),
    ("unordered_hole.txt", "window.txt", True, 2, 1),
    ("unordered_hole.txt", "window_unordered.txt", False, 2, 1),
    ("lost_in_window.txt", "window_garbled.txt", False, 2, 2),
    ("lost_in_window.txt", "window.txt", False, 1, 2),
]


def run_check(log):
    return subprocess.run(
        [sys.executable, CHECK, "--expected", os.path.join(CASES, "delivery_expected.hex"),
         os.path.join(CASES, log)], capture_output=True, text=True).returncode


def run_reset_check(log, window, reopen, links):
    command = [sys.executable, CHECK, "--expected", os.path.join(RESET, "expected.hex")]
    if window:
        command += ["--links"] + [os.path.join(RESET, f"link{link}.hex") for link in range(links)]
        command += ["--window", os.path.join(RESET, window)]
    if reopen:
        command.append("--reopen")
    command.append(os.path.join(RESET, log))
    return subprocess.run(command, capture_output=True, text=True).returncode


def test_exit_codes():
    for log, code in EXPECTED_CODES.items():
        assert run_check(log) == code, log


def test_reset_exit_codes():
    for log, window, reopen, links, code in RESET_CASES:
        assert run_reset_check(log, window, reopen, links) == code, (log, window, reopen, links)


if __name__ == "__main__":
    passed = failed = 0
    for log, window, reopen, links, code in RESET_CASES:
        result = run_reset_check(log, window, reopen, links)
        if result == code:
            passed += 1
        else:
            failed += 1
            print(f"FAIL {log} window={window} reopen={reopen} links={links}: exit code {result}, expected {code}")
    for log, code in EXPECTED_CODES.items():
        result = run_check(log)
        if result == code:
            passed += 1
        else:
            failed += 1
            print(f"FAIL {log}: exit code {result}, expected {code}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)
