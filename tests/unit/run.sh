#!/usr/bin/env bash
# ============================================================================
# run.sh - arithmetic unit testbenches in both simulators
# ============================================================================
# Exits non-zero if any bench fails, does not build, or does not report a
# pass. The four-state simulator is called through tools/unit_sim.sh.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${UNIT_WORK:-$root/build/arith/unit}
rtl=$root/rtl
bench=$root/tests/unit
failures=0

mkdir -p "$work"

run_bench() {
    local name=$1
    local top=$2
    local package=$3
    shift 3
    local sources="$package $* $bench/$top.sv"

    # Two-state, compiled
    local log=$work/$name.verilator.log
    if verilator --binary --timing -j 4 --top-module "$top" \
            -Mdir "$work/$name.verilator" $sources > "$log" 2>&1 \
        && "$work/$name.verilator/V$top" >> "$log" 2>&1 \
        && grep -q "$top PASSED" "$log"; then
        echo "PASS  $name  two-state"
    else
        echo "FAIL  $name  two-state (see $log)"
        failures=$((failures + 1))
    fi

    # Four-state
    log=$work/$name.four_state.log
    if "$root/tools/unit_sim.sh" "$top" "$work/$name.four_state" $sources > "$log" 2>&1 \
        && grep -q "$top PASSED" "$log"; then
        echo "PASS  $name  four-state"
    else
        echo "FAIL  $name  four-state (see $log)"
        failures=$((failures + 1))
    fi
}

# Package copy with the narrow multiplier array
narrow=$work/width32/ntt_pkg.sv
mkdir -p "$(dirname "$narrow")"
sed 's/localparam int MUL_WIDTH = 64;/localparam int MUL_WIDTH = 32;/' "$rtl/ntt_pkg.sv" > "$narrow"
if ! grep -q 'localparam int MUL_WIDTH = 32;' "$narrow"; then
    echo "FAIL  package copy with MUL_WIDTH 32 not made"
    failures=$((failures + 1))
fi

reduce="$rtl/csa_tree.sv $rtl/gl_fold.sv $rtl/gl_reduce.sv"
multiplier="$reduce $rtl/booth_recoder.sv $rtl/gl_mul.sv"

run_bench gl_mul     gl_mul_tb     "$rtl/ntt_pkg.sv" $multiplier
run_bench gl_mul_w32 gl_mul_tb     "$narrow"         $multiplier
run_bench r8_stage   r8_stage_tb   "$rtl/ntt_pkg.sv" $reduce "$rtl/r8_stage.sv"
run_bench pow8_shift pow8_shift_tb "$rtl/ntt_pkg.sv" $reduce "$rtl/pow8_shift.sv"

if [ "$failures" -ne 0 ]; then
    echo "$failures unit runs failed"
    exit 1
fi
echo "all unit runs passed"
