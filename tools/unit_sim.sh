#!/usr/bin/env bash
# ============================================================================
# unit_sim.sh - four-state simulator call for unit testbenches
# ============================================================================
# Arguments: top module, work folder, then the source files (absolute paths).
set -eu

top=$1
work=$2
shift 2

mkdir -p "$work"
cd "$work"
exec poppy sim --threads 1 --build-threads 4 --seed 1 --top "$top" "$@"
