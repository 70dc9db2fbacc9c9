# ============================================================================
# detail_place.tcl: electrical repair and legal placement
# ============================================================================

source flow/lib/design.tcl
source flow/lib/pins.tcl
source flow/lib/checks.tcl
stage_setup

read_stage_db
set_wire_model
set_level_padding
read_constraints

# Port buffers
# Each input port drives one buffer beside it, so that no gate hangs on a wire of the level above, and
# an output whose driver also feeds cells inside (a chain's last flop) gets a buffer of its own.
buffer_ports -inputs -buffer_cell $port_buffer
buffer_shared_outputs $port_buffer

# Repair
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1
repair_timing -setup -setup_margin $setup_margin

# Repair may rebuild an inverter pair and the gate before it into one gate that drives a port.
buffer_shared_outputs $port_buffer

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
