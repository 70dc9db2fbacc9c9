# ============================================================================
# route.tcl: global and detailed routing
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
stage_setup

read_stage_db
set_wire_model
set_level_padding
estimate_parasitics -placement
read_constraints 1

# Global routing
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $reports_dir/congestion.rpt

# Repair on global routes
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental

# Detailed routing
detailed_route -output_drc $reports_dir/route_drc.rpt -verbose 1
set violations [route_violations $reports_dir/route_drc.rpt]
if {$violations > 0} {
    flow_fail "$violations routing violations (see $reports_dir/route_drc.rpt)"
}

read_extracted_parasitics
report_stage_summary route $reports_dir/route.txt

write_stage
