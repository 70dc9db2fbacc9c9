# ============================================================================
# layout_hooks.tcl: layout tool options the flow scripts leave out
# ============================================================================

# Hold repair
# The tool's hold repair also pads ends that meet the margin, to keep slack in hand. On extracted
# wires a single end under the margin brought about 430 delay cells, most of them on scan-in pins
# and on groups whose budgets had not changed, so only ends that miss the margin are padded.
proc hold_repair_options {} {
    return {-hold_missed_only}
}
