#!/usr/bin/env bash
# ============================================================================
# run.sh: register crossing runs at real clock periods
# ============================================================================
# Usage: tests/crossing/run.sh [--rtl FILE] [--out DIR] [--seeds N] [--case N]
# CROSSING_SIM holds the simulator command (tools/tools.mk). It is run with
# the source list, the seed and the plusargs as its arguments.

set -uo pipefail
cd "$(dirname "$0")/../.."

crossing_rtl=rtl/register_crossing.sv
out=build/crossing
seeds=5
only=

while (( $# )); do
    case $1 in
        --rtl)   crossing_rtl=$2; shift 2 ;;
        --out)   out=$2; shift 2 ;;
        --seeds) seeds=$2; shift 2 ;;
        --case)  only=$2; shift 2 ;;
        *)       echo "usage: $0 [--rtl FILE] [--out DIR] [--seeds N] [--case N]"; exit 2 ;;
    esac
done

if [[ -z ${CROSSING_SIM:-} ]]; then
    echo "FAIL crossing: no simulator command in CROSSING_SIM (run make crossing-tests)"
    exit 1
fi
if [[ ! -s $crossing_rtl ]]; then
    echo "FAIL crossing: no RTL file $crossing_rtl"
    exit 1
fi

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
mkdir -p "$out"
sources=(
    rtl/sim/ICGx1_ASAP7_75t_R.sv
    rtl/clock_gate.sv
    rtl/sync_2ff.sv
    rtl/reset_sync.sv
    "$crossing_rtl"
    tb/register_crossing_tb.sv
)
for file in "${sources[@]}"; do
    [[ -s $file ]] || { echo "FAIL crossing: missing source $file"; exit 1; }
    realpath "$file"
done > "$out/files.f"
echo "crossing RTL  $crossing_rtl"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Each line: case, clk period in ps, ring_clk period in ns, expectation, extra plusargs.
# The bad reset order must fail on a shadow that takes an unwritten value.
runs=(
    "1 855.6 10 pass"
    "1 855.6 4  pass"
    "1 855.6 8  pass"
    "1 941   10 pass"
    "2 855.6 4  pass"
    "2 855.6 10 pass"
    "2 855.6 20 pass"
    "2 855.6 20 unwritten +bad_order"
    "3 855.6 4  pass"
    "3 855.6 10 pass"
    "3 855.6 50 pass"
    "3 941   10 pass"
    "4 855.6 4  pass"
    "4 855.6 20 pass"
    "4 855.6 50 pass"
)

passed=0
failed=0
started=$EPOCHREALTIME
number=0

# Seeds are fixed by the place of a run in the list, whatever is selected.
for run in "${runs[@]}"; do
    number=$((number + 1))
    read -r test_case clk_ps ring_ns expected extra <<< "$run"
    [[ -n $only && $only != "$test_case" ]] && continue
    for (( round = 1; round <= seeds; round++ )); do
        seed=$((number * 100 + round))
        name="case$test_case-clk$clk_ps-ring$ring_ns${extra:+-bad}-seed$seed"
        log="$out/$name.log"
        plusargs=(+case="$test_case" +clk_ps="$clk_ps" +ring_ns="$ring_ns" ${extra:+"$extra"})
        begin=$EPOCHREALTIME

        timeout 300 bash -c "$CROSSING_SIM" crossing-sim "$out/files.f" "$seed" "${plusargs[@]}" > "$log" 2>&1
        status=$?
        seconds=$(awk -v start="$begin" -v now="$EPOCHREALTIME" 'BEGIN { printf "%.1f", now - start }')
        summary=$(grep -m 1 '^summary:' "$log" | sed 's/^summary: //')

        if [[ $expected == pass ]]; then
            if (( status == 0 )) && grep -q "^CROSSING PASS case $test_case" "$log"; then
                result=pass
            else
                result=FAIL
            fi
        else
            # The check must fail, and on the expected fault.
            if (( status != 0 )) && grep -q "^CROSSING FAIL case $test_case" "$log" && grep -q "^FAIL $expected " "$log"; then
                result=pass
                summary="failed as expected: $summary"
            else
                result=FAIL
                summary="expected a failure of kind $expected: ${summary:-no summary}"
            fi
        fi

        if [[ $result == pass ]]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            (( status == 124 )) && summary="time-out: $summary"
            if grep -q -E '^(FAIL|ERROR)' "$log"; then
                grep -E '^(FAIL|ERROR)' "$log" | head -n 6
            else
                tail -n 4 "$log"
            fi
        fi
        printf '%-4s %-42s %5s s  %s\n' "$result" "$name" "$seconds" "${summary:-no summary (exit $status)}"
    done
done

total=$(awk -v start="$started" -v now="$EPOCHREALTIME" 'BEGIN { printf "%.1f", now - start }')
echo "time  $total s, logs in $out"
if (( passed + failed == 0 )); then
    echo "FAIL crossing: no run selected"
    exit 1
fi
echo "crossing: $passed passed, $failed failed"
(( failed == 0 ))
