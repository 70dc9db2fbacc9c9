# ============================================================================
# handoff_sdc.tcl: one mode's constraints as read on the final layout
# ============================================================================

# The mode's constraints count port budgets from the mean register arrival through the sign-off
# helper. Written back after the tree, they name the chosen register clock pin instead, so that the
# file stands alone. The slow corner chooses the pin, as in the flow's final timing.
source flow/lib/design.tcl
stage_setup

read_timing_libraries slow
read_db [env_value IN_DB]
read_spef [env_value IN_SPEF]

set ::clock_tree_built 1
read_sdc [env_value SDC_MODE]
write_sdc -no_timestamp [env_value OUT_SDC]
