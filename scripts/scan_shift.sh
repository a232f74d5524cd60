#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh - scan shift simulation through every chain
# ============================================================================
# Usage: scan_shift.sh LEVEL WORK NETLIST [BLOCK_NETLIST]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:?level}
work=${2:?work folder}
netlist=${3:?netlist}
block_netlist=${4:-}
kit=${KIT_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
cells=$kit/verilog/stdcell

fail() {
    echo "Error: $*"
    echo "FAIL scan_shift_$level: $*"
    exit 1
}

for path in "$netlist" $block_netlist; do
    [ -f "$path" ] || fail "netlist $path does not exist"
done
[ -n "${MEASURE_LEFS:-}" ] || fail "MEASURE_LEFS is not set"
[ -d "$cells" ] || fail "kit cell models not found at $cells"

mkdir -p "$work"
work=$(cd "$work" && pwd)

# ----------------------------------------------------------------------------
# Chains from the netlist
# ----------------------------------------------------------------------------

block_args=()
if [ -n "$block_netlist" ]; then
    block_args=(--block ntt_part "$block_netlist")
fi
# shellcheck disable=SC2086
if ! python3 "$root/scripts/scan_chains.py" "$netlist" "${block_args[@]}" --lef $MEASURE_LEFS \
        --plusargs "$work/chains.plusargs" --report "$work/chains.rpt"; then
    fail "chains or unscanned flops of $netlist did not pass the trace"
fi

# ----------------------------------------------------------------------------
# Run-time netlist copies
# ----------------------------------------------------------------------------

# The kit has models for its RVT cells only, and the LVT and SLVT cells have
# the same function, so the copies use RVT masters throughout. Tap and fill
# cells have no pins and are dropped.
prepare() {
    sed -E -e '/^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$/d' \
           -e 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' "$1" > "$2"
}
sources=("$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
         "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
         "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
         "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
         "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
         "$root/rtl/models/fakeram_256x128.sv"
         "$root/rtl/models/fakeram_256x64.sv"
         "$root/rtl/models/fakeregfile_64x64.sv")
if [ -n "$block_netlist" ]; then
    prepare "$block_netlist" "$work/block.v"
    sources+=("$work/block.v")
fi
prepare "$netlist" "$work/level.v"
sources+=("$work/level.v" "$root/tests/scan/scan_shift_tb.sv")

defines=()
if [ "$level" = ntt_top ]; then
    defines=(+define+SCAN_TOP)
fi

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

log=$work/shift.log
mapfile -t plusargs < "$work/chains.plusargs"
"$root/tools/netlist_sim.sh" scan_shift_tb "$work/sim" "${defines[@]}" "${sources[@]}" "${plusargs[@]}" > "$log" 2>&1
status=$?
grep -E "^chain [0-9]+:" "$log"

chains=$(grep -c "^+length" "$work/chains.plusargs")
failed=$(grep -cE "^chain [0-9]+: .* [1-9][0-9]* wrong$" "$log")
if [ $status -ne 0 ] || ! grep -q "^PASS $chains chains shifted" "$log"; then
    if ! grep -qE "^chain [0-9]+: " "$log"; then
        fail "the simulation did not run (see $log)"
    fi
    if [ "$failed" -eq 0 ]; then
        fail "the simulation ended with status $status and no pass (see $log)"
    fi
    echo "FIGURE scan_shift_${level}_failed_chains $failed"
    echo "FAIL scan_shift_$level: $failed of $chains chains did not shift (see $log)"
    exit 1
fi
echo "FIGURE scan_shift_${level}_failed_chains 0"
echo "PASS scan_shift_$level: $chains chains shifted their full length and more"
