#!/bin/bash
# ============================================================================
# equivalence.sh  Frame FIFO equivalence against an earlier commit
# ============================================================================
# usage: tests/unit/common_fifo/equivalence.sh <reference commit> [gate file] [build folder]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
reference=${1:?usage: equivalence.sh <reference commit> [gate file] [build folder]}
gate=${2:-$root/rtl/common/frame_fifo_async.v}
build=${3:-$root/build/equivalence}
mkdir -p "$build"

git -C "$root" show "$reference:rtl/common/frame_fifo_async.v" |
    sed 's/^module frame_fifo_async /module frame_fifo_gold /' > "$build/gold.v"
grep -q "^module frame_fifo_gold " "$build/gold.v" || { echo "equivalence: no gold module"; exit 1; }

library=$(sed 's/#.*//' "$root/rtl/common/files.f" | sed '/^ *$/d' | grep -v "frame_fifo_async.v" |
          sed "s#^#$root/#" | tr "\n" " ")

# Both sides are flattened with the RAM mapped to flip-flops, and registers
# and RAM bits are matched by name. Each matched signal is then proven to be
# the same function of matched signals and inputs, which holds whatever the
# phase of wr_clk and rd_clk. An asynchronous reset is modelled as a mux on
# the register output and its input.
status=0
for instance in "link 20 1" "mac 12 1" "write 22 0" "read 3 1"; do
    set -- $instance
    log=$build/equivalence-$1.log
    rm -f "$build/equivalence-$1.status"
    if yosys -q -l "$log" -p "
        read_verilog -I$root/rtl/include $library $gate $build/gold.v
        chparam -set ADDR_WIDTH 9 -set META_WIDTH $2 -set FLUSH_ON_STALL $3 frame_fifo_gold frame_fifo_async
        hierarchy -check
        proc
        setattr -mod -unset keep_hierarchy
        setattr -unset keep_hierarchy
        flatten
        memory -nomap
        memory_map
        opt_clean
        async2sync
        equiv_make -inames frame_fifo_gold frame_fifo_async equiv
        hierarchy -top equiv
        equiv_simple -seq 2
        equiv_induct -seq 2
        tee -o $build/equivalence-$1.status equiv_status -assert
    " > /dev/null 2>&1 && grep -q "Equivalence successfully proven" "$build/equivalence-$1.status"; then
        echo "$1 buffer (META_WIDTH $2, FLUSH_ON_STALL $3): $(grep -o "[0-9]* are proven" "$build/equivalence-$1.status") of $(grep -o "^Found [0-9]*" "$build/equivalence-$1.status" | cut -d" " -f2) equivalence points"
    else
        echo "$1 buffer (META_WIDTH $2, FLUSH_ON_STALL $3): NOT PROVEN, see $log"
        grep -E "are unproven|ERROR" "$log" | head -5 || true
        status=1
    fi
done
exit $status
