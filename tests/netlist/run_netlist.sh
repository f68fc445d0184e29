#!/bin/bash
# ============================================================================
# run_netlist.sh  Top-level smoke test on the synthesized netlist
# ============================================================================
# usage: tests/netlist/run_netlist.sh [verilator|icarus]
set -uo pipefail

simulator=${1:-verilator}
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/netlist/smoke-$simulator
netlist_json=$(realpath -ms "${NETLIST_JSON:-$root/build/synth/readout_top.json}")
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
elapsed() { echo "$(( $(date +%s) - $1 )) s"; }

rm -rf "$work"
mkdir -p "$work"
cd "$work" || exit 2

# ============================================================================
# Netlist
# ============================================================================
# The netlist must come from the sources of this checkout. synth.sh leaves the
# hash of its inputs beside the netlist.
[ -f "$netlist_json" ] || { fail "netlist $netlist_json missing (make synth)"; finish; }
sources=$(cd "$root" && flow/expand_files.sh rtl/system/files.f | tr "\n" " ") \
    || { fail "RTL file list"; finish; }
stamp=$(cd "$root" && cat $sources rtl/include/*.vh flow/synth.sh | sha256sum | cut -c1-16)
if [ "$(cat "$(dirname "$netlist_json")/stamp" 2>/dev/null)" = "$stamp" ]; then
    pass "netlist matches the sources ($stamp)"
else
    fail "netlist stamp does not match the sources ($stamp)"
    finish
fi

# The netlist top is renamed so that the wrapper can take the name that the
# testbench instantiates. The one internal tristate buffer becomes an assign.
step=$(date +%s)
yosys -q -l convert.log -p "
    read_json $netlist_json
    rename readout_top readout_top_netlist
    techmap -map +/simcells.v t:\$_TBUF_
    write_verilog -noattr netlist_raw.v
" || { fail "yosys netlist conversion"; finish; }

# LUT RAM words that synthesis left undefined power up as zero in the device.
sed -E "/\.INITVAL\(64'h/ s/x/0/g" netlist_raw.v > netlist.v && rm netlist_raw.v
grep -q "INITVAL(64'h[0-9a-f]*x" netlist.v && { fail "undefined LUT RAM contents left"; finish; }

/usr/bin/python3 "$root/tests/netlist/make_wrapper.py" "$netlist_json" readout_top.v --report probes.txt \
    || { fail "netlist wrapper"; finish; }
echo "netlist converted in $(elapsed $step)"

# ============================================================================
# Cell models
# ============================================================================
# The cell models are those that cells_sim.v includes. cells_sim.v itself is
# left out because its DP16KD is a blackbox, and TRELLIS_IO is taken from
# sim/models/netlist because Verilator rejects the yosys one.
cells=$(yosys-config --datdir)/ecp5
[ -f "$cells/common_sim.vh" ] && [ -f "$cells/ccu2c_sim.vh" ] || { fail "yosys ECP5 cell models"; finish; }
awk '/^\(\* keep \*\)$/ { held = $0; next }
     /^module TRELLIS_IO\(/ { skip = 1; held = ""; next }
     skip && /^endmodule/ { skip = 0; next }
     skip { next }
     held != "" { print held; held = "" }
     { print }' "$cells/common_sim.vh" > common_sim.v
grep -q "module TRELLIS_FF" common_sim.v && ! grep -q "module TRELLIS_IO" common_sim.v \
    || { fail "cell models without TRELLIS_IO"; finish; }

# ============================================================================
# RAM model check
# ============================================================================
# The block RAM and multiplier models are new, so the RAM shapes of the design
# are synthesized alone and simulated against their RTL first. A copy of the
# model with the 36-bit halves swapped must then fail the same check.
step=$(date +%s)
yosys -q -l ram_check_synth.log -p "
    read_verilog $root/rtl/common/ram_sdp.v $root/rtl/common/ram_sdp_dc.v $root/rtl/datapath/staging_memory.v \
        $root/tests/netlist/ram_model_check_top.v
    synth_ecp5 -nowidelut -top ram_model_check_top
    rename ram_model_check_top ram_model_check_netlist
    write_verilog -noattr ram_check_netlist.v
" || { fail "yosys synthesis of the RAM check design"; finish; }

for width in 9 18 36; do
    grep -q "DATA_WIDTH_A(32'd$width)" ram_check_netlist.v || { fail "RAM check design has no $width-bit block RAM"; finish; }
done

sed 's/out_a <= stored_b;/out_a <= stored_b1;/; s/out_b <= stored_b1;/out_b <= stored_b;/' \
    "$root/sim/models/netlist/DP16KD.v" > DP16KD_swapped.v
cmp -s DP16KD_swapped.v "$root/sim/models/netlist/DP16KD.v" && { fail "RAM model mutation not applied"; finish; }
sed 's/if (!WIDE \&\& enable_b \&\& WEB) begin/if (1'"'"'b0) begin/' "$root/sim/models/netlist/DP16KD.v" > DP16KD_no_port_b.v
cmp -s DP16KD_no_port_b.v "$root/sim/models/netlist/DP16KD.v" && { fail "RAM model mutation not applied"; finish; }

ram_check() {
    iverilog -g2005 -DNO_INCLUDES -s tb_ram_model_check -o ram_check.vvp common_sim.v "$cells/ccu2c_sim.vh" \
        "$1" "$root/sim/models/netlist/TRELLIS_IO.v" "$root/rtl/common/ram_sdp.v" "$root/rtl/common/ram_sdp_dc.v" \
        "$root/rtl/datapath/staging_memory.v" "$root/tests/netlist/ram_model_check_top.v" "$root/tests/netlist/tb_ram_model_check.v" ram_check_netlist.v \
        > ram_check_build.log 2>&1 || { cat ram_check_build.log; return 2; }
    timeout 600 vvp -n ram_check.vvp > "$2" 2>&1
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$2")
    [ -n "$summary" ] || return 3
    [[ $summary =~ ^[1-9][0-9]*\ passed,\ 0\ failed ]]
}

ram_check "$root/sim/models/netlist/DP16KD.v" ram_check.log
case $? in
    0) pass "RAM model matches the RTL ($summary)" ;;
    2) fail "RAM model check build"; finish ;;
    3) fail "RAM model check summary line"; finish ;;
    *) tail -6 ram_check.log; fail "RAM model against the RTL"; finish ;;
esac

ram_check DP16KD_swapped.v ram_check_swapped.log
case $? in
    1) pass "RAM check rejects the swapped model ($summary)" ;;
    *) fail "RAM check accepts a broken model"; finish ;;
esac

ram_check DP16KD_no_port_b.v ram_check_no_port_b.log
case $? in
    1) pass "RAM check rejects a model without port B writes ($summary)" ;;
    *) fail "RAM check accepts a model without port B writes"; finish ;;
esac
echo "RAM model check done in $(elapsed $step)"

# ============================================================================
# Stimulus
# ============================================================================
# Four frames per link on one connection per port, with no loss and no
# disturbance. The testbench still spends about 480 us of the 560 us run on
# PLL lock, SPI configuration and the SDRAM power-up wait.
PYTHONPATH=$root/model /usr/bin/python3 -m refmodel.stimulus "$work" \
    --seed 7 --frames 4 --connections 1 --max-payload 128 \
    || { fail "stimulus generation"; finish; }

for link in 0 1 2 3 4 5 6 7; do
    [ -f link$link.hex ] || { fail "stimulus file link$link.hex"; finish; }
    { echo "30000040"; cat link$link.hex; } > link$link.tmp && mv link$link.tmp link$link.hex
done
for name in expected.hex open.hex open.txt; do
    [ -s $name ] || { fail "stimulus file $name"; finish; }
done

# ============================================================================
# Build
# ============================================================================
models=$( { echo "$work/common_sim.v"; echo "$cells/ccu2c_sim.vh"
            ls "$root"/sim/models/netlist/*.v "$root"/sim/models/ecp5/*.v
            for model in fe_sender rgmii_phy sdram_model spi_master far_end_peer; do
                echo "$root/sim/models/$model.v"
            done
            echo "$root/tests/top/tb_readout_top.v"; } )
for file in $models; do
    [ -f "$file" ] || { fail "source $file missing"; finish; }
done

# The evaluation code is compiled at -O1 because the default -Os needs about
# 50 minutes for its largest function (over 20,000 lines). At -O1 the compile
# takes a few minutes and the model runs as fast. Icarus needs about half an
# hour to elaborate the netlist and runs too slowly for more than a start-up
# check.
step=$(date +%s)
case $simulator in
    verilator)
        verilator --binary --timing -O2 -j 15 -MAKEFLAGS "OPT_FAST=-O1" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
            -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-DEFPARAM -Wno-SPECIFYIGN --timescale 1ns/1ps \
            -I"$root/rtl/include" +define+NO_INCLUDES +define+NETLIST_DUT --top-module tb_readout_top -GSDRAM_PAGES=1024 \
            -Mdir "$work/obj" -o sim $models netlist.v readout_top.v > build.log 2>&1 \
            || { tail -30 build.log; fail "verilator build"; finish; }
        command=("$work/obj/sim")
        limit=${NETLIST_LIMIT:-5400}
        ;;
    icarus)
        iverilog -g2005 -I"$root/rtl/include" -DNO_INCLUDES -DNETLIST_DUT -s tb_readout_top -P tb_readout_top.SDRAM_PAGES=1024 \
            -o sim.vvp $models netlist.v readout_top.v > build.log 2>&1 \
            || { tail -30 build.log; fail "icarus build"; finish; }
        command=(vvp -n sim.vvp)
        limit=${NETLIST_LIMIT:-14400}
        ;;
    *)
        fail "unknown simulator $simulator"; finish ;;
esac
echo "$simulator build done in $(elapsed $step)"

# ============================================================================
# Run
# ============================================================================
step=$(date +%s)
timeout $limit "${command[@]}" +timeout_us=1500 > sim.log 2>&1
status=$?
echo "simulation done in $(elapsed $step)"
grep -E "PEER|RATE|SIM|FAIL|TIMEOUT|opened|unknown value|Verilator" sim.log
[ $status -eq 124 ] && fail "simulation wall-clock limit of $limit s"
[ $status -ne 0 ] && [ $status -ne 124 ] && fail "simulation exit status $status"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' sim.log | tail -1)
if [ -z "$summary" ]; then
    fail "testbench summary line"
else
    tb_passed=${summary%% passed*}
    tb_failed=${summary#*, }; tb_failed=${tb_failed%% failed*}
    passed=$((passed + tb_passed))
    failed=$((failed + tb_failed))
    echo "testbench: $summary"
fi

# ============================================================================
# Checks
# ============================================================================
/usr/bin/python3 "$root/tests/top/check_delivery.py" --expected expected.hex \
    delivery_port0.txt delivery_port1.txt delivery_port2.txt delivery_port3.txt
[ $? -eq 0 ] && pass "delivery" || fail "delivery"

for port in 0 1 2 3; do
    PYTHONPATH=$root/model /usr/bin/python3 -m refmodel.replay --events trace_port$port.txt --alloc any
    [ $? -eq 0 ] && pass "engine trace port $port" || fail "engine trace port $port"
done

finish
