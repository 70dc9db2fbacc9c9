# ============================================================================
# eco.tcl: belluno_fec repair on extracted wires
# ============================================================================

# Hold is repaired on the spine's side of the short paths between partition and spine flops, with
# the margin of the settings; setup only to zero, so that the routed wires move as little as
# possible. Repair works on the extracted wires.
global_route -start_incremental

# Reset synchronizers in shift mode
# Test mode takes the synchronizers out of the reset paths, so shift mode times each reset pin as a
# plain input, with a removal check at the synchronizers' asynchronous clear. The functional
# constraints have no hold from the reset pins, so repair never sees that check: two delay cells in
# front of both stages of each synchronizer add about 50 ps at FF and 100 ps at SS.
set reset_synchronizers {u_main_reset_sync u_ring_reset_sync}
set reset_delay_cells   {HB4xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
set slew_buffer         BUFx4_ASAP7_75t_R
foreach synchronizer $reset_synchronizers {
    set clear_pins [get_pins $synchronizer.*/RESETN]
    if {[llength $clear_pins] != 2} {
        flow_fail "expected two clear pins in $synchronizer, found [llength $clear_pins]"
    }
    foreach cell $reset_delay_cells {
        insert_buffer -buffer_cell $cell -load_pins $clear_pins -buffer_name reset_delay -net_name reset_delay
    }
}

# Setup is repaired to zero here, so the partition budgets are set for that margin.
apply_partition_budgets 0 $hold_margin
repair_timing -setup -setup_margin 0
repair_hold $hold_margin

# Slew after hold repair
# A hold buffer on a long spine wire can end over the slew limit at SS. Its driver is sized up in place;
# a full electrical repair here would buffer hundreds of routed nets and cost setup.
with_output_to_variable slew_report {
    report_check_types -max_slew -violators
}
foreach line [split $slew_report "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        continue
    }
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} {
        continue
    }
    set cell [get_cells -of_objects $driver]
    if {[regexp {^(BUF|HB)} [get_property [get_lib_cells -of_objects $cell] name]]} {
        replace_cell $cell $slew_buffer
        puts "slew: [get_full_name $cell] drives [get_full_name $pin], now $slew_buffer"
    }
}
detailed_placement
global_route -end_incremental

detailed_route -output_drc $reports_dir/eco_drc.rpt -verbose 1
set violations [route_violations $reports_dir/eco_drc.rpt]
if {$violations > 0} {
    flow_fail "$violations routing violations after the repair (see $reports_dir/eco_drc.rpt)"
}
read_extracted_parasitics
