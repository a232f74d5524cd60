#!/usr/bin/env bash
# ============================================================================
# equiv.sh - eqcheck of a final netlist against the RTL
# ============================================================================
set -euo pipefail

# Settings
work_dir=${1:?usage: tools/equiv.sh WORK_DIR}
: "${EQUIV_TOP:?}" "${EQUIV_NETLIST:?}" "${EQUIV_STAGES:?}" "${EQUIV_HINTS:?}"
: "${EQUIV_RTL:?}" "${EQUIV_LIBS:?}" "${EQUIV_CLOCKS:?}" "${EQUIV_BUDGET:?}"
EQUIV_BOXES=${EQUIV_BOXES:-}
EQUIV_HOLD=${EQUIV_HOLD:-}
EQUIV_REMOVE=${EQUIV_REMOVE:-}
THREADS=${THREADS:-4}
tools_dir=$(dirname "$(readlink -f "$0")")

fail() {
    echo "Error: $*" >&2
    exit 1
}

# Inputs
for path in "$EQUIV_NETLIST" "$EQUIV_STAGES" "$EQUIV_HINTS" $EQUIV_RTL $EQUIV_LIBS; do
    [ -e "$path" ] || fail "missing input $path"
done

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
mkdir -p "$work_dir"
work=$(readlink -f "$work_dir")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
netlist=$(readlink -f "$EQUIV_NETLIST")

libs=()
for lib in $EQUIV_LIBS; do
    libs+=("$(readlink -f "$lib")")
done

# Reference
sources=()
for source in $EQUIV_RTL; do
    case " ${sources[*]-} " in *" $source "*) ;; *) sources+=("$source") ;; esac
done
ref_args=(--top "$EQUIV_TOP" --threads "$THREADS" -o "$work/in/ref.v" --findings "$work/in/ref.findings")
for lib in "${libs[@]}"; do
    ref_args+=(--lib "$lib")
done
for box in $EQUIV_BOXES; do
    ref_args+=(--blackbox "$box")
done
for port in $EQUIV_REMOVE; do
    ref_args+=(--remove-port "$port")
done
gatesyn ref "${ref_args[@]}" "${sources[@]}" > "$work/ref.log" 2>&1 || fail "gatesyn ref failed (log $work/ref.log)"

# Netlist copy
copy_args=()
for port in $EQUIV_REMOVE; do
    copy_args+=(--remove-port "$port")
done
python3 "$tools_dir/equiv_netlist.py" "$netlist" "$work/in/net.v" "${copy_args[@]}"

# Synthesis stages
# The stages instantiate the hardened blocks without a definition, and
# eqcheck drops the whole ladder for that, so each copy gets the boxes.
cp -r "$(readlink -f "$EQUIV_STAGES")" "$work/in/stages"
cp -r "$(readlink -f "$EQUIV_HINTS")" "$work/in/hints"
for stage in "$work"/in/stages/*.v "$work"/in/hints/*.v; do
    for box in $EQUIV_BOXES; do
        if ! grep -q "^module $box\b" "$stage"; then
            cat "$work/in/ref.v.boxes" >> "$stage"
            break
        fi
    done
done

# An x of the reference must be free to take any value where the findings
# name one, as for the unused ends of a case.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

quoted() {
    local list="" item
    for item in "$@"; do
        list+="${list:+, }'$item'"
    done
    echo "$list"
}

constants=""
for hold in $EQUIV_HOLD; do
    constants+="${constants:+, }${hold%%=*}: ${hold#*=}"
done

# Job
clocks=($EQUIV_CLOCKS)
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$EQUIV_TOP'"
    echo "verilog_design2_top: '$EQUIV_TOP'"
    echo "liberty_files: [$(quoted "${libs[@]}")]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [$(quoted "${clocks[@]}")]"
    if [ ${#clocks[@]} -gt 1 ]; then
        echo "control_rule: off"
    fi
    if [ -n "$constants" ]; then
        echo "constants: {$constants}"
    fi
    echo "hints: ['in/stages', 'in/hints']"
    echo "budget_wall_s: $EQUIV_BUDGET"
    echo "threads: $THREADS"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Check
# Only exit 0 is a pass. A run that outlives its own budget by two minutes
# is stopped and fails like an undecided one.
start=$(date +%s)
status=0
(cd "$work" && timeout --kill-after=30 $((EQUIV_BUDGET + 120)) eqcheck --config job.yaml) > "$work/run.log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
grep -h "Verdict:" "$work/run.log" | tail -n 1 | cut -c 1-600 || true
echo "$EQUIV_TOP: eqcheck exit $status after $elapsed s (job $work/job.yaml)"
if [ "$status" -ne 0 ]; then
    echo "FAIL $EQUIV_TOP: the final netlist is not proved equal to the RTL"
    exit 1
fi
echo "PASS $EQUIV_TOP: the final netlist equals the RTL"
