#!/usr/bin/env bash
# ============================================================================
# scan_sim.sh: simulator command of the scan shift simulation
# ============================================================================
# Usage: tools/scan_sim.sh LOG SEED DEFINES -- SOURCES -- PLUSARGS
# The bench starts from a random two-state value in every flop, as a chip
# does at power-up, so that a chain that is not clocked holds a known value.

set -uo pipefail

log=$1
seed=$2
shift 2

defines=()
while (( $# )) && [[ $1 != -- ]]; do
    defines+=("$1")
    shift
done
shift

sources=()
while (( $# )) && [[ $1 != -- ]]; do
    sources+=("$1")
    shift
done
shift

command -v poppy > /dev/null || { echo "missing program poppy" > "$log"; exit 1; }

nice -n 10 poppy sim -nospecify --timescale 1ns/1ps --top scan_bench \
    "--two-state=random:$seed" --two-state-module scan_bench \
    "${defines[@]}" "${sources[@]}" "+seed=$seed" "$@" > "$log" 2>&1
