#!/usr/bin/env python3
# ============================================================================
# route_watch.py  Router2 divergence stop
# ============================================================================
# usage: route_watch.py <nextpnr.log> [pid]
#
# Router2 has no iteration limit. On the full design its overuse falls for
# four or five iterations and then rises on every iteration (Full-Device
# Place and Route, Section 9), so a run that is bound to fail would hold a
# core for the whole time limit. The routing is stopped once the overuse
# has stayed above its lowest value for DIVERGED_ITERATIONS iterations and
# exceeds it by DIVERGED_MARGIN. Given no pid, the finished log is judged.

import os
import re
import signal
import sys
import time

DIVERGED_ITERATIONS = 4
DIVERGED_MARGIN = 1.25
ITERATION = re.compile(r"iter=(\d+) wires=(\d+) overused=(\d+)")


def judge(text):
    """Return (diverged, lowest, lowest_iteration, last, last_iteration)."""
    counts = [(int(m.group(1)), int(m.group(3))) for m in ITERATION.finditer(text)]
    if not counts:
        return False, None, None, None, None
    lowest_iteration, lowest = min(counts, key=lambda item: (item[1], item[0]))
    last_iteration, last = counts[-1]
    diverged = (lowest > 0 and last_iteration - lowest_iteration >= DIVERGED_ITERATIONS
                and last > DIVERGED_MARGIN * lowest)
    return diverged, lowest, lowest_iteration, last, last_iteration


def report(verdict):
    diverged, lowest, lowest_iteration, last, last_iteration = verdict
    if lowest is None:
        return "RESULT NONE: no router2 iteration in the log"
    return "RESULT %s: lowest overuse %d at iteration %d, %d at iteration %d" % (
        "DIVERGED" if diverged else "RUNNING", lowest, lowest_iteration, last, last_iteration)


def main():
    log = sys.argv[1]
    if len(sys.argv) < 3:
        verdict = judge(open(log).read())
        print(report(verdict))
        if verdict[1] is None:
            return 2
        return 1 if verdict[0] else 0

    pid = int(sys.argv[2])
    while True:
        try:
            os.kill(pid, 0)
        except OSError:
            return 0
        if os.path.exists(log):
            verdict = judge(open(log, errors="replace").read())
            if verdict[0]:
                print(report(verdict), flush=True)
                os.kill(pid, signal.SIGTERM)
                return 1
        time.sleep(10)


if __name__ == "__main__":
    sys.exit(main())
