#!/usr/bin/env python3
# ============================================================================
# check_rates.py  Offered and delivered rates of a top-level case
# ============================================================================

import argparse
import re
import sys

RATE = re.compile(r"^RATE port=(\d) in_bytes=(\d+) in_MBps=([\d.]+) delivered_bytes=(\d+) delivered_MBps=([\d.]+)\s*$")

# The front-end payload rate of the eight links with 1,024-byte frames
# (Specification, Section 8.1). Both measured rates span the first frames
# and the tail of the run, which costs a few percent, so the bounds are 97%.
STATED_MBPS = 317.2
SHARE = 0.97


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--offered", type=float, default=STATED_MBPS, help="payload rate the case must offer, MB/s")
    arguments = parser.parse_args()

    ports = {}
    for line in open(arguments.log):
        match = RATE.match(line)
        if match:
            ports[int(match.group(1))] = (int(match.group(2)), float(match.group(3)),
                                          int(match.group(4)), float(match.group(5)))
    if sorted(ports) != [0, 1, 2, 3]:
        print("RESULT FAIL: RATE lines found for ports %s, four needed" % sorted(ports))
        return 1

    failures = []
    print("%-6s %12s %12s" % ("port", "offered MB/s", "delivered MB/s"))
    for port, (in_bytes, in_rate, out_bytes, out_rate) in sorted(ports.items()):
        print("%-6d %12.1f %12.1f" % (port, in_rate, out_rate))
        if out_bytes != in_bytes:
            failures.append("port %d delivered %d of %d bytes" % (port, out_bytes, in_bytes))
        if out_rate < SHARE * in_rate:
            failures.append("port %d delivered %.1f MB/s of %.1f offered" % (port, out_rate, in_rate))
    offered = sum(figures[1] for figures in ports.values())
    delivered = sum(figures[3] for figures in ports.values())
    print("%-6s %12.1f %12.1f" % ("total", offered, delivered))
    if offered < SHARE * arguments.offered:
        failures.append("the case offered %.1f MB/s, below %.0f%% of %.1f" % (offered, 100 * SHARE, arguments.offered))

    for failure in failures:
        print(failure)
    print("RESULT %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
