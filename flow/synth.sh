#!/bin/bash
# ============================================================================
# synth.sh  Synthesis of the full design for the device
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/synth
mkdir -p "$build"
cd "$root"

sources=$(flow/expand_files.sh rtl/system/files.f | tr "\n" " ")

# the stage is redone only when the content of its inputs changes
stamp=$(cat $sources rtl/include/*.vh flow/synth.sh | sha256sum | cut -c1-16)
if [ -f "$build/readout_top.json" ] && [ "$(cat "$build/stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "synth: up to date ($stamp)"
    exit 0
fi
rm -f "$build/stamp"

# Adders and comparators up to 14 bits are built from LUTs. On a carry
# chain most of them need feed-in or feed-out LUTs at pack, which cost about
# 3,000 LUT sites in the full design.
export TMPDIR=/tmp

# Yosys runs some passes on a thread pool. With it, opt_clean stopped on a
# segmentation fault in two clean clones of the full design, at different
# points, while a third run of the same RTL finished, so synthesis runs on
# one thread.
export YOSYS_MAX_THREADS=1
yosys -q -l "$build/yosys.log" -p "
    read_verilog -Irtl/include $sources
    synth_ecp5 -nowidelut -top readout_top -run :map_gates
    techmap -map +/techmap.v t:\$alu r:Y_WIDTH<=14 %i
    synth_ecp5 -nowidelut -top readout_top -run map_gates: -json $build/readout_top.json
    tee -q -o $build/stat.txt stat
    tee -q -o $build/hierarchy.txt stat -top readout_top
"

python3 flow/check_tmr.py "$build/readout_top.json" | tee "$build/tmr.txt"
echo "$stamp" > "$build/stamp"
