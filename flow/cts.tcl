# ============================================================================
# cts.tcl: clock tree and timing repair
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
stage_setup

read_stage_db
set_wire_model
read_constraints

# Level's clock tree
source flow/$design/clock.tcl

# Port budgets follow the built tree, so the constraints are read again before repair.
estimate_parasitics -placement
read_constraints 1
report_clock_latency_budget $reports_dir/clock.txt

# Repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
if {[catch {check_placement -verbose} message]} {
    flow_fail "placement is not legal: $message"
}

estimate_parasitics -placement
report_stage_summary cts $reports_dir/cts.txt

write_stage
