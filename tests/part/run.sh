#!/usr/bin/env bash
# ============================================================================
# run.sh - partition testbench runs in both simulators
# ============================================================================
# Exits non-zero if any run fails, does not build or does not report a pass.
# The four-state simulator is called through tools/unit_sim.sh. The last
# runs feed the bench or the design a fault and pass only if they fail.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${PART_WORK:-$root/build/part-rtl/bench}
rtl=$root/rtl
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
cells=$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
failures=0

mkdir -p "$work"

if [ ! -f "$cells" ]; then
    echo "FAIL  kit cell models not found at $cells"
    exit 1
fi

design="clock_gate sram_256x128 sram_256x64 rf_64x64 booth_recoder csa_tree
        gl_fold gl_reduce gl_mul r8_stage pow8_shift part_ingress tile_store
        stage_one mid_transpose stage_two twiddle_store out_transpose
        write_back part_egress part_ctrl mbist ntt_part"
models="fakeram_256x128 fakeram_256x64 fakeregfile_64x64"

sources() {
    local package=$1
    echo "$package"
    for name in $design; do
        echo "$rtl/$name.sv"
    done
    for name in $models; do
        echo "$rtl/models/$name.sv"
    done
    echo "-v $cells"
    echo "$root/tests/part/ntt_part_tb.sv"
}

# Package copy with the narrow multiplier array
narrow=$work/width32/ntt_pkg.sv
mkdir -p "$(dirname "$narrow")"
sed 's/localparam int MUL_WIDTH = 64;/localparam int MUL_WIDTH = 32;/' "$rtl/ntt_pkg.sv" > "$narrow"
if ! grep -q 'localparam int MUL_WIDTH = 32;' "$narrow"; then
    echo "FAIL  package copy with MUL_WIDTH 32 not made"
    failures=$((failures + 1))
fi

# Two-state builds, one for each width
build() {
    local name=$1
    local package=$2
    local log=$work/$name.build.log
    if ! verilator --binary --timing --assert --timescale 1ps/1ps -j 4 \
            -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
            --top-module ntt_part_tb -Mdir "$work/$name.verilator" -o bench \
            $(sources "$package") > "$log" 2>&1; then
        echo "FAIL  $name  build (see $log)"
        failures=$((failures + 1))
    fi
}

build width64 "$rtl/ntt_pkg.sv"
build width32 "$narrow"

run() {
    local name=$1
    local package=$2
    local build=$3
    shift 3
    local log=$work/$name.two_state.log
    if "$work/$build.verilator/bench" "$@" > "$log" 2>&1 && grep -q "^PASS" "$log"; then
        echo "PASS  $name  two-state  $(grep '^PASS' "$log")"
    else
        echo "FAIL  $name  two-state (see $log)"
        failures=$((failures + 1))
    fi

    log=$work/$name.four_state.log
    if "$root/tools/unit_sim.sh" ntt_part_tb "$work/$name.four_state" \
            $(sources "$package") "$@" > "$log" 2>&1 && grep -q "^PASS" "$log"; then
        echo "PASS  $name  four-state"
    else
        echo "FAIL  $name  four-state (see $log)"
        failures=$((failures + 1))
    fi
}

run basic  "$rtl/ntt_pkg.sv" width64 +test=basic
run stream "$rtl/ntt_pkg.sv" width64 +test=stream
run single "$rtl/ntt_pkg.sv" width64 +test=single
run sweep  "$rtl/ntt_pkg.sv" width64 +test=sweep
run bist   "$rtl/ntt_pkg.sv" width64 +test=bist
for macro in 0 1 2 3 4 5 6 7 8 9; do
    run "bist_fault$macro" "$rtl/ntt_pkg.sv" width64 +test=bist_fault +fault=$macro
done
run basic_w32  "$narrow" width32 +test=basic
run stream_w32 "$narrow" width32 +test=stream
run single_w32 "$narrow" width32 +test=single
run sweep_w32  "$narrow" width32 +test=sweep

# Runs that must fail, each for its own cause
must_fail() {
    local name=$1
    local pattern=$2
    shift 2
    local log=$work/$name.log
    if "$@" > "$log" 2>&1; then
        echo "FAIL  $name  passed, but must fail"
        failures=$((failures + 1))
    elif grep -q "$pattern" "$log"; then
        echo "PASS  $name  failed as it must"
    else
        echo "FAIL  $name  failed for another cause (see $log)"
        failures=$((failures + 1))
    fi
}

must_fail bad_reference "^ERROR.*column 0 pair 2" \
    "$work/width64.verilator/bench" +test=basic +bad
must_fail idle_forced "ntt_part.sv.*ssertion" \
    "$work/width64.verilator/bench" +test=idle_forced
must_fail unknown_address "fakeram_256x128: unknown address" \
    "$root/tools/unit_sim.sh" ntt_part_tb "$work/unknown_address.four_state" \
    $(sources "$rtl/ntt_pkg.sv") +test=unknown_address

if [ "$failures" -ne 0 ]; then
    echo "$failures partition runs failed"
    exit 1
fi
echo "all partition runs passed"
