#!/bin/bash
# ============================================================================
# expand_files.sh  Expand a nested file list to absolute paths
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

expand() {
    while read -r line; do
        line=${line%%#*}
        line=${line//[[:space:]]/}
        [ -z "$line" ] && continue
        [ -f "$root/$line" ] || { echo "missing file $line" >&2; exit 1; }
        case $line in
            *.f) expand < "$root/$line" ;;
            *)   echo "$root/$line" ;;
        esac
    done
}

expand < "$root/$1" | awk '!seen[$0]++'
