#!/usr/bin/env bash
# ============================================================================
# run.sh - four-state reset runs of both levels
# ============================================================================
# Exits non-zero unless each run reports its pass line. RTL_DIR may point at
# a patched copy of rtl/. Given the final netlists of the partition and the
# top, the same benches run on them too. The simulator is called through
# tools/unit_sim.sh and tools/netlist_sim.sh.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${RESET_WORK:-$root/build/reset}
rtl=${RTL_DIR:-$root/rtl}
part_netlist=${1:-}
top_netlist=${2:-}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
cells=$kit/verilog/stdcell
failures=0

if [ ! -f "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" ]; then
    echo "FAIL  kit cell models not found at $cells"
    exit 1
fi
if [ -n "$part_netlist" ] && { [ ! -f "$part_netlist" ] || [ ! -f "${top_netlist:-/}" ]; }; then
    echo "FAIL  netlists '$part_netlist' and '$top_netlist' not found"
    exit 1
fi
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Sources of a level, from its design description
level_sources() {
    python3 - "$1" "$rtl" <<'PYTHON'
import json, pathlib, sys
design = json.loads(pathlib.Path(sys.argv[1]).read_text())
rtl = pathlib.Path(sys.argv[2])
print(" ".join(str(rtl / pathlib.Path(name).relative_to("rtl")) for name in design["files"]))
PYTHON
}

run_level() {
    local top=$1
    local design=$2
    local sources
    sources=$(level_sources "$design") || { echo "FAIL  $top  (no sources from $design)"; failures=$((failures + 1)); return; }
    local log=$work/$top.log
    mkdir -p "$work"
    if "$root/tools/unit_sim.sh" "$top" "$work/$top" $sources "$rtl"/models/*.sv \
            -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$root/tests/reset/$top.sv" > "$log" 2>&1 \
        && grep -q "^$top PASSED" "$log"; then
        echo "PASS  $top  RTL  $(grep '^checked' "$log")"
    else
        grep -m 5 "^ERROR\|FAILED" "$log"
        echo "FAIL  $top  RTL  (see $log)"
        failures=$((failures + 1))
    fi
}

# Final netlists at zero delay, every cell flavour on its RVT model, without
# tap and filler cells
prepare() {
    sed -E -e '/^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$/d' \
           -e 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' "$1" > "$2"
}

run_netlist() {
    local top=$1
    shift
    local log=$work/$top.netlist.log
    local sources=("$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
                   "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
                   "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
                   "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
                   "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
                   "$rtl"/models/*.sv "$@" "$root/tests/reset/$top.sv")
    if "$root/tools/netlist_sim.sh" "$top" "$work/$top.netlist" "${sources[@]}" > "$log" 2>&1 \
        && grep -q "^$top PASSED" "$log"; then
        echo "PASS  $top  netlist  $(grep '^checked' "$log")"
    else
        grep -m 5 "^ERROR\|FAILED" "$log"
        echo "FAIL  $top  netlist  (see $log)"
        failures=$((failures + 1))
    fi
}

run_level part_reset_tb "$root/designs/ntt_part.json"
run_level top_reset_tb  "$root/design.json"

if [ -n "$part_netlist" ]; then
    prepare "$part_netlist" "$work/part_netlist.v"
    prepare "$top_netlist" "$work/top_netlist.v"
    run_netlist part_reset_tb "$work/part_netlist.v"
    run_netlist top_reset_tb "$work/part_netlist.v" "$work/top_netlist.v"
fi

if [ "$failures" -ne 0 ]; then
    echo "$failures reset runs failed"
    exit 1
fi
echo "all reset runs passed"
