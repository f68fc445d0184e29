#!/bin/bash
# ============================================================================
# harness_timing.sh  Placed and routed timing of one MAC
# ============================================================================
# usage: [SEEDS="1 2"] [LPF=file] tests/unit/eth_mac/harness_timing.sh [build folder]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/timing/eth_mac_timing}
lpf=${LPF:-$root/tests/unit/eth_mac/eth_mac_timing.lpf}
seeds=${SEEDS:-1 2}
mkdir -p "$build"
cd "$root"

sources=$( (flow/expand_files.sh rtl/common/files.f; flow/expand_files.sh rtl/mac/files.f) | tr "\n" " ")

# Synthesis
export TMPDIR=/tmp
yosys -q -l "$build/yosys.log" -p "
    read_verilog -Irtl/include $sources tests/unit/eth_mac/eth_mac_timing.v
    synth_ecp5 -nowidelut -top eth_mac_timing -run :map_gates
    techmap -map +/techmap.v t:\$alu r:Y_WIDTH<=14 %i
    synth_ecp5 -nowidelut -top eth_mac_timing -run map_gates: -json $build/eth_mac_timing.json
    tee -q -o $build/stat.txt stat
"

# Place and route, one core per seed
for seed in $seeds; do
    rm -f "$build/nextpnr_seed$seed.log" "$build/report_seed$seed.json" "$build/status_seed$seed"
    (
        status=0
        nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static --seed "$seed" \
            --json "$build/eth_mac_timing.json" --lpf "$lpf" \
            --report "$build/report_seed$seed.json" -l "$build/nextpnr_seed$seed.log" \
            > /dev/null 2>&1 || status=$?
        echo "$status" > "$build/status_seed$seed"
    ) &
done
wait

# Post-route figures
# eth_tx_clk90 only clocks the TXC output register and never has a figure.
# nextpnr exits non-zero on a missed clock, so its status alone cannot tell a
# miss from a failed run, and its other errors are looked for in the log.
# The script exits with 2 on a missed target and with 1 on a failed run or a
# missing figure.
python3 - "$build" $seeds <<'PY' | tee "$build/summary.txt"
import os, re, sys

build, seeds = sys.argv[1], sys.argv[2:]
clocks = ["eth_tx_clk", "rgmii_rxc", "core_clk"]
figure = re.compile(r"Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")

broken = False
missed = False
table = {}
for seed in seeds:
    log_path = os.path.join(build, "nextpnr_seed%s.log" % seed)
    text = open(log_path).read() if os.path.exists(log_path) else ""
    if "Program finished normally" not in text or "Routing complete" not in text:
        print("seed %s: nextpnr did not finish" % seed)
        broken = True
    routed = text.split("Routing complete", 1)[-1]
    for line in routed.splitlines():
        if line.startswith("ERROR") and not figure.search(line):
            print("seed %s: %s" % (seed, line))
            broken = True
    found = figure.findall(routed)
    for name, fmax, verdict, target in found:
        name = name.replace("$glbnet$", "").split("$")[0]
        table[(name, seed)] = (fmax, verdict, target)
    status_path = os.path.join(build, "status_seed%s" % seed)
    status = open(status_path).read().strip() if os.path.exists(status_path) else "none"
    if status != "0" and not any(verdict == "FAIL" for _, _, verdict, _ in found):
        print("seed %s: nextpnr exit status %s" % (seed, status))
        broken = True

print("%-12s" % "clock" + "".join("%14s" % ("seed " + seed) for seed in seeds) + "%10s" % "target")
for clock in clocks:
    row = "%-12s" % clock
    target = "-"
    for seed in seeds:
        entry = table.get((clock, seed))
        if not entry:
            row += "%14s" % "none"
            broken = True
            continue
        fmax, verdict, target = entry
        missed = missed or verdict == "FAIL"
        row += "%14s" % (fmax + (" miss" if verdict == "FAIL" else ""))
    print(row + "%10s" % target)

sys.exit(1 if broken else 2 if missed else 0)
PY
