#!/bin/bash
# ============================================================================
# ooc_unit.sh  Out-of-context timing of one unit
# ============================================================================
# usage: [SEEDS="1 2"] flow/ooc_unit.sh top "clock=MHz ..." list.f [list.f ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
top=$1
clocks=$2
shift 2
build=$root/build/timing/$top
mkdir -p "$build"
cd "$root"

sources=$(for list in "$@"; do flow/expand_files.sh "$list"; done | awk '!seen[$0]++' | tr "\n" " ")

# Stand-ins for DELAYF and IDDRX2F, which nextpnr cannot place without a pad.
# The delay becomes a wire and the gearing four flops on the word clock.
cat > "$build/standin.v" <<'EOF'
module ooc_delay_standin #(parameter DEL_MODE = "USER_DEFINED", parameter DEL_VALUE = 0) (
    input A, input LOADN, input MOVE, input DIRECTION, output Z, output CFLAG);
    assign Z = A;
    assign CFLAG = 1'b0;
endmodule

module ooc_gearing_standin #(parameter GSR = "ENABLED") (
    input D, input SCLK, input ECLK, input RST, input ALIGNWD,
    output reg Q0, output reg Q1, output reg Q2, output reg Q3);
    always @(posedge SCLK) {Q3, Q2, Q1, Q0} <= {Q2, Q1, Q0, D};
endmodule
EOF

# Synthesis
export TMPDIR=/tmp
yosys -q -l "$build/yosys.log" -p "
    read_verilog -Irtl/include $sources
    hierarchy -top $top
    chtype -map DELAYF ooc_delay_standin
    chtype -map IDDRX2F ooc_gearing_standin
    read_verilog $build/standin.v
    hierarchy -top $top
    synth_ecp5 -nowidelut -top $top -run :map_gates
    techmap -map +/techmap.v t:\$alu r:Y_WIDTH<=14 %i
    synth_ecp5 -nowidelut -top $top -run map_gates: -json $build/$top.json
    tee -q -o $build/stat.txt stat
"

# Clock targets
fastest=0
: > "$build/clocks.py"
for clock in $clocks; do
    name=${clock%=*}
    target=${clock#*=}
    echo "if \"$name\" in ctx.nets: ctx.addClock(\"$name\", $target)" >> "$build/clocks.py"
    if [ "$target" -gt "$fastest" ]; then fastest=$target; fi
done

# Place and route, one core per seed
for seed in ${SEEDS:-1 2}; do
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
        --seed "$seed" --freq "$fastest" --pre-pack "$build/clocks.py" \
        --json "$build/$top.json" -l "$build/nextpnr_seed$seed.log" > /dev/null 2>&1 &
done
wait

# Summary
for seed in ${SEEDS:-1 2}; do
    log=$build/nextpnr_seed$seed.log
    echo "seed $seed"
    grep -q "Program finished normally" "$log" || echo "  nextpnr did not finish"
    grep "Max frequency for clock" "$log" | awk -F"'" '{last[$2] = $0} END {for (c in last) print "  " last[c]}'
done | tee "$build/summary.txt"

! grep -q "did not finish" "$build/summary.txt"
