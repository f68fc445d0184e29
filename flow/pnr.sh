#!/bin/bash
# ============================================================================
# pnr.sh  Place, route and pack the full design for one seed
# ============================================================================
# usage: [PLACER=heap] flow/pnr.sh <seed> [extra nextpnr options]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
seed=$1
shift
build=$root/build/pnr/seed$seed
netlist=$root/build/synth/readout_top.json
mkdir -p "$build"
cd "$root"

[ -f "$netlist" ] || { echo "pnr: no netlist, run flow/synth.sh first"; exit 1; }

stamp=$(cat "$netlist" constraints/readout_top.lpf flow/preplace.py flow/place_copies.py flow/tmr_regions.py flow/check_regions.py flow/restore_regions.py flow/route_clocks.py flow/preroute.py \
        flow/pnr.sh flow/route_settings.py flow/route_watch.py flow/timing_summary.py flow/check_crossings.py flow/check_hold.py flow/check_globals.py \
        flow/pll_phase.py | sha256sum | cut -c1-16)
stamp="$stamp $seed ${PLACER:-static} $*"
if [ -f "$build/timing.txt" ] && [ "$(cat "$build/stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "pnr seed $seed: up to date"
    cat "$build/timing.txt"
    [ "$(tail -1 "$build/timing.txt")" = "pnr seed $seed: PASS" ]
    exit
fi
rm -f "$build/stamp" "$build/timing.txt" "$build/report.json" "$build/readout_top.config" "$build/readout_top.bit" \
      "$build/routed.json" "$build/copy_placement.txt" "$build/placed.json" "$build/placed_route.json" "$build/regions.txt" "$build/restore.txt" "$build/placement.txt" "$build/route_watch.txt"

# placement
# Placement is timing-driven. The placed netlist is written with its
# settings, which the routing run reads back in place of its own options,
# and the routing run must not pack it again.
status=0
COPY_PLACEMENT_REPORT=$build/copy_placement.txt \
timeout "${PLACE_LIMIT:-4h}" nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json "$netlist" \
    --lpf constraints/readout_top.lpf \
    --placer "${PLACER:-static}" \
    --seed "$seed" \
    --pre-place flow/preplace.py \
    --no-route \
    --write "$build/placed.json" \
    --log "$build/place.log" \
    "$@" > /dev/null 2>&1 || status=$?
[ -f "$build/placed.json" ] || { tail -20 "$build/place.log"; echo "pnr seed $seed: placement failed or not finished within ${PLACE_LIMIT:-4h}"; exit 1; }

# routing
# Router2 scales the present congestion cost of an arc by one minus the
# square of its criticality, so arcs near criticality one ignore it. With the
# core clock far from closure most core arcs are there, and the timing-driven
# router diverged in every earlier run. Routing is therefore run without
# timing weights, and the routed timing is still reported in full. Router2
# has no iteration limit of its own, so each run is given a time limit, and
# flow/route_watch.py stops a run whose overuse has turned upwards.
python3 flow/route_settings.py "$build/placed.json" "$build/placed_route.json"
REGION_REPORT=$build/regions.txt RESTORE_REPORT=$build/restore.txt PLACEMENT_DUMP=$build/placement.txt \
timeout "${ROUTE_LIMIT:-8h}" nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json "$build/placed_route.json" \
    --lpf constraints/readout_top.lpf \
    --no-pack \
    --no-place \
    --pre-route flow/preroute.py \
    --report "$build/report.json" \
    --textcfg "$build/readout_top.config" \
    --write "$build/routed.json" \
    --log "$build/nextpnr.log" \
    > /dev/null 2>&1 &
route_pid=$!
python3 flow/route_watch.py "$build/nextpnr.log" "$route_pid" > "$build/route_watch.txt" &
watch_pid=$!
wait "$route_pid" || status=$?
kill "$watch_pid" 2> /dev/null || true
wait "$watch_pid" 2> /dev/null || true

grep -q "RESULT PASS" "$build/regions.txt" || { tail -5 "$build/regions.txt"; echo "pnr seed $seed: region check failed"; exit 1; }
python3 flow/check_globals.py "$build/nextpnr.log" > "$build/globals.txt" \
    || { cat "$build/globals.txt"; echo "pnr seed $seed: clock left off the primary clocks"; exit 1; }
if grep -q "RESULT DIVERGED" "$build/route_watch.txt"; then
    grep "iter=" "$build/nextpnr.log" | tail -8
    cat "$build/route_watch.txt"
    echo "pnr seed $seed: routing diverged"
    exit 1
fi
[ "$status" -ne 124 ] || { grep "iter=" "$build/nextpnr.log" | tail -5; echo "pnr seed $seed: routing not finished within ${ROUTE_LIMIT:-8h}"; exit 1; }
[ -f "$build/report.json" ] || { tail -40 "$build/nextpnr.log"; echo "pnr seed $seed: no report"; exit 1; }

# bitstream, starting the golden image on a watchdog reload
if [ -f "$build/readout_top.config" ]; then
    ecppack --compress --bootaddr 0x200000 "$build/readout_top.config" "$build/readout_top.bit"
fi

python3 flow/placement_picture.py "$build/placement.txt" "$build/placement.png"

# hold, on the routed netlist
rm -f "$build/hold.txt"
HOLD_REPORT=$build/hold.txt nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json "$build/routed.json" --run flow/check_hold.py --log "$build/hold.log" > /dev/null 2>&1 || true

summary=0
python3 flow/timing_summary.py "$build/report.json" "$build/hold.txt" "$build/nextpnr.log" > "$build/timing.txt" || summary=$?
python3 flow/check_crossings.py "$build/report.json" >> "$build/timing.txt" || summary=1
cat "$build/timing.txt"
echo "nextpnr exit status $status" | tee -a "$build/timing.txt"

# A seed passes only with every clock, hold and crossing met and a bitstream.
result=PASS
[ "$status" -eq 0 ] && [ "$summary" -eq 0 ] && [ -f "$build/readout_top.bit" ] || result=FAIL
echo "pnr seed $seed: $result" | tee -a "$build/timing.txt"
echo "$stamp" > "$build/stamp"
[ "$result" = PASS ]
