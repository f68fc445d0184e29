#!/bin/bash
# ============================================================================
# pnr.sh  Place, route and pack the full design for one seed
# ============================================================================
# usage: flow/pnr.sh <seed> [extra nextpnr options]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
seed=$1
shift
build=$root/build/pnr/seed$seed
netlist=$root/build/synth/readout_top.json
mkdir -p "$build"
cd "$root"

[ -f "$netlist" ] || { echo "pnr: no netlist, run flow/synth.sh first"; exit 1; }

stamp=$(cat "$netlist" constraints/readout_top.lpf flow/preplace.py flow/check_regions.py flow/pnr.sh | sha256sum | cut -c1-16)
stamp="$stamp $seed $*"
if [ -f "$build/readout_top.bit" ] && [ "$(cat "$build/stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "pnr seed $seed: up to date"
    exit 0
fi
rm -f "$build/stamp" "$build/readout_top.bit"

# place and route
REGION_REPORT=$build/regions.txt \
nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json "$netlist" \
    --lpf constraints/readout_top.lpf \
    --placer static \
    --seed "$seed" \
    --pre-place flow/preplace.py \
    --post-route flow/check_regions.py \
    --report "$build/report.json" \
    --textcfg "$build/readout_top.config" \
    --log "$build/nextpnr.log" \
    "$@" > /dev/null 2>&1 || { tail -40 "$build/nextpnr.log"; exit 1; }

# bitstream, starting the golden image on a watchdog reload
ecppack --compress --bootaddr 0x200000 "$build/readout_top.config" "$build/readout_top.bit"

python3 flow/timing_summary.py "$build/report.json" "$build/nextpnr.log" | tee "$build/timing.txt"
echo "$stamp" > "$build/stamp"
