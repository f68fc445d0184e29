#!/bin/bash
# ============================================================================
# run_tests.sh  Run a list of tests against the listed misses
# ============================================================================
# usage: flow/run_tests.sh <name>=<command> ...
# The tests run side by side (TEST_JOBS at a time). A test named in
# tests/known_misses.txt is reported as a listed miss only when it fails on
# its listed checks alone. Its log must hold at least one line that starts
# with "FAIL ", every such line must match one of its "fails:" patterns and
# every pattern must match such a line. Where the log has summary lines
# "<N> passed, <M> failed", M of the last must equal the number of FAIL
# lines. Any other failure, a listed test that passes and a listed test
# without patterns fail the run.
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
    log=build/tests/$name.log
    result=$(cat "build/tests/$name.status" 2>/dev/null || echo 1)
    reason=$(awk -v name="$name" '/^#/ { next } { head = $0; sub(/:.*/, "", head); sub(/[ \t]+$/, "", head) }
                                  head == name { sub(/^[^:]*:[ \t]*/, ""); print; exit }' "$misses" 2>/dev/null)
    mapfile -t patterns < <(awk -v name="$name" '/^#/ { next } { head = $0; sub(/:.*/, "", head); sub(/[ \t]+$/, "", head) }
                                  head == name " fails" { sub(/^[^:]*:[ \t]*/, ""); print }' "$misses" 2>/dev/null)
    mapfile -t failing < <(sed -n 's/^FAIL //p' "$log" 2>/dev/null)

    if [ -z "$reason" ] && [ ${#patterns[@]} -eq 0 ]; then
        if [ "$result" = 0 ]; then
            echo "$name: pass ($(grep -E '^[0-9]+ passed, [0-9]+ failed' "$log" | tail -1))"
        else
            echo "$name: FAIL"
            tail -15 "$log"
            status=1
        fi
        continue
    fi

    if [ "$result" = 0 ]; then
        echo "$name: passes but is listed as a miss, update $misses"
        status=1
        continue
    fi

    # each failing check against the patterns, and each pattern against them
    problems=()
    [ -n "$reason" ] || problems+=("no \"$name: <reason>\" line in $misses")
    [ ${#patterns[@]} -gt 0 ] || problems+=("no \"$name fails: <pattern>\" line in $misses")
    [ ${#failing[@]} -gt 0 ] || problems+=("no line starting with \"FAIL \" in its log")
    for pattern in "${patterns[@]}"; do
        grep -Eq -e "$pattern" <<< "" 2>/dev/null
        [ $? -eq 2 ] && problems+=("pattern is not an extended regular expression: $pattern")
    done
    unlisted=()
    for line in "${failing[@]}"; do
        matched=0
        for pattern in "${patterns[@]}"; do
            grep -Eq -e "$pattern" <<< "$line" 2>/dev/null && { matched=1; break; }
        done
        [ $matched = 1 ] || unlisted+=("$line")
    done
    for pattern in "${patterns[@]}"; do
        matched=0
        for line in "${failing[@]}"; do
            grep -Eq -e "$pattern" <<< "$line" 2>/dev/null && { matched=1; break; }
        done
        [ $matched = 1 ] || problems+=("listed check not among the failures: $pattern")
    done
    [ ${#unlisted[@]} -eq 0 ] || problems+=("failing checks outside the listed miss: ${#unlisted[@]}")
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$log" 2>/dev/null | tail -1)
    if [ -n "$summary" ]; then
        counted=${summary#*, }; counted=${counted%% failed*}
        [ "$counted" -eq ${#failing[@]} ] || problems+=("$counted failed in its summary, ${#failing[@]} FAIL lines")
    fi

    if [ ${#problems[@]} -eq 0 ]; then
        echo "$name: listed miss ($reason)"
    else
        echo "$name: FAIL, listed miss does not account for the failure"
        printf '    %s\n' "${problems[@]}"
        status=1
    fi
    for line in "${failing[@]}"; do
        listed=listed
        for other in "${unlisted[@]}"; do
            [ "$other" = "$line" ] && listed=UNLISTED
        done
        echo "    FAIL $line ($listed)"
    done
    [ ${#failing[@]} -gt 0 ] || tail -15 "$log"
done
exit $status
