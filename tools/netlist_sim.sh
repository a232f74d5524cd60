#!/usr/bin/env bash
# ============================================================================
# netlist_sim.sh - four-state simulator call for gate-level netlists
# ============================================================================
# Arguments: top module, work folder, then sources, defines and plusargs
# (absolute paths). Cell timing is left out, so the netlist runs at zero delay.
set -eu

top=$1
work=$2
shift 2

mkdir -p "$work"
cd "$work"
exec poppy sim --threads 1 --build-threads 4 --seed 1 -nospecify --timescale 1ns/1ps --top "$top" "$@"
