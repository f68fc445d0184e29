#!/bin/bash
# ============================================================================
# ooc_timing.sh  Out-of-context synthesis and timing of one channel
# ============================================================================
# usage: tests/unit/sdram_controller/ooc_timing.sh [build folder] [seed]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/sdram/ooc}
seed=${2:-1}
mkdir -p "$build"

sources=$(sed 's/#.*//' "$root/rtl/common/files.f" "$root/rtl/sdram/files.f" | sed '/^ *$/d' | sed "s#^#$root/#" | tr "\n" " ")

yosys -q -l "$build/yosys.log" -p "
    read_verilog -I$root/rtl/include $sources
    synth_ecp5 -abc9 -nowidelut -top sdram_controller -json $build/synth.json
    tee -o $build/utilization.txt stat
"

# Out of context the pads still need sites, because nextpnr packs IOLOGIC only
# into placed PIOs. Channel 0 takes bank 3 and two pins of bank 2.
python3 - "$build/synth.json" <<'PY'
import json, sys
path = sys.argv[1]
design = json.load(open(path))
sites = ["AB26", "AB27", "AB28", "AB29", "AB30", "AB31", "AB32", "AC26", "AC27", "AC28",
         "AC30", "AC31", "AC32", "AD26", "AD27", "AD29", "AD30", "AD32", "AE27", "AE28",
         "AE29", "AE30", "AE31", "AE32", "N32", "P28", "P29", "P30", "P31", "P32",
         "R26", "R27", "R29", "R30", "R32", "T26", "T27", "T28", "T29", "T30",
         "T31", "T32", "U26", "U27", "U28", "U29", "U30", "U31", "U32", "V26",
         "V27", "V29", "V32", "W28", "W29", "W30", "W31", "W32", "Y26", "Y27",
         "Y28", "Y29", "Y30", "Y32", "N26", "N27"]
module = design["modules"]["sdram_controller"]
pads = sorted(name for name, cell in module["cells"].items() if cell["type"] == "TRELLIS_IO")
if len(pads) != 66:
    sys.exit("expected 66 pads, found %d" % len(pads))
for name, site in zip(pads, sites):
    module["cells"][name]["attributes"]["LOC"] = site
    module["cells"][name]["attributes"]["IO_TYPE"] = "LVCMOS33"
json.dump(design, open(path, "w"))
PY

status=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed "$seed" \
    --freq 133 --json "$build/synth.json" --report "$build/report.json" -l "$build/nextpnr.log" \
    > /dev/null 2>&1 || status=$?

grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|TRELLIS_IO):" "$build/nextpnr.log" | sort -u
grep "Max frequency for clock" "$build/nextpnr.log" | tail -3
python3 - "$build/nextpnr.log" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
for source, target, body in re.findall(r"cross-domain path '([^']*)' -> '([^']*)':(.*?)ns routing", text, re.S):
    total = re.findall(r"^Info: +\w[\w-]* +[0-9.]+ +([0-9.]+) ", body, re.M)
    print("crossing %-26s -> %-26s %6s ns" % (source, target, total[-1] if total else "?"))
PY
grep "Program finished normally" "$build/nextpnr.log" > /dev/null || echo "nextpnr did not finish"
exit $status
