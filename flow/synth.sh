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

export TMPDIR=/tmp
yosys -q -l "$build/yosys.log" -p "
    read_verilog -Irtl/include $sources
    synth_ecp5 -nowidelut -top readout_top -json $build/readout_top.json
    tee -q -o $build/stat.txt stat
    tee -q -o $build/hierarchy.txt stat -top readout_top
"

python3 flow/check_tmr.py "$build/readout_top.json" | tee "$build/tmr.txt"
echo "$stamp" > "$build/stamp"
