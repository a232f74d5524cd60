#!/usr/bin/env bash
# ============================================================================
# run.sh - four-state reset runs of both levels
# ============================================================================
# Exits non-zero unless each run reports its pass line. RTL_DIR may point at
# a patched copy of rtl/. The simulator is called through tools/unit_sim.sh.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${RESET_WORK:-$root/build/reset}
rtl=${RTL_DIR:-$root/rtl}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
cells=$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
failures=0

if [ ! -f "$cells" ]; then
    echo "FAIL  kit cell models not found at $cells"
    exit 1
fi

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
    if "$root/tools/unit_sim.sh" "$top" "$work/$top" $sources "$rtl"/models/*.sv -v "$cells" "$root/tests/reset/$top.sv" > "$log" 2>&1 \
        && grep -q "^$top PASSED" "$log"; then
        echo "PASS  $top  $(grep '^checked' "$log")"
    else
        grep -m 5 "^ERROR\|FAILED" "$log"
        echo "FAIL  $top  (see $log)"
        failures=$((failures + 1))
    fi
}

run_level part_reset_tb "$root/designs/ntt_part.json"
run_level top_reset_tb  "$root/design.json"

if [ "$failures" -ne 0 ]; then
    echo "$failures reset runs failed"
    exit 1
fi
echo "all reset runs passed"
