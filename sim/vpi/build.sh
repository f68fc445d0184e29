#!/bin/bash
# ============================================================================
# build.sh  Build the upset injection VPI module for Icarus
# ============================================================================
# usage: sim/vpi/build.sh <output folder>
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
output=${1:?output folder}
mkdir -p "$output"

# iverilog-vpi names the module after the first source file
cd "$output"
iverilog-vpi --name=upset "$here/upset.c" > build.log 2>&1 || { cat build.log; exit 1; }
test -f upset.vpi
