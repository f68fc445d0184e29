#!/usr/bin/env python3
# ============================================================================
# check_crossings.py  Routed delay bound of every clock crossing
# ============================================================================
# usage: check_crossings.py <nextpnr report.json>
# nextpnr ignores false paths, so each crossing is checked here: the worst
# routed path of every pair of clocks must be shorter than the period of the
# destination clock.

import json
import re
import sys

EDGE = re.compile(r"^(posedge|negedge) (.+)$")


def main():
    report = json.load(open(sys.argv[1]))
    fmax = report.get("fmax")
    paths = report.get("critical_paths")
    if not fmax or paths is None:
        print("ERROR report lacks fmax or critical_paths")
        sys.exit(1)

    failures = []
    crossings = 0
    print("%-44s %-44s %9s %9s %s" % ("from", "to", "delay ns", "limit ns", "result"))
    for path in paths:
        source, destination = path.get("from"), path.get("to")
        if source is None or destination is None or "path" not in path:
            failures.append("unparsed entry")
            continue
        if source == destination:
            continue
        delay = sum(step["delay"] for step in path["path"])
        start, end = EDGE.match(source), EDGE.match(destination)
        if end is None:
            # paths to pads or asynchronous inputs have no destination clock
            print("%-44s %-44s %9.3f %9s %s" % (source[:44], destination[:44], delay, "-", "no clock"))
            continue
        if start is None:
            print("%-44s %-44s %9.3f %9s %s" % (source[:44], destination[:44], delay, "-", "from pad"))
            continue
        clock = end.group(2)
        if clock not in fmax:
            failures.append("no constraint for %s" % clock)
            continue
        crossings += 1
        limit = 1000.0 / fmax[clock]["constraint"]
        result = "bounded" if delay < limit else "EXCEEDS"
        if delay >= limit:
            failures.append("%s -> %s" % (source, destination))
        print("%-44s %-44s %9.3f %9.3f %s" % (start.group(2)[:44], clock[:44], delay, limit, result))

    if crossings == 0:
        failures.append("no clock crossing in the report")
    print("%d clock crossings checked" % crossings)
    print("RESULT %s" % ("FAIL: " + "; ".join(failures) if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
