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

# Seeds come from UNIT_SEEDS or the unit's seeds file, one run each.
# Without either the bench runs once on its own constants.
seeds=$(echo ${UNIT_SEEDS:-$(cat "$root/tests/unit/$unit/seeds" 2>/dev/null || true)})
seeds=${seeds:-none}
for seed in $seeds; do
    case $seed in
        none) ;;
        ''|*[!0-9]*) echo "$unit: seed $seed is not a number"; exit 2 ;;
    esac
done

case $simulator in
    icarus)
        iverilog -g2005 -I"$root/rtl/include" -s "$top" -o "$build/sim.vvp" $sources
        simulate() { (cd "$build" && timeout 900 vvp -n sim.vvp "$@"); }
        ;;
    verilator)
        verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
            -I"$root/rtl/include" --top-module "$top" -Mdir "$build/obj" -o sim $sources > "$build/build.log" 2>&1 \
            || { tail -30 "$build/build.log"; exit 1; }
        simulate() { (cd "$build" && timeout 900 ./obj/sim "$@"); }
        ;;
    *)
        echo "unknown simulator $simulator"; exit 2 ;;
esac

# Every run must end with "<N> passed, 0 failed" and N > 0. A seeded run
# must also show its seed, so a bench that ignores +seed cannot pass.
total_passed=0
total_failed=0
status=0
for seed in $seeds; do
    if [ "$seed" = none ]; then
        log=$build/run.log
        simulate | tee "$log" || status=1
    else
        log=$build/run-seed$seed.log
        simulate "+seed=$seed" | tee "$log" || status=1
        if ! grep -qx "seed $seed" "$log"; then
            echo "$unit/$simulator: the bench did not take seed $seed"
            status=1
        fi
    fi
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$log" | tail -1 || true)
    if [ -z "$summary" ]; then
        echo "$unit/$simulator: no summary line for seed $seed"
        status=1
        continue
    fi
    passed=${summary%% passed*}
    failed=${summary#*, }; failed=${failed%% failed*}
    [ "$passed" -gt 0 ] && [ "$failed" -eq 0 ] || status=1
    total_passed=$((total_passed + passed))
    total_failed=$((total_failed + failed))
done

summary="$total_passed passed, $total_failed failed"
[ "$seeds" = none ] || { echo "seeds $seeds"; echo "$summary"; }
[ "$status" -eq 0 ] || { echo "$unit/$simulator: $summary"; exit 1; }
echo "$unit/$simulator: $summary"
