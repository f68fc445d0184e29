#!/bin/bash
# ============================================================================
# run_campaign.sh  Upset injection campaign on the transport engine
# ============================================================================
# usage: tests/upset/run_campaign.sh [verilator|icarus]
# settings: SEED, FLOP_RUNS, FLIPS, RAM_RUNS, JOBS
set -uo pipefail

simulator=${1:-verilator}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/upset/campaign-$simulator
seed=${SEED:-1}
flop_runs=${FLOP_RUNS:-24}
flips=${FLIPS:-10}
ram_runs=${RAM_RUNS:-6}
jobs=${JOBS:-8}
rm -rf "$build"
mkdir -p "$build/runs"

# the engine's own file list, without its testbench
paths=$("$root/flow/expand_files.sh" rtl/common/files.f; "$root/flow/expand_files.sh" rtl/transport/files.f)
copy_paths=$("$root/flow/expand_files.sh" rtl/transport/files.f | grep -v transport_engine.v)

# ============================================================================
# Flip-flop list and simulator build
# ============================================================================
/usr/bin/python3 "$root/tests/upset/flop_list.py" "$build/flops.txt" "$root/rtl/include" admission_copy_lean \
    $copy_paths || { echo "flip-flop list failed"; exit 1; }

case $simulator in
    verilator)
        verilator --binary --timing --vpi --public-flat-rw -O2 -Wno-fatal -Wno-lint -Wno-style \
            -Wno-MULTIDRIVEN -I"$root/rtl/include" --top-module tb_engine_upset -Mdir "$build/obj" -o sim \
            -CFLAGS -DUPSET_DPI $paths "$root/tests/upset/tb_engine_upset.v" "$root/sim/vpi/upset.c" \
            > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }
        command="$build/obj/sim"
        limit=300
        ;;
    icarus)
        "$root/sim/vpi/build.sh" "$build/vpi" || exit 1
        iverilog -g2005 -I"$root/rtl/include" -s tb_engine_upset -o "$build/sim.vvp" $paths \
            "$root/tests/upset/tb_engine_upset.v" || exit 1
        command="vvp -n -M $build/vpi -m upset $build/sim.vvp"
        limit=1200
        ;;
    *)
        echo "unknown simulator $simulator"; exit 2 ;;
esac

# ============================================================================
# Run list: name, mode, seed, copy, victim, steady
# ============================================================================
list=$build/runs.txt
{
    echo "clean clean 0 0 0 0"
    echo "steady clean 0 0 0 1"
    echo "control flop3 $seed 0 0 0"
    for ((run = 0; run < flop_runs; run++)); do
        echo "flop$run flop $((seed * 1000 + run)) $((run % 3)) 0 0"
    done
    for ((run = 0; run < ram_runs; run++)); do
        echo "ram1_$run ram1 $((seed * 2000 + run)) 0 0 0"
    done
    for victim in 1 2 3 4; do
        echo "record$victim ram2record $((seed * 3000 + victim)) 0 $victim 1"
    done
    for victim in 3 6; do
        echo "entry$victim ram2entry $((seed * 4000 + victim)) 0 $victim 1"
    done
} > "$list"

run_one() {
    local name=$1 mode=$2 run_seed=$3 copy=$4 victim=$5 steady=$6
    local flips_here=$flips
    [ "$mode" = ram1 ] && flips_here=4
    [ "$mode" = flop3 ] && flips_here=100
    (cd "$build/runs" && timeout "$limit" $command +mode="$mode" +seed="$run_seed" +copy="$copy" \
        +victim="$victim" +steady="$steady" +flips="$flips_here" +flops="$build/flops.txt" \
        +trace="$name.trace" +log="$name.log" > "$name.out" 2>&1)
}
export -f run_one
export build command limit flips

# the clean runs come first, the others are compared with them
run_one clean clean 0 0 0 0 && run_one steady clean 0 0 0 1 || { echo "clean run failed"; exit 1; }
grep -q SUMMARY "$build/runs/clean.out" || { echo "clean run did not finish"; exit 1; }
tail -n +3 "$list" | xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _

# ============================================================================
# Outcomes
# ============================================================================
passed=0
failed=0
declare -A tally
printf '%-9s %-10s %-5s %-5s %-46s %s\n' run mode copy flips injections outcome
while read -r name mode run_seed copy victim steady; do
    [ "$mode" = clean ] && continue
    reference=$build/runs/clean.trace
    [ "$steady" = 1 ] && reference=$build/runs/steady.trace
    outcome=$(/usr/bin/python3 "$root/tests/upset/compare.py" "$mode" "$reference" "$build/runs/$name.trace" \
              "$build/runs/$name.out" "$victim" 2>&1)
    verdict=${outcome%% *}
    count=$(grep -c '^INJECT' "$build/runs/$name.out")
    first=$(grep -v '^#' "$build/runs/$name.log" 2>/dev/null | head -1 | awk '{print $2 "." $4}')
    first=${first##*dut.}
    case $mode in
        flop3) copy=all ;;
        flop)  copy=$(echo abc | cut -c$((copy + 1))) ;;
        *)     copy=- ;;
    esac
    printf '%-9s %-10s %-5s %-5s %-46s %s\n' "$name" "$mode" "$copy" "$count" "${first:--}" "$outcome"
    tally[$mode/$verdict]=$(( ${tally[$mode/$verdict]:-0} + 1 ))

    # expected outcome of each mode
    case $mode/$verdict in
        flop/masked | ram1/corrected | ram1/masked | ram2*/detected | ram2*/overwritten | flop3/unmasked)
            passed=$((passed + 1)) ;;
        *) failed=$((failed + 1)) ;;
    esac
    case $mode/$verdict in
        flop/unmasked | ram1/unmasked | */incomplete | flop3/masked) hard=1 ;;
    esac
done < "$list"

echo
echo "register bits per copy: $(grep -h 'holds' "$build/runs/clean.log" | awk '{print $5}')"
for key in $(printf '%s\n' "${!tally[@]}" | sort); do
    printf '%-24s %d\n' "$key" "${tally[$key]}"
done
echo "$passed passed, $failed failed"
[ "${hard:-0}" = 0 ] && [ "$failed" -eq 0 ]
