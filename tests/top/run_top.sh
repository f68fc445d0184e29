#!/bin/bash
# ============================================================================
# run_top.sh  Build, run and check one top-level case
# ============================================================================
# usage: tests/top/run_top.sh <case> [verilator|icarus]
# TOP_PLUSARGS adds plusargs to the case, e.g. +zero_io_delays for a run
# without pin delays
set -uo pipefail

case_name=${1:?usage: run_top.sh <case> [verilator|icarus]}
simulator=${2:-verilator}
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/top/$case_name-$simulator${TOP_TAG:+-$TOP_TAG}
list=$(realpath -m "${TOP_FILE_LIST:-$root/rtl/system/files.f}")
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

# ============================================================================
# Cases
# ============================================================================
# stimulus: arguments of refmodel.stimulus
# plusargs: scenario of the testbench (times from the start of traffic)
# pages:    SDRAM model pages per channel
# limit:    wall-clock limit of the simulation in seconds, which allows for
#           the pin models slowing a run about fivefold on a loaded machine
starve=""
opening=""
case $case_name in
    short)
        stimulus="--seed 1 --frames 24 --connections 4 --max-payload 256 --error-rate 0.05"
        plusargs="+data_loss=30 +control_loss=60 +mute_at_us=15 +mute_us=20
                  +stop_port=3 +stop_at_us=25 +stop_us=30 +starve_port=1 +starve_at_us=5 +starve_us=40
                  +tx_reset_port=0 +tx_reset_at_us=5 +tx_reset_gap_us=50 +timeout_us=1500"
        starve=1; pages=1024; limit=1200 ;;
    dr01)
        stimulus="--seed 2 --frames 100 --connections 4 --max-payload 1024"
        plusargs="+starve_port=0 +starve_at_us=5 +starve_us=600 +credit_window=16 +timeout_us=4000"
        starve=0; pages=4096; limit=7200 ;;
    retransmit)
        stimulus="--seed 3 --frames 60 --connections 2 --max-payload 1024"
        plusargs="+data_loss=100 +control_loss=100 +stall_at_us=5 +stall_us=300 +timeout_us=6000"
        pages=4096; limit=7200 ;;
    stall)
        stimulus="--seed 4 --frames 120 --connections 4 --max-payload 1024"
        plusargs="+stall_at_us=5 +stall_us=800 +timeout_us=8000"
        pages=4096; limit=14400 ;;
    full)
        stimulus="--seed 5 --frames 400 --connections 4 --max-payload 1024 --error-rate 0.01"
        plusargs="+data_loss=10 +control_loss=10 +timeout_us=20000"
        pages=16384; limit=57600 ;;
    rate)
        stimulus="--seed 6 --frames 300 --connections 4 --min-payload 1024 --max-payload 1024 --max-idles 0"
        plusargs="+timeout_us=20000"
        pages=16384; limit=28800 ;;
    reset_sdram|reset_fe|reset_core|reset_reg|reset_eth_rx)
        # one domain reset alone in mid-traffic (Specification, Section 5.3)
        domain=${case_name#reset_}
        hold_ns=$(case $domain in sdram) echo 2000 ;; fe) echo 1000 ;; core) echo 40000 ;; eth_rx) echo 200 ;; *) echo 500 ;; esac)
        stimulus="--seed 7 --frames 32 --connections 4 --max-payload 256"
        pages=1024
        # The ports are set up again over SPI after a core reset, which takes
        # about 1 ms, so the front end sends for longer, in packets above the
        # smallest mean packet of Specification, Section 8.4.
        if [ "$domain" = core ]; then
            stimulus="--seed 7 --frames 64 --connections 4 --min-payload 512 --max-payload 1024"
            pages=4096
        fi
        plusargs="+data_loss=30 +control_loss=30 +reset_domain=$domain +reset_at_us=20 +reset_ns=$hold_ns
                  +timeout_us=3000"
        limit=3600 ;;
    opening_down|down_opening)
        # Port 2 goes down with an OPENING connection, opened before its RXC
        # stops or once it reads down (Specification, Section 7).
        stimulus="--seed 8 --frames 16 --connections 2 --max-payload 256"
        after=0
        [ "$case_name" = down_opening ] && after=1
        stop_at=80
        plusargs="+stop_port=2 +stop_at_us=$stop_at +stop_us=1100 +opening_port=2 +opening_after=$after
                  +timeout_us=3000"
        opening=2; pages=1024; limit=3600 ;;
    arp_wire|arp_wait)
        # Once every payload has been delivered, the oscillator and RXC of
        # port 2 stop together, with the port's ARP reply on the wire or
        # waiting behind a retransmission (Specification, Section 3.3).
        stimulus="--seed 9 --frames 8 --connections 2 --min-payload 512 --max-payload 1024"
        if [ "$case_name" = arp_wire ]; then
            plusargs="+arp_loss_port=2 +arp_loss_wait=0 +osc_stop_us=20 +rxc_back_us=120 +timeout_us=2000"
        else
            plusargs="+arp_loss_port=2 +arp_loss_wait=1 +osc_stop_us=2 +rxc_back_us=5 +timeout_us=2000"
        fi
        pages=1024; limit=3600 ;;
    arp_late)
        # Once every payload has been delivered, the oscillator stops while
        # RXC of port 2 runs on. The Ethernet PLL locks 200 us after the core
        # PLL, and a request ends on port 2 120 us after the core lock, before
        # eth_tx has a clock (Specification, Sections 3.3 and 5.2).
        stimulus="--seed 9 --frames 8 --connections 2 --min-payload 512 --max-payload 1024"
        plusargs="+arp_loss_port=2 +arp_request_at_us=120 +osc_stop_us=10 +eth_pll_late_us=200 +timeout_us=2000"
        pages=1024; limit=3600 ;;
    *)
        echo "unknown case $case_name (short, dr01, retransmit, stall, full, rate, reset_sdram, reset_fe, reset_core, reset_reg, reset_eth_rx, opening_down, down_opening, arp_wire, arp_wait, arp_late)"
        fail "case name"; finish ;;
