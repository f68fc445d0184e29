#!/bin/bash
# ============================================================================
# run_tests.sh  Run a list of tests against the listed misses
# ============================================================================
# usage: flow/run_tests.sh <name>=<command> ...
# The tests run side by side (TEST_JOBS at a time). A test named in
# tests/known_misses.txt may fail and is reported as a listed miss; if it
# passes, the list is out of date and the run fails.
set -uo pipefail
cd "$(dirname "$0")/.."

misses=tests/known_misses.txt
jobs=${TEST_JOBS:-8}
mkdir -p build/tests
status=0

# start
names=()
for entry in "$@"; do
    name=${entry%%=*}
    command=${entry#*=}
    names+=("$name")
    rm -f "build/tests/$name.status"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    ( bash -c "$command" > "build/tests/$name.log" 2>&1; echo $? > "build/tests/$name.status" ) &
done
wait

# report in the order given
for name in "${names[@]}"; do
    listed=$(grep -E "^$name[[:space:]]*:" "$misses" 2>/dev/null | head -1)
    log=build/tests/$name.log
    result=$(cat "build/tests/$name.status" 2>/dev/null || echo 1)
    if [ "$result" = 0 ]; then
        if [ -n "$listed" ]; then
            echo "$name: passes but is listed as a miss, update $misses"
            status=1
        else
            echo "$name: pass ($(grep -E '^[0-9]+ passed, [0-9]+ failed' "$log" | tail -1))"
        fi
    else
        if [ -n "$listed" ]; then
            echo "$name: listed miss (${listed#*:})"
        else
            echo "$name: FAIL"
            tail -15 "$log"
            status=1
        fi
    fi
done
exit $status
