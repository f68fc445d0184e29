#!/bin/sh
# ============================================================================
# run_model.sh  Check every Murphi model against its expectation
# ============================================================================
# Usage: formal/run_model.sh [model.m ...]   (default: formal/*.m)
# Each model carries "-- expect: pass" or "-- expect: fail <error text>", and
# may carry "-- rumur-options: <options>" for the generator. MODEL_BUILD names
# the build folder (default build/formal).

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_BUILD:-$root/build/formal}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$out"

if [ $# -eq 0 ]; then
    set -- "$root"/formal/*.m
fi

results="$out/results.txt"
printf '%-44s %-6s %-8s %12s %14s %8s  %s\n' model expect result states rules seconds error > "$results"
deviations=0

for model in "$@"; do
    name=$(basename "$model" .m)
    log="$out/$name.log"
    expect=$(sed -n 's/^-- expect: *\([a-z]*\).*/\1/p' "$model" | head -n 1)
    expect_text=$(sed -n 's/^-- expect: *fail *//p' "$model" | head -n 1)
    options=$(sed -n 's/^-- rumur-options: *//p' "$model" | head -n 1)
    result=broken
    states=-
    rules=-
    seconds=-
    message=

    # generate, compile, run
    if [ "$expect" != pass ] && [ "$expect" != fail ]; then
        message="no expect line"
    elif ! rumur $options --output "$out/$name.c" "$model" > "$log" 2>&1; then
        message="rumur failed"
    elif ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >> "$log" 2>&1; then
        message="compile failed"
    else
        start=$(date +%s)
        timeout "$limit" "$out/$name" >> "$log" 2>&1
        status=$?
        seconds=$(( $(date +%s) - start ))
        summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in' "$log" | tail -n 1)
        if [ "$status" -eq 124 ]; then
            result=timeout
            message="over ${limit} s"
        elif [ -z "$summary" ]; then
            message="no summary in log (exit $status)"
        elif grep -q 'No error found' "$log"; then
            result=pass
        elif grep -q 'error(s) found' "$log"; then
            result=fail
            message=$(sed -n '/error trace for the error:/{n;n;p;q}' "$log" | sed 's/^[[:space:]]*//')
            if [ -z "$message" ]; then
                message=$(grep -m 1 -iE 'failed|error:' "$log" | sed 's/^[[:space:]]*//')
            fi
        else
            message="status not found in log"
        fi
        if [ -n "$summary" ]; then
            states=$(echo "$summary" | awk '{print $1}')
            rules=$(echo "$summary" | awk '{print $3}')
        fi
    fi

    # compare with the expectation
    verdict=ok
    if [ "$result" != "$expect" ]; then
        verdict=DEVIATES
    elif [ "$result" = fail ] && [ -n "$expect_text" ]; then
        case "$message" in
            *"$expect_text"*) ;;
            *) verdict=DEVIATES ;;
        esac
    fi
    [ "$verdict" = ok ] || deviations=$((deviations + 1))

    printf '%-44s %-6s %-8s %12s %14s %8s  %s\n' "$name" "$expect" "$result" "$states" "$rules" "$seconds" "$message" >> "$results"
    printf '%-8s %-44s expect %-4s got %-7s %10s states %6s s  %s\n' "$verdict" "$name" "$expect" "$result" "$states" "$seconds" "$message"
done

if [ "$deviations" -ne 0 ]; then
    echo "$deviations model(s) deviate from their expectation, see $results"
    exit 1
fi
echo "all $# model(s) as expected, see $results"
