#!/bin/bash
# ============================================================================
# lint.sh  Verilator lint of the full design
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/lint

sources=$(flow/expand_files.sh rtl/system/files.f | tr "\n" " ")
primitives=$(ls $PWD/sim/models/ecp5/*.v)

# Width and naming warnings are left to review; every other warning fails.
verilator --lint-only --timing -Wall -Wno-ZERODLY \
    -Wno-WIDTH -Wno-DECLFILENAME -Wno-UNUSED -Wno-PINCONNECTEMPTY -Wno-VARHIDDEN \
    -Wno-PINMISSING -Wno-GENUNNAMED -Wno-SYNCASYNCNET -Wno-IMPORTSTAR \
    -Irtl/include --top-module readout_top flow/lint.vlt $primitives $sources 2>&1 | tee build/lint/lint.log

! grep -q "^%\(Warning\|Error\)" build/lint/lint.log
echo "lint: PASS"
