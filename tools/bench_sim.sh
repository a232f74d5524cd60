#!/usr/bin/env bash
# ============================================================================
# bench_sim.sh - four-state simulator call for the engine testbench
# ============================================================================
# Arguments: work folder, then sources and plusargs (absolute paths). The
# caller must read the log, since a BENCH FAIL line leaves the exit status 0.
set -eu

work=$1
shift

mkdir -p "$work"
cd "$work"
exec poppy sim --threads 1 --build-threads 2 --seed 1 -nospecify --timescale 1ns/1ps --top ntt_tb "$@"
