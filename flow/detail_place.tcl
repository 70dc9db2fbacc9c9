# ============================================================================
# detail_place.tcl: electrical repair and legal placement
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
stage_setup

read_stage_db
set_wire_model
read_constraints

# Repair
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1
repair_timing -setup -setup_margin $setup_margin

# Legal placement
detailed_placement
improve_placement
if {[catch {check_placement -verbose} message]} {
    flow_fail "placement is not legal: $message"
}
set faults [supply_faults 1]
if {[llength $faults]} {
    flow_fail "supplies: [lrange $faults 0 9]"
}

estimate_parasitics -placement
report_stage_summary detail_place $reports_dir/detail_place.txt

write_stage
