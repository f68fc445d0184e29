#!/bin/bash
# ============================================================================
# pack.sh  Pack the full netlist for the device with the pin constraints
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/pack
mkdir -p "$build"
cd "$root"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json build/synth/readout_top.json \
    --lpf constraints/readout_top.lpf \
    --pack-only \
    --log "$build/nextpnr.log" > /dev/null 2>&1 || { tail -30 "$build/nextpnr.log"; exit 1; }

# the utilization table must be there and name the block RAMs
grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_IO|EHXPLLL):" "$build/nextpnr.log" | tee "$build/utilization.txt"
grep -q "DP16KD" "$build/utilization.txt" || { echo "pack: no utilization table"; exit 1; }

# a resource above 100% of the device does not fit, whatever the packer says
over=$(awk '{gsub("%","",$NF); if ($NF + 0 > 100) print $2}' "$build/utilization.txt")
[ -z "$over" ] || { echo "pack: over the device: $over"; exit 1; }
echo "pack: PASS"
