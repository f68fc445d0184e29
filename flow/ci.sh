#!/bin/bash
# ============================================================================
# ci.sh  Continuous-integration stages with a pass/fail summary
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# every yosys run on one thread, as in flow/synth.sh
export YOSYS_MAX_THREADS=1

passed=0
failed=0
missed=()

record() {
    local stage=$1 result=$2 started=$3
    if [ "$result" = 0 ]; then
        passed=$((passed + 1))
        printf '%-10s %-5s %5d s\n' "$stage" pass $(( $(date +%s) - started ))
    else
        failed=$((failed + 1))
        missed+=("$stage")
        printf '%-10s %-5s %5d s\n' "$stage" FAIL $(( $(date +%s) - started ))
        tail -25 "build/ci/$stage.log"
    fi
}

run_stage() {
    local started
    started=$(date +%s)
    make --no-print-directory "$1" > "build/ci/$1.log" 2>&1
    record "$1" $? "$started"
}

# synthesis runs beside the simulations, on its own core
synth_started=$(date +%s)
make --no-print-directory synth > build/ci/synth.log 2>&1 &
synth_job=$!

for stage in lint pytest unit top upset; do
    run_stage "$stage"
done

wait "$synth_job"
record synth $? "$synth_started"

for stage in pack mutation; do
    run_stage "$stage"
done

[ ${#missed[@]} -eq 0 ] || echo "failed stages: ${missed[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
