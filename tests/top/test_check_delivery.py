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


def run_check(log):
    return subprocess.run(
        [sys.executable, CHECK, "--expected", os.path.join(CASES, "delivery_expected.hex"),
         os.path.join(CASES, log)], capture_output=True, text=True).returncode


def test_exit_codes():
    for log, code in EXPECTED_CODES.items():
        assert run_check(log) == code, log


if __name__ == "__main__":
    passed = failed = 0
    for log, code in EXPECTED_CODES.items():
        result = run_check(log)
        if result == code:
            passed += 1
        else:
            failed += 1
            print(f"FAIL {log}: exit code {result}, expected {code}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)
