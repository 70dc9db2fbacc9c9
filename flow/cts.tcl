# ============================================================================
# cts.tcl: clock tree and timing repair
# ============================================================================

source flow/lib/design.tcl
source flow/lib/pins.tcl
source flow/lib/checks.tcl
stage_setup

read_stage_db
set_wire_model
set_level_padding
read_constraints

# Level's clock tree
source flow/$design/clock.tcl

# Port budgets follow the built tree, so the constraints are read again before repair.
estimate_parasitics -placement
read_constraints 1
report_clock_latency_budget $reports_dir/clock.txt

# Repair
# The setup slack of the syndrome and poison paths is reported on both sides of hold repair, whose
# buffers must not take it.
repair_timing -setup -setup_margin $setup_margin
set before_hold [watched_setup_slacks]
repair_hold $hold_margin
set after_hold [watched_setup_slacks]
set out [open $reports_dir/hold_repair.txt w]
dict for {label slack} $before_hold {
    set line [format "setup_slack_ps %s before_hold_repair %.1f after_hold_repair %.1f" $label $slack \
                  [dict get $after_hold $label]]
    puts $out $line
    puts $line
}
close $out

# Repair may rebuild an inverter pair and the gate before it into one gate that drives a port.
buffer_shared_outputs $port_buffer
detailed_placement
if {[catch {check_placement -verbose} message]} {
    flow_fail "placement is not legal: $message"
}

estimate_parasitics -placement
report_stage_summary cts $reports_dir/cts.txt

write_stage
