#!/usr/bin/env python3
# ============================================================================
# trace_steps.py  Cycle table from a rumur counterexample
# ============================================================================
"""Print a rumur error trace of the admission pipeline model as one line per
clock, showing the input, the event in S0 and the pass in every stage.

Generate the model with ``rumur --symmetry-reduction off``, because with
symmetry reduction the slot names of a trace can change from step to step.
The cases in tests/cases/pipeline_*.txt come from::

    rumur --symmetry-reduction off --output v.c formal/admission_pipeline_<name>.m
    cc -O2 -mcx16 -o v v.c -lpthread && ./v -t 1 > v.log
    formal/trace_steps.py v.log > tests/cases/pipeline_<name>.txt
"""

import re
import sys

STAGES = ["S1", "S1R", "S2", "S3", "S4", "W"]


def stage_text(state, name):
    if state.get(f"{name}.valid") != "true":
        return "-"
    text = f"{state.get(f'{name}.kind', '?')} c{state.get(f'{name}.conn', '?')}"
    klass = state.get(f"{name}.class", "Undefined")
    if klass != "Undefined":
        text += f" k{klass}"
    slot = state.get(f"{name}.slot", "Undefined")
    if slot != "Undefined" and state.get(f"{name}.has_slot") == "true":
        text += " s" + slot.rsplit("_", 1)[-1]
    if state.get(f"{name}.stale") == "true":
        text += " STALE"
    return text


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: trace_steps.py <rumur output>")
    lines = open(sys.argv[1]).read().splitlines()
    try:
        start = next(i for i, line in enumerate(lines) if "error trace for the error" in line)
    except StopIteration:
        sys.exit("no error trace in " + sys.argv[1])
    error = next(line.strip() for line in lines[start + 1:] if line.strip())
    state = {}
    rows = []
    rule = None
    for line in lines[start + 2:]:
        if line.startswith("End of the error trace"):
            break
        match = re.match(r'(Startstate \d+|Rule "([^"]+)"(.*)) fired\.', line)
        if match:
            if rule is not None:
                rows.append((rule, dict(state)))
            rule = "reset" if match.group(1).startswith("Startstate") else \
                (match.group(2) + match.group(3).replace(",", "").replace(": ", "=").replace("slot_t_", ""))
            continue
        if ":" in line and not line.startswith(("-", " ", "\t")):
            key, value = line.split(":", 1)
            state[key] = value
    if rule is not None:
        rows.append((rule, dict(state)))
    if not rows:
        sys.exit("error trace has no steps")

    error = re.sub(r"^.*?\.m:[0-9.-]+: ", "", error)
    print("Counterexample: " + error)
    print("The state shown is after each clock. The last clock fails.")
    print()
    scrub = any("scrub.valid" in snapshot for _, snapshot in rows)
    print(f"{'clock':>5}  {'input':<30}{'S0':<16}" + "".join(f"{s:<18}" for s in STAGES)
          + ("scrub outside" if scrub else "").rstrip())
    for cycle, (rule, snapshot) in enumerate(rows):
        cells = [stage_text(snapshot, f"pipe[{i + 1}]") for i in range(len(STAGES))]
        line = f"{cycle:>5}  {rule:<30}{stage_text(snapshot, 's0'):<16}" + "".join(f"{c:<18}" for c in cells)
        if scrub:
            line += stage_text(snapshot, "scrub")
        print(line.rstrip())


if __name__ == "__main__":
    main()
