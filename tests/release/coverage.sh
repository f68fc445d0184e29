#!/bin/bash
# ============================================================================
# coverage.sh  Line coverage of the RTL by the top-level short case
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/release/coverage
source "$root/tests/release/case_common.sh"

for tool in verilator verilator_coverage /usr/bin/python3; do
    command -v $tool > /dev/null || { echo "coverage: FAIL, $tool not found"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"
cd "$work" || exit 1

# ============================================================================
# Stimulus of the short case
# ============================================================================
case_settings short || { echo "coverage: FAIL, no short case"; exit 1; }
make_stimulus "$work" $stimulus || { echo "coverage: FAIL, stimulus"; exit 1; }
if [ -n "$starve" ]; then
    conn=$(starved_connection "$work" "$starve")
    [ -n "$conn" ] || { echo "coverage: FAIL, no connection to starve on port $starve"; exit 1; }
    plusargs="$plusargs +starve_conn=$conn"
fi

# ============================================================================
# Build
# ============================================================================
design=$(design_sources) || { echo "coverage: FAIL, design file list"; exit 1; }
sources="$design $(bench_sources) $root/tests/top/tb_readout_top.v"
for file in $sources; do
    [ -f "$file" ] || { echo "coverage: FAIL, source $file missing"; exit 1; }
done

verilator --binary --timing -O2 -j 15 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-DEFPARAM --timescale 1ns/1ps --coverage-line \
    -I"$root/rtl/include" --top-module tb_readout_top -GSDRAM_PAGES=$pages \
    -Mdir "$work/obj" -o sim $sources > build.log 2>&1 \
    || { tail -30 build.log; echo "coverage: FAIL, verilator build"; exit 1; }

# ============================================================================
# Run
# ============================================================================
# Instrumented code runs slower than the runner's build, so the case gets
# twice its wall-clock limit.
timeout $((2 * limit)) obj/sim $plusargs +verilator+coverage+file+coverage.dat > sim.log 2>&1
status=$?
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' sim.log | tail -1)
echo "testbench: ${summary:-no summary line}, exit status $status"
[ $status -eq 0 ] || { tail -20 sim.log; echo "coverage: FAIL, simulation exit status $status"; exit 1; }
case $summary in
    *" passed, 0 failed") ;;
    *) echo "coverage: FAIL, the short case did not pass"; exit 1 ;;
esac

# ============================================================================
# Report
# ============================================================================
[ -s coverage.dat ] || { echo "coverage: FAIL, coverage.dat not written"; exit 1; }
verilator_coverage --write-info coverage.info coverage.dat > report.log 2>&1 \
    || { cat report.log; echo "coverage: FAIL, verilator_coverage"; exit 1; }

/usr/bin/python3 "$root/tests/release/line_coverage.py" --root "$root" --minimum 90 coverage.info \
    | tee line_coverage.txt
[ "${PIPESTATUS[0]}" -eq 0 ] || { echo "coverage: FAIL"; exit 1; }
echo "coverage: PASS"
