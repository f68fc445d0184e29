#!/usr/bin/env python3
# ============================================================================
# timing_summary.py  Clock, hold and utilization summary of a routed run
# ============================================================================
# usage: timing_summary.py <report.json> <hold.txt> [nextpnr log]
# Every clock of the clock plan must be constrained at its frequency in the
# routed report. eth_tx_clk90 and fe_eclk have no register-to-register path
# of their own and no figure in the report, so theirs is read from the
# constraints that the log lists. Every constraint found in either must
# match the plan.

import json
import os
import re
import sys

from check_globals import clock_name

CLOCK_PLAN = {
    "core_clk":             90.0,
    "reg_clk":              50.0,
    "eth_tx_clk":          125.0,
    "eth_tx_clk90":        125.0,
    "rgmii_rxc[0]":        125.0,
    "rgmii_rxc[1]":        125.0,
    "rgmii_rxc[2]":        125.0,
    "rgmii_rxc[3]":        125.0,
    "fe_eclk":             200.0,
    "fe_clk":              100.0,
    "sdram_clk":           100.0,
    "sdram_capture_clk":   100.0,
    # OSCG at the top of its 15 % tolerance, as constrained
    "wdog_clk":              2.8,
}

NO_FIGURE = {"eth_tx_clk90", "fe_eclk"}

CONSTRAINED = re.compile(r"^Info: constraining clock net '([^']+)' to ([0-9.]+) MHz\s*$")


def main():
    report = json.load(open(sys.argv[1]))
    failures = []

    fmax = report.get("fmax")
    utilization = report.get("utilization")
    if not fmax or not utilization:
        print("ERROR report lacks fmax or utilization")
        sys.exit(1)

    print("%-40s %10s %10s %8s" % ("clock", "achieved", "target", "result"))
    for clock, figures in sorted(fmax.items()):
        achieved = figures["achieved"]
        target = figures["constraint"]
        result = "met" if achieved >= target else "MISSED"
        if achieved < target:
            failures.append(clock)
        print("%-40s %10.2f %10.2f %8s" % (clock, achieved, target, result))

    # clock plan
    constrained = {}
    for clock, figures in fmax.items():
        constrained.setdefault(clock_name(clock), []).append(("report", figures["constraint"]))
    log_path = sys.argv[3] if len(sys.argv) > 3 else None
    if log_path:
        if not os.path.exists(log_path):
            print("ERROR no nextpnr log %s" % log_path)
            failures.append("no nextpnr log")
        else:
            for line in open(log_path):
                match = CONSTRAINED.match(line)
                if match:
                    constrained.setdefault(clock_name(match.group(1)), []).append(("log", float(match.group(2))))
    for clock, planned in CLOCK_PLAN.items():
        sources = [source for source, _ in constrained.get(clock, [])]
        if not sources or (clock not in NO_FIGURE and "report" not in sources):
            failures.append("%s absent" % clock)
            print("%-40s %10s %10.2f %8s" % (clock, "-", planned, "ABSENT"))
            continue
        for source, frequency in constrained[clock]:
            if abs(frequency - planned) > 1e-3 * planned:
                failures.append("%s constrained at %.2f MHz in the %s, plan %.2f" % (clock, frequency, source, planned))
                print("%-40s %10s %10.2f %8s" % (clock, "-", frequency, "WRONG"))

    # Hold is read from the report of check_hold.py. A missing report, or
    # one without its result line, fails.
    hold_path = sys.argv[2] if len(sys.argv) > 2 else None
    hold_text = open(hold_path).read() if hold_path and os.path.exists(hold_path) else ""
    hold_result = re.search(r"^HOLD (PASS|FAIL): (.*)$", hold_text, re.M)
    if not hold_result:
        print("hold: not analysed (no hold report)")
        failures.append("hold not analysed")
    else:
        for line in hold_text.splitlines():
            if line.startswith("hold "):
                print(line)
        print("hold: %s, %s" % (hold_result.group(1), hold_result.group(2)))
        if hold_result.group(1) != "PASS":
            failures.append("hold")

    print()
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW", "TRELLIS_IO", "EHXPLLL", "MULT18X18D"):
        if kind in utilization:
            used = utilization[kind]["used"]
            available = utilization[kind]["available"]
            print("%-14s %7d / %7d  %5.1f%%" % (kind, used, available, 100.0 * used / available))

    print("RESULT %s" % ("FAIL: " + ", ".join(failures) if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
