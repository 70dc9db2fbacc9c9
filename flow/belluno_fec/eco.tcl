# ============================================================================
# eco.tcl: belluno_fec repair on extracted wires
# ============================================================================

# Hold is repaired on the spine's side of the short paths between partition and spine flops, with
# the margin of the settings; setup only to zero, so that the routed wires move as little as
# possible. Repair works on the extracted wires.
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

detailed_route -output_drc $reports_dir/eco_drc.rpt -verbose 1
set violations [route_violations $reports_dir/eco_drc.rpt]
if {$violations > 0} {
    flow_fail "$violations routing violations after the repair (see $reports_dir/eco_drc.rpt)"
}
read_extracted_parasitics
