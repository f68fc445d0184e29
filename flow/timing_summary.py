#!/usr/bin/env python3
# ============================================================================
# timing_summary.py  Clock, hold and utilization summary of a routed run
# ============================================================================

import json
import os
import re
import sys

# every clock of the clock plan must appear in the routed report
REQUIRED_CLOCKS = {
    "core_clk": 90.0,
    "reg_clk": 50.0,
    "eth_tx_clk": 125.0,
    "fe_clk": 100.0,
    "sdram_clk": 100.0,
    "rgmii_rxc[0]": 125.0,
    "rgmii_rxc[1]": 125.0,
    "rgmii_rxc[2]": 125.0,
    "rgmii_rxc[3]": 125.0,
}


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

    for wanted in REQUIRED_CLOCKS:
        if not any(wanted in clock for clock in fmax):
            failures.append("%s absent" % wanted)
            print("%-40s %10s %10.2f %8s" % (wanted, "-", REQUIRED_CLOCKS[wanted], "ABSENT"))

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
