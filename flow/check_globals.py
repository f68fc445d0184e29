#!/usr/bin/env python3
# ============================================================================
# check_globals.py  Every clock of the clock plan on a primary clock
# ============================================================================

import re
import sys

CLOCKS = [
    "core_clk", "reg_clk", "eth_tx_clk", "eth_tx_clk90", "sdram_clk", "sdram_capture_clk",
    "fe_clk", "wdog_clk", "rgmii_rxc[0]", "rgmii_rxc[1]", "rgmii_rxc[2]", "rgmii_rxc[3]",
]

ROUTED = re.compile(r"^Info:\s+routing clock net (\S+) using global (\d+)\s*$")


def clock_name(net):
    if net.startswith("$glbnet$"):
        net = net[len("$glbnet$"):]
    if net.endswith("$TRELLIS_IO_IN"):
        net = net[:-len("$TRELLIS_IO_IN")]
    return net


def main(path):
    lines = open(path).read().split("\n")
    if not any(line.startswith("Info: Routing globals...") for line in lines):
        print("no global routing section in %s" % path)
        return 1

    routed = {}
    for line in lines:
        match = ROUTED.match(line)
        if match:
            routed[clock_name(match.group(1))] = int(match.group(2))

    failures = 0
    print("%-20s %s" % ("clock", "global"))
    for clock in CLOCKS:
        if clock in routed:
            print("%-20s %d" % (clock, routed[clock]))
        else:
            print("%-20s none" % clock)
            failures += 1
    print("RESULT %s: %d of %d clocks on primary clocks" % (
        "FAIL" if failures else "PASS", len(CLOCKS) - failures, len(CLOCKS)))
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_globals.py nextpnr.log")
    sys.exit(main(sys.argv[1]))
