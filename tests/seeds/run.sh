#!/usr/bin/env bash
# ============================================================================
# run.sh - engine testbench runs at further seeds
# ============================================================================
# Runs each of the twelve bench runs at every seed of SEEDS in the four-state
# simulator (tools/bench_sim.sh), JOBS at a time. A run passes only if its
# last bench line is BENCH PASS and no BENCH FAIL was printed. The last run
# feeds the design a fault and passes only if it fails.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${SEEDS_WORK:-$root/build/seeds}
seeds=${SEEDS:-$(seq -s ' ' 100 119)}
jobs=${JOBS:-4}
period_ns=0.714
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
cells=$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests="workload three idle bist stalls single reset_clk reset_apb reset_both
       small multipass apb"

rm -rf "$work"
mkdir -p "$work/logs"

if [ ! -f "$cells" ]; then
    echo "FAIL  kit cell models not found at $cells"
    exit 1
fi

# Sources as the design description lists them
sources() {
    python3 - "$root" "$1" <<'PY'
import json, sys
root, swap = sys.argv[1], sys.argv[2]
design = json.load(open(f"{root}/design.json"))
for name in design["files"] + design["bench"]["files"]:
    path = f"{root}/{name}"
    if swap != "-" and name == "rtl/gl_reduce.sv":
        path = swap
    print(path)
PY
    ls "$root"/rtl/models/*.sv
    echo "-v"
    echo "$cells"
}

one_run() {
    local name=$1
    local swap=$2
    shift 2
    local log=$work/logs/$name.log
    "$root/tools/bench_sim.sh" "$work/sim/$name" $(sources "$swap") "$@" \
        +period_ns=$period_ns > "$log" 2>&1
    local status=$?
    echo $status > "$work/logs/$name.status"
    local last
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        echo "PASS  $name"
    else
        echo "FAIL  $name  (exit $status, last line: $last; see $log)"
    fi
}

# Every run at every seed
results=$work/results.txt
: > "$results"
for test in $tests; do
    for seed in $seeds; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        one_run "test=$test,seed=$seed" - +test=$test +seed=$seed >> "$results" &
    done
done
wait

expected=$(( $(echo $tests | wc -w) * $(echo $seeds | wc -w) ))
passed=$(grep -c '^PASS' "$results")
grep '^FAIL' "$results"

# A fault that must fail: the reduction's low add loses sum bit 0, which
# the bench must report as a wrong element on a run that ends normally
faulty=$work/fault/gl_reduce.sv
mkdir -p "$(dirname "$faulty")"
sed 's/= {1'"'"'b0, sum\[63:0\]}/= {1'"'"'b0, sum[63:1], 1'"'"'b0}/' "$root/rtl/gl_reduce.sv" > "$faulty"
fault_verdict='^BENCH FAIL pass [0-9]+ column [0-9]+ element [0-9]+ \(lane [0-9]+\): got [0-9a-f]+, expected [0-9a-f]+$'
fault_ok=0
if cmp -s "$faulty" "$root/rtl/gl_reduce.sv"; then
    echo "FAIL  fault copy of gl_reduce.sv not made"
elif one_run fault_sum "$faulty" +test=workload +seed=1 | grep -q '^PASS'; then
    echo "FAIL  fault_sum  passed, but must fail"
else
    fault_log=$work/logs/fault_sum.log
    fault_status=$(cat "$work/logs/fault_sum.status")
    fault_last=$(grep -v '^- ' "$fault_log" | grep -v '^\s*$' | tail -n 1)
    if [ "$fault_status" -eq 0 ] && echo "$fault_last" | grep -qE "$fault_verdict"; then
        echo "PASS  fault_sum  failed as it must: $fault_last"
        fault_ok=1
    else
        echo "FAIL  fault_sum  failed for another cause (exit $fault_status, last line: $fault_last; see $fault_log)"
    fi
fi

echo "$passed of $expected runs passed at seeds $(echo $seeds | cut -d' ' -f1) to $(echo $seeds | awk '{print $NF}')"
if [ "$passed" -ne "$expected" ] || [ "$fault_ok" -ne 1 ]; then
    exit 1
fi
