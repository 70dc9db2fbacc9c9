#!/bin/bash
# ============================================================================
# x_check.sh: four-state reset check of the control outputs
# ============================================================================
# Usage: tools/x_check.sh [--fault]
# With --fault the check runs on a copy of the RTL in which the ring node's
# head_valid flop has no reset, and passes only if the check fails there.
# X_CHECK_SOURCES names another source tree (rtl/, tb/) in place of the
# project's own, such as a patched copy.

set -u
cd "$(dirname "$0")/.."

sources=${X_CHECK_SOURCES:-.}
out=build/tb/x_check
if [ "$sources" != "." ]; then
  out=$sources/x_check
fi
mode=${1:-}
mkdir -p "$out"

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------
rtl_files=$(cat "$sources/rtl/files.f" "$sources/rtl/sim/files.f" | grep -v '^\s*#' | grep -v '^\s*$' | sed "s:^:$sources/:")
if [ "$mode" = "--fault" ]; then
  rm -rf "$out/rtl_fault"
  mkdir -p "$out/rtl_fault"
  cp "$sources"/rtl/*.sv "$sources"/rtl/sim/*.sv "$out/rtl_fault/"
  sed -i '/head_valid *<= *1.b0;/d' "$out/rtl_fault/ring_node.sv"
  if cmp -s "$sources/rtl/ring_node.sv" "$out/rtl_fault/ring_node.sv"; then
    echo "X CHECK FAIL: the fault could not be placed in ring_node.sv"
    exit 1
  fi
  rtl_files=$(for f in $rtl_files; do echo "$out/rtl_fault/$(basename "$f")"; done)
fi
{ echo "$rtl_files"; echo "$sources/tb/x_check_tb.sv"; } > "$out/files.f"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
log="$out/x_check${mode:+_fault}.log"
nice poppy sim -f "$out/files.f" --top x_check_tb --threads 2 > "$log" 2>&1
status=$?
grep -E "X CHECK|error" "$log" | head -12

if [ $status -eq 0 ] && grep -q "^X CHECK PASS" "$log"; then
  passed=1
else
  passed=0
fi

if [ "$mode" = "--fault" ]; then
  if [ $passed -eq 0 ] && grep -q "X CHECK FAIL" "$log"; then
    echo "X CHECK FAULT CAUGHT: an unreset flop gives unknown control outputs"
    exit 0
  fi
  echo "X CHECK FAIL: the unreset flop went unnoticed (see $log)"
  exit 1
fi
if [ $passed -eq 1 ]; then
  echo "X CHECK PASSED (log $log)"
  exit 0
fi
echo "X CHECK FAILED (log $log)"
exit 1
