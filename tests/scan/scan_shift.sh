#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh: scan shift simulation of a stitched netlist
# ============================================================================

set -uo pipefail

fail() {
    echo "FAIL scan shift: $*"
    exit 1
}

seconds_since() {
    awk -v start="$1" -v now="$EPOCHREALTIME" 'BEGIN { printf "%.1f", now - start }'
}

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

level=${1:-}
case "$level" in
    lane_partition) chains=2 ;;
    belluno_fec)    chains=5 ;;
    *)              fail "usage: $0 lane_partition|belluno_fec [NETLIST [PARTITION_NETLIST]]" ;;
esac
netlist=$(realpath -ms "${2:-build/$level/9_final.v}")
partition_netlist=$(realpath -ms "${3:-build/lane_partition/9_final.v}")
cd "$(dirname "$0")/../.."

work=${SCAN_SIM_DIR:-build/scan_sim}/$level
seed=${SCAN_SEED:-1}
platform=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}
cell_models=$platform/verilog/stdcell

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

for program in tclsh sed awk realpath; do
    command -v "$program" > /dev/null || fail "missing program $program"
done

sources=(
    "$cell_models/asap7sc7p5t_AO_RVT_TT_201020.v"
    "$cell_models/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    "$cell_models/asap7sc7p5t_OA_RVT_TT_201020.v"
    "$cell_models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
    tests/scan/scan_cells.sv
    rtl/sim/ICGx1_ASAP7_75t_R.sv
    rtl/sim/ICGx2_ASAP7_75t_R.sv
    rtl/sim/ICGx4_ASAP7_75t_R.sv
    rtl/sim/fakeregfile_64x64.sv
    tests/scan/scan_bench.sv
)
netlists=("$netlist")
if [[ $level == belluno_fec ]]; then
    netlists+=("$partition_netlist")
else
    partition_netlist=-
fi
for file in "${sources[@]}" "${netlists[@]}"; do
    [[ -s $file ]] || fail "missing file $file"
done

rm -rf "$work/run"
mkdir -p "$work/run" "$work/netlist"
started=$EPOCHREALTIME

# ----------------------------------------------------------------------------
# Chains in the netlist
# ----------------------------------------------------------------------------

echo "netlist    $netlist"
[[ $level == belluno_fec ]] && echo "partition  $partition_netlist"
tclsh tests/scan/scan_chains.tcl "$level" "$netlist" "$partition_netlist" "$work/run/plan.txt" \
    > "$work/run/trace.log" 2>&1
trace_status=$?
grep -E '^(PASS|FAIL|NOTE) ' "$work/run/trace.log"
if [[ ! -s $work/run/plan.txt ]] || (( $(grep -c '^chain ' "$work/run/plan.txt") != chains )); then
    tail -n 5 "$work/run/trace.log"
    fail "the netlist trace gave no chain plan"
fi
trace_time=$(seconds_since "$started")

# ----------------------------------------------------------------------------
# Netlist copies
# ----------------------------------------------------------------------------

# The kit models its regular threshold cells only. A cell's function does not
# depend on its threshold, so the copy maps the others onto them.
copies=()
for file in "${netlists[@]}"; do
    copy=$work/netlist/$(basename "$(dirname "$file")")_$(basename "$file")
    sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$file" > "$copy" || fail "cannot copy $file"
    copies+=("$copy")
done

defines=()
[[ $level == belluno_fec ]] && defines=(-DTOP_LEVEL)

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

arguments=()
while read -r kind index head tail clock length inverted; do
    case "$kind" in
        chain)
            [[ $clock == ring_clk ]] && clock_index=1 || clock_index=0
            arguments+=("+clock$index=$clock_index" "+length$index=$length" "+inverted$index=$inverted") ;;
        scan_flops)
            arguments+=("+flop_limit=$index") ;;
    esac
done < "$work/run/plan.txt"

shift_started=$EPOCHREALTIME
tools/scan_sim.sh "$work/run/shift.log" "$seed" "${defines[@]}" -- "${sources[@]}" "${copies[@]}" -- "${arguments[@]}"
shift_status=$?
shift_time=$(seconds_since "$shift_started")
grep -E '^(PASS|FAIL) chain' "$work/run/shift.log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

passed_chains=$(grep -c '^PASS chain' "$work/run/shift.log")
echo "time       trace $trace_time s, simulation $shift_time s, total $(seconds_since "$started") s"
if (( shift_status != 0 || passed_chains != chains )) || ! grep -q '^scan shift: every chain passed' "$work/run/shift.log"; then
    grep -m 3 -E 'FATAL|[Ee]rror' "$work/run/shift.log"
    fail "$passed_chains of $chains chains shifted correctly, see $work/run/shift.log"
fi
if (( trace_status != 0 )); then
    fail "netlist checks failed, see $work/run/trace.log"
fi
echo "PASS scan shift: $level, $chains chains"
