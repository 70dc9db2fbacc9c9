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

# Area for slack in setup repair
# The tool's setup repair stops where a further step costs more area than the slack it gains is
# worth. A level that sets repair_area_per_period lets it give that many percent of area for one
# percent of the period.
proc apply_tool_settings {} {
    if {[info exists ::repair_area_per_period]} {
        set_opt_config -area_per_period $::repair_area_per_period
    }
}
