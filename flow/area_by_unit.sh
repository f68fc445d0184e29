#!/bin/bash
# ============================================================================
# area_by_unit.sh  Synthesized size of every unit of the full design
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/area
mkdir -p "$build"
cd "$root"

sources=$(flow/expand_files.sh rtl/system/files.f | tr "\n" " ")

# The units keep their hierarchy here, so the figures are a little above the
# flattened netlist of flow/synth.sh.
export TMPDIR=/tmp
yosys -q -l "$build/yosys.log" -p "
    read_verilog -Irtl/include $sources
    hierarchy -top readout_top
    setattr -mod -set keep_hierarchy 1 *fe_link_receiver* *packet_builder* *port_datapath* *transport_engine* \
        *eth_mac* *sdram_controller* *core_registers* *scrubber* *clock_monitor* *watchdog* *regbus* \
        *spi_slave* *mdio_master*
    synth_ecp5 -nowidelut -top readout_top -run :map_gates
    techmap -map +/techmap.v t:\$alu r:Y_WIDTH<=14 %i
    synth_ecp5 -nowidelut -top readout_top -run map_gates:
    tee -q -o $build/stat.txt stat
"

python3 flow/area_by_unit.py "$build/stat.txt" | tee "$build/area.txt"
