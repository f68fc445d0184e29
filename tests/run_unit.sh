#!/bin/bash
# ============================================================================
# run_unit.sh  Build and run one unit testbench
# ============================================================================
# usage: tests/run_unit.sh <unit> <icarus|verilator> [build folder]
set -euo pipefail

unit=$1
simulator=$2
root=$(cd "$(dirname "$0")/.." && pwd)
build=${3:-$root/build/unit/$unit-$simulator}
list=$root/tests/unit/$unit/files.f

# expand nested lists, paths relative to the repository root
expand() {
    while read -r line; do
        line=${line%%#*}
        [ -z "${line// }" ] && continue
        case $line in
            *.f) expand < "$root/$line" ;;
            *)   echo "$root/$line" ;;
        esac
    done
}

[ -f "$list" ] || { echo "no file list $list"; exit 2; }
mkdir -p "$build"
sources=$(expand < "$list")
top=tb_$unit
log=$build/run.log

case $simulator in
    icarus)
        iverilog -g2005 -I"$root/rtl/include" -s "$top" -o "$build/sim.vvp" $sources
        (cd "$build" && timeout 900 vvp -n sim.vvp) | tee "$log"
        ;;
    verilator)
        verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
            -I"$root/rtl/include" --top-module "$top" -Mdir "$build/obj" -o sim $sources > "$build/build.log" 2>&1 \
            || { tail -30 "$build/build.log"; exit 1; }
        (cd "$build" && timeout 900 ./obj/sim) | tee "$log"
        ;;
    *)
        echo "unknown simulator $simulator"; exit 2 ;;
esac

# the last line must be "<N> passed, 0 failed" with N > 0
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$log" | tail -1 || true)
[ -n "$summary" ] || { echo "$unit/$simulator: no summary line"; exit 1; }
passed=${summary%% passed*}
failed=${summary#*, }; failed=${failed%% failed*}
[ "$passed" -gt 0 ] && [ "$failed" -eq 0 ] || { echo "$unit/$simulator: $summary"; exit 1; }
echo "$unit/$simulator: $summary"
