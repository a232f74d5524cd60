#!/usr/bin/env bash
# ============================================================================
# netlist_sim.sh - four-state simulator call for gate-level netlists
# ============================================================================
# Arguments: top modules (one word, or several in one quoted word), work
# folder, then sources, defines and plusargs (absolute paths). Cell timing is
# left out, so the netlist runs at zero delay.
#
# With NETLIST_ACTIVITY set, the toggle counts of the scope
# NETLIST_ACTIVITY_SCOPE are written to that file as SAIF, from
# NETLIST_ACTIVITY_FROM_PS on. That time is in ticks of the finest precision
# among the sources, which must be 1 ps.
set -eu

tops=()
for top in $1; do
    tops+=(--top "$top")
done
work=$2
shift 2

activity=()
if [ -n "${NETLIST_ACTIVITY:-}" ]; then
    activity=(--activity "$NETLIST_ACTIVITY" --activity-scope "${NETLIST_ACTIVITY_SCOPE:?}"
              --activity-from "${NETLIST_ACTIVITY_FROM_PS:-0}")
fi

mkdir -p "$work"
cd "$work"
exec poppy sim --threads 1 --build-threads 4 --seed 1 -nospecify --timescale 1ns/1ps "${tops[@]}" "${activity[@]}" "$@"
