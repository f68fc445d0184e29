#!/usr/bin/env python3
# ============================================================================
# check_crossings.py  Routed delay bound of every clock crossing
# ============================================================================
# usage: check_crossings.py <nextpnr report.json> [top-level Verilog]
# nextpnr ignores false paths and does not relate two outputs of one PLL, so
# each crossing is checked here on the worst routed path of its pair of
# clocks. A pair of outputs of one PLL with one divider is a fixed-phase
# transfer, and its limit runs from the launching edge to the next capturing
# edge, from the PLL settings in the top level (rtl/system/readout_top.v
# unless given). Every other crossing is synchronized and is bounded by the
# period of the destination clock. The path delay is the sum of its steps,
# and the clock insertion delays of the two clocks are taken as equal. Hold
# across the fixed-phase transfers is checked by check_hold.py.

import json
import os
import re
import sys

import pll_phase
from check_globals import clock_name

EDGE = re.compile(r"^(posedge|negedge) (.+)$")
BUFFERS = {"DCCA": ("CLKI", "CLKO")}


# ----------------------------------------------------------------------------
# PLL outputs of the top level
# ----------------------------------------------------------------------------

def balanced(text, start):
    """Text inside the parentheses that open at start, and the position after them."""
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:position], position + 1
    raise pll_phase.PllError("unbalanced parentheses")


def connections(block):
    return {name: value.strip().strip('"') for name, value in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", block)}


def instances(text, kind):
    """(name, parameters, ports, attributes) of every instance of one primitive."""
    found = []
    for match in re.finditer(r"\b%s\b" % kind, text):
        position = match.end()
        parameters = {}
        opening = re.match(r"\s*#\s*\(", text[position:])
        if opening:
            block, position = balanced(text, position + opening.end() - 1)
            parameters = connections(block)
        name = re.match(r"\s*(\S+?)\s*\(", text[position:])
        if not name:
            raise pll_phase.PllError("%s without an instance name" % kind)
        block, position = balanced(text, position + name.end() - 1)
        statement = text[text.rfind(";", 0, match.start()) + 1:match.start()]
        attributes = dict(re.findall(r'(\w+)\s*=\s*"([^"]*)"', " ".join(re.findall(r"\(\*(.*?)\*\)", statement, re.S))))
        found.append((name.group(1), parameters, connections(block), attributes))
    return found


def pll_clocks(path):
    """Clock name -> PLL output, following clock buffers."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", text, flags=re.S))
    buffered = {}
    for kind, (source, target) in BUFFERS.items():
        for _, _, ports, _ in instances(text, kind):
            if ports.get(source) and ports.get(target):
                buffered[ports[source]] = ports[target]
    clocks = {}
    plls = instances(text, "EHXPLLL")
    if not plls:
        raise pll_phase.PllError("no EHXPLLL in %s" % path)
    for name, parameters, ports, attributes in plls:
        if "FREQUENCY_PIN_CLKI" not in attributes:
            raise pll_phase.PllError("%s has no FREQUENCY_PIN_CLKI" % name)
        for port, output in pll_phase.outputs(name, parameters, attributes["FREQUENCY_PIN_CLKI"]).items():
            net = ports.get(port)
            if not net:
                continue
            seen = set()
            while net in buffered and net not in seen:
                seen.add(net)
                net = buffered[net]
            clocks[net] = output
    return clocks


# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) not in (2, 3):
        print("usage: check_crossings.py <report.json> [top-level Verilog]")
        sys.exit(1)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    top_level = sys.argv[2] if len(sys.argv) > 2 else os.path.join(root, "rtl/system/readout_top.v")
    try:
        clocks = pll_clocks(top_level)
    except (OSError, pll_phase.PllError) as error:
        print("ERROR PLL settings: %s" % error)
        print("RESULT FAIL: no PLL settings")
        sys.exit(1)

    report = json.load(open(sys.argv[1]))
    fmax = report.get("fmax")
    paths = report.get("critical_paths")
    if not fmax or paths is None:
        print("ERROR report lacks fmax or critical_paths")
        sys.exit(1)
    constraints = {clock_name(name): figures["constraint"] for name, figures in fmax.items()}

    failures = []
    pairs = set()
    for launch in clocks.values():
        for capture in clocks.values():
            if launch is not capture and pll_phase.fixed_phase(launch, capture):
                pairs.add((launch.pll, launch.port, capture.port))
    names = {(output.pll, output.port): name for name, output in clocks.items()}
    for pll, launch_port, capture_port in sorted(pairs):
        launch, capture = clocks[names[(pll, launch_port)]], clocks[names[(pll, capture_port)]]
        if launch_port < capture_port:
            lag = (capture.offset - launch.offset) % (8 * launch.divider) * launch.step_ns
            print("fixed phase, %s: %s %.3f ns behind %s" % (pll, names[(pll, capture_port)], lag, names[(pll, launch_port)]))

    crossings = 0
    print("%-36s %-36s %9s %9s %-6s %s" % ("from", "to", "delay ns", "limit ns", "bound", "result"))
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
            print("%-36s %-36s %9.3f %9s %-6s %s" % (source[:36], destination[:36], delay, "-", "-", "no clock"))
            continue
        if start is None:
            print("%-36s %-36s %9.3f %9s %-6s %s" % (source[:36], destination[:36], delay, "-", "-", "from pad"))
            continue
        launch_clock, capture_clock = clock_name(start.group(2)), clock_name(end.group(2))
        if launch_clock == capture_clock:
            # opposite edges of one clock, which nextpnr times itself
            continue
        if capture_clock not in constraints:
            failures.append("no constraint for %s" % capture_clock)
            continue
        crossings += 1
        period = 1000.0 / constraints[capture_clock]
        launch, capture = clocks.get(launch_clock), clocks.get(capture_clock)
        if pll_phase.fixed_phase(launch, capture) and launch is not capture:
            if abs(capture.period_ns - period) > 1e-3 * period:
                failures.append("%s constrained at %.3f ns, its PLL gives %.3f ns" % (capture_clock, period, capture.period_ns))
            limit, _ = pll_phase.window(launch, start.group(1) == "negedge", capture, end.group(1) == "negedge")
            bound = "phase"
        else:
            limit = period
            bound = "period"
        result = "bounded" if delay < limit else "EXCEEDS"
        if delay >= limit:
            failures.append("%s -> %s %.3f ns of %.3f" % (source, destination, delay, limit))
        print("%-36s %-36s %9.3f %9.3f %-6s %s" % (
            ("%s %s" % (start.group(1), launch_clock))[:36], ("%s %s" % (end.group(1), capture_clock))[:36],
            delay, limit, bound, result))

    if crossings == 0:
        failures.append("no clock crossing in the report")
    print("%d clock crossings checked" % crossings)
    print("RESULT %s" % ("FAIL: " + "; ".join(failures) if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
