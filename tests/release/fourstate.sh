#!/bin/bash
# ============================================================================
# fourstate.sh  Four-state run of the top level under Icarus
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/release/fourstate
source "$root/tests/release/case_common.sh"
started=$(date +%s)

passed=0
failed=0
pass() { passed=$((passed + 1)); echo "PASS $*"; }
fail() { failed=$((failed + 1)); echo "FAIL $*"; }
finish() {
    echo "wall time $(( $(date +%s) - started )) s"
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
    exit
}

for tool in iverilog vvp /usr/bin/python3; do
    command -v $tool > /dev/null || { fail "$tool not found"; finish; }
done

rm -rf "$work"
mkdir -p "$work/traffic" "$work/resets"

# ============================================================================
# Stimulus
# ============================================================================
# One connection per port and two frames per link keep the traffic short,
# and RXC 3 stops for 10 us while it runs. Most of the run is the SPI
# configuration before traffic starts.
make_stimulus "$work/traffic" --seed 1 --frames 2 --connections 1 --max-payload 256 \
    || { fail "stimulus"; finish; }
traffic_plusargs="+stop_port=3 +stop_at_us=5 +stop_us=10 +timeout_us=1000"

targets="mac_tx_enable sdram_dq_release mdio_enable"
for target in $targets; do
    mkdir -p "$work/inject_$target"
done

# ============================================================================
# Build
# ============================================================================
design=$(design_sources) || { fail "design file list"; finish; }
bench=$(bench_sources)
for file in $design $bench "$root/tests/top/tb_readout_top.v" "$root/tests/release/tb_fourstate_resets.v"; do
    [ -f "$file" ] || { fail "source $file missing"; finish; }
done

cd "$work" || { fail "work folder"; finish; }

iverilog -g2005 -I"$root/rtl/include" -s tb_readout_top -s fourstate_monitor \
    -P tb_readout_top.SDRAM_PAGES=1024 -P tb_readout_top.PRESENT_WINDOWS=5 -o traffic.vvp \
    $design $bench "$root/tests/top/tb_readout_top.v" "$root/tests/release/fourstate_monitor.v" \
    > build_traffic.log 2>&1 \
    && pass "build with the top-level testbench" || { tail -20 build_traffic.log; fail "build with the top-level testbench"; finish; }

iverilog -g2005 -I"$root/rtl/include" -s tb_fourstate_resets -s fourstate_monitor \
    -DFOURSTATE_DUT=tb_fourstate_resets.dut -o resets.vvp \
    $design $bench "$root/tests/release/tb_fourstate_resets.v" "$root/tests/release/fourstate_monitor.v" \
    > build_resets.log 2>&1 \
    && pass "build with the reset testbench" || { tail -20 build_resets.log; fail "build with the reset testbench"; finish; }
echo "build done after $(( $(date +%s) - started )) s"

# ============================================================================
# Runs, side by side
# ============================================================================
limit=3600

(cd traffic && timeout $limit vvp -n ../traffic.vvp $traffic_plusargs > sim.log 2>&1; echo $? > status) &
(cd resets && timeout $limit vvp -n ../resets.vvp > sim.log 2>&1; echo $? > status) &
for target in $targets; do
    (cd "inject_$target" && timeout $limit vvp -n ../resets.vvp +inject_unknown=$target +inject_at_us=20 \
         +stop_on_unknown > sim.log 2>&1; echo $? > status) &
done
wait

# ============================================================================
# Checks
# ============================================================================
# A clean run must reach its summary, have started every group and sampled
# every group, and report no unknown.
clean_run() {
    local name=$1
    local log=$name/sim.log
    local summary samples
    [ "$(cat $name/status 2>/dev/null)" = "0" ] || { fail "$name: simulation exit status $(cat $name/status 2>/dev/null)"; return; }
    grep -E "FOURSTATE (unknown|checking)" "$log" | head -20
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$log" | tail -1)
    case $summary in
        *" passed, 0 failed") pass "$name: testbench $summary" ;;
        "") fail "$name: testbench summary line" ;;
        *)  grep FAIL "$log" | head; fail "$name: testbench $summary" ;;
    esac
    samples=$(grep "FOURSTATE samples" "$log" | tail -1)
    echo "$name: $samples"
    if ! [[ $samples =~ rgmii=([0-9]+)\ sdram=([0-9]+)\ board=([0-9]+)\ driven=([0-9]+)\ settles=([0-9]+)\ unknowns=([0-9]+) ]]; then
        fail "$name: monitor report line"
        return
    fi
    [ "${BASH_REMATCH[1]}" -gt 0 ] && [ "${BASH_REMATCH[2]}" -gt 0 ] && [ "${BASH_REMATCH[3]}" -gt 0 ] \
        && pass "$name: every output group sampled" || fail "$name: an output group was never sampled"
    [ "${BASH_REMATCH[4]}" -gt 0 ] \
        && pass "$name: bidirectional pins sampled while driven" || fail "$name: no bidirectional pin ever driven"
    [ "$(grep -c "FOURSTATE unknown" "$log")" -eq 0 ] \
        && pass "$name: no unknown output, group checks started ${BASH_REMATCH[5]} times" || fail "$name: unknown output"
}

clean_run traffic
clean_run resets

# An injected run must stop on an unknown in the group of its target.
for target in $targets; do
    case $target in
        mac_tx_enable)    group=rgmii ;;
        sdram_dq_release) group=sdram1 ;;
        mdio_enable)      group=board ;;
    esac
    caught=$(grep -m1 "FOURSTATE unknown group=$group " "inject_$target/sim.log")
    [ -n "$caught" ] && pass "injected $target caught: $caught" || fail "injected $target not caught"
done

finish
