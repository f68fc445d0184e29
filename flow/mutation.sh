#!/bin/bash
# ============================================================================
# mutation.sh  Run the planted-fault table
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."
python3 flow/mutation.py run
