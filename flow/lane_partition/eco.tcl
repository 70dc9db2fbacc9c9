# ============================================================================
# eco.tcl: lane_partition repair on extracted wires
# ============================================================================

# Hold keeps the margin that flat timing takes from a block; setup is repaired to zero only, so
# that the routed wires move as little as possible. Repair works on the extracted wires.
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_hold $hold_margin
detailed_placement
global_route -end_incremental

detailed_route -output_drc $reports_dir/eco_drc.rpt -verbose 1
set violations [route_violations $reports_dir/eco_drc.rpt]
if {$violations > 0} {
    flow_fail "$violations routing violations after the repair (see $reports_dir/eco_drc.rpt)"
}
read_extracted_parasitics
