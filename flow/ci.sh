#!/bin/bash
# ============================================================================
# ci.sh  Continuous-integration stages with a pass/fail summary
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
missed=()

for stage in lint pytest unit top upset synth pack mutation; do
    started=$(date +%s)
    if make --no-print-directory "$stage" > "build/ci/$stage.log" 2>&1; then
        passed=$((passed + 1))
        result=pass
    else
        failed=$((failed + 1))
        missed+=("$stage")
        result=FAIL
    fi
    printf '%-10s %-5s %5d s\n' "$stage" "$result" $(( $(date +%s) - started ))
    [ "$result" = pass ] || tail -25 "build/ci/$stage.log"
done

[ ${#missed[@]} -eq 0 ] || echo "failed stages: ${missed[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