esac

# ============================================================================
# Stimulus
# ============================================================================
rm -rf "$work"
mkdir -p "$work"
cd "$work" || exit 2
PYTHONPATH=$root/model /usr/bin/python3 -m refmodel.stimulus "$work" $stimulus \
    || { fail "stimulus generation"; finish; }

# Lead-in idles let every receiver align before the first SOF, because the
# senders start the frame files as soon as the traffic gate opens.
for link in 0 1 2 3 4 5 6 7; do
    [ -f link$link.hex ] || { fail "stimulus file link$link.hex"; finish; }
    { echo "30000040"; cat link$link.hex; } > link$link.tmp && mv link$link.tmp link$link.hex
done
for name in expected.hex open.hex open.txt; do
    [ -s $name ] || { fail "stimulus file $name"; finish; }
done

# the credit-starved connection is the first one opened on its port
if [ -n "$starve" ]; then
    conn=$(awk -v port="$starve" '$1 == "OPEN" && $2 == "port=" port { sub("conn=", "", $3); print $3; exit }' open.txt)
    [ -n "$conn" ] || { fail "no connection on port $starve to starve"; finish; }
    plusargs="$plusargs +starve_conn=$conn"
fi

# The OPENING connection takes the lowest number unused on its port, and
# the links of the port start 260 us after the stop, one table pass and a
# margin, at 40 idles per us.
if [ -n "$opening" ]; then
    conn=$(awk -v port="$opening" '$1 == "OPEN" && $2 == "port=" port { sub("conn=", "", $3); used[$3] = 1 }
           END { for (n = 0; n < 256; n++) if (!(n in used)) { print n; exit } }' open.txt)
    [ -n "$conn" ] || { fail "no free connection on port $opening"; finish; }
    plusargs="$plusargs +opening_conn=$conn"
    gap=$(printf '3000%04x' $(( (stop_at + 260) * 40 )))
    for link in $((2 * opening)) $((2 * opening + 1)); do
        { echo "$gap"; cat link$link.hex; } > link$link.tmp && mv link$link.tmp link$link.hex
    done
fi

# ============================================================================
# Build
# ============================================================================
expand() {
    while read -r line; do
        line=${line%%#*}
        [ -z "${line// }" ] && continue
        case $line in
            *.f) if [ -f "$root/$line" ]; then expand < "$root/$line"; else echo "$root/$line"; fi ;;
            /*)  echo "$line" ;;
            *)   echo "$root/$line" ;;
        esac
    done
}

[ -f "$list" ] || { fail "file list $list missing"; finish; }
sources=$( { expand < "$list"; ls "$root"/sim/models/ecp5/*.v
             echo "$root/sim/models/fe_sender.v"; echo "$root/sim/models/rgmii_phy.v"
             echo "$root/sim/models/sdram_model.v"; echo "$root/sim/models/spi_master.v"
             echo "$root/sim/models/far_end_peer.v"; echo "$root/tests/top/tb_readout_top.v"; } | awk '!seen[$0]++')
for file in $sources; do
    [ -f "$file" ] || { fail "source $file missing"; finish; }
done

# file arrays sized to the stimulus, at least the testbench defaults
depth_for() {
    local lines=$1 depth=$2
    while [ "$depth" -lt "$lines" ]; do depth=$((depth * 2)); done
    echo $depth
}
link_depth=$(depth_for "$(for file in link?.hex; do wc -l < $file; done | sort -n | tail -1)" 65536)
expected_depth=$(depth_for "$(wc -l < expected.hex)" 262144)

case $simulator in
    verilator)
        # X assignment stays at its default, because fast would hide unknowns
        # that the four-state run must see.
        verilator --binary --timing -O2 -j 15 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
            -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-DEFPARAM --timescale 1ns/1ps \
            -I"$root/rtl/include" --top-module tb_readout_top -GSDRAM_PAGES=$pages \
            -GLINK_FILE_DEPTH=$link_depth -GEXPECTED_DEPTH=$expected_depth \
            -Mdir "$work/obj" -o sim $sources > build.log 2>&1 \
            || { tail -30 build.log; fail "verilator build"; finish; }
        command=("$work/obj/sim")
        ;;
    icarus)
        iverilog -g2005 -I"$root/rtl/include" -s tb_readout_top -P tb_readout_top.SDRAM_PAGES=$pages \
            -P tb_readout_top.LINK_FILE_DEPTH=$link_depth -P tb_readout_top.EXPECTED_DEPTH=$expected_depth \
            -o sim.vvp $sources > build.log 2>&1 \
            || { tail -30 build.log; fail "icarus build"; finish; }
        command=(vvp -n sim.vvp)
        limit=$((limit * 8))
        ;;
    *)
        fail "unknown simulator $simulator"; finish ;;
esac
echo "build done after $(( $(date +%s) - started )) s"

# ============================================================================
# Run
# ============================================================================
timeout $limit "${command[@]}" $plusargs ${TOP_PLUSARGS:-} > sim.log 2>&1
status=$?
grep -E "PEER|RATE|SIM|FAIL|TIMEOUT|stopped|running again|withheld|silent|opened|OPENING|eth_tx|reset|ARP|PLL|addresses|receiver up|data frame" sim.log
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

# every input DDR register reports its first setup or hold violation
violated=$(grep -c "FAIL IDDRX1F" sim.log)
[ "$violated" = 0 ] && pass "input DDR setup and hold" || fail "input DDR setup and hold at ${violated:-unknown} registers"
overrun=$(grep -c "inside the path delay" sim.log)
[ "$overrun" = 0 ] && pass "pad path inputs held over their delay" || fail "pad path inputs changed inside the delay at ${overrun:-unknown} paths"

# ============================================================================
# Checks
# ============================================================================
/usr/bin/python3 "$root/tests/top/test_check_delivery.py" > check_selftest.log 2>&1
[ $? -eq 0 ] && pass "delivery check rejects its bad cases" || { cat check_selftest.log; fail "delivery check self-test"; }

# frames that a reset of fe, core or sdram may lose, from the window the testbench wrote
window=()
case $case_name in
    reset_fe)   window=(--links link?.hex --window loss_window.txt) ;;
    reset_core|reset_sdram) window=(--links link?.hex --window loss_window.txt --reopen) ;;
esac
/usr/bin/python3 "$root/tests/top/check_delivery.py" --expected expected.hex "${window[@]}" \
    delivery_port0.txt delivery_port1.txt delivery_port2.txt delivery_port3.txt
[ $? -eq 0 ] && pass "delivery" || fail "delivery"

# the rate case must offer and deliver the front-end rate of the specification
if [ "$case_name" = rate ]; then
    /usr/bin/python3 "$root/tests/top/check_rates.py" sim.log
    [ $? -eq 0 ] && pass "rates" || fail "rates"
fi

for port in 0 1 2 3; do
    PYTHONPATH=$root/model /usr/bin/python3 -m refmodel.replay --events trace_port$port.txt --alloc any
    [ $? -eq 0 ] && pass "engine trace port $port" || fail "engine trace port $port"
done

finish
