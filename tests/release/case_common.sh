# ============================================================================
# case_common.sh  Stimulus and sources of a top-level case
# ============================================================================
# Sourced by the release scripts after they have set root.

# ============================================================================
# Case settings
# ============================================================================
# Reads stimulus, plusargs, starve, pages and limit of a case from the case table of
# tests/top/run_top.sh, so a release run follows any change made there.
case_settings() {
    local block
    block=$(awk -v name="    $1)" '$0 == name {on = 1; next} on {print} on && /;;/ {exit}' \
            "$root/tests/top/run_top.sh")
    stimulus=""
    plusargs=""
    starve=""
    pages=""
    limit=""
    eval "${block%;;*}"
    if [ -z "$stimulus" ] || [ -z "$plusargs" ] || [ -z "$pages" ] || [ -z "$limit" ]; then
        echo "case $1 not found in tests/top/run_top.sh"
        return 1
    fi
}

# ============================================================================
# Stimulus
# ============================================================================
make_stimulus() {
    local work=$1
    shift
    PYTHONPATH=$root/model /usr/bin/python3 -m refmodel.stimulus "$work" "$@" || return 1

    # same lead-in idles as the top-level runner
    local link
    for link in 0 1 2 3 4 5 6 7; do
        [ -f "$work/link$link.hex" ] || { echo "stimulus file link$link.hex missing"; return 1; }
        { echo "30000040"; cat "$work/link$link.hex"; } > "$work/link$link.tmp"
        mv "$work/link$link.tmp" "$work/link$link.hex"
    done

    local name
    for name in expected.hex open.hex open.txt; do
        [ -s "$work/$name" ] || { echo "stimulus file $name missing"; return 1; }
    done
}

# first connection opened on a port, the one the short case starves of credit
starved_connection() {
    awk -v port="$2" '$1 == "OPEN" && $2 == "port=" port { sub("conn=", "", $3); print $3; exit }' "$1/open.txt"
}

# ============================================================================
# Sources
# ============================================================================
design_sources() {
    "$root/flow/expand_files.sh" rtl/system/files.f || return 1
    ls "$root"/sim/models/ecp5/*.v
}

bench_sources() {
    local model
    for model in fe_sender rgmii_phy sdram_model spi_master far_end_peer; do
        echo "$root/sim/models/$model.v"
    done
}
