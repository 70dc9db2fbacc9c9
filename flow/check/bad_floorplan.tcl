# ============================================================================
# bad_floorplan.tcl: damaged copy of a placed design for the target check
# ============================================================================

# Turns one macro, moves one pin to another edge and opens the first link of the first chain, so
# that floorplan_check.tcl must fail on macro_orientation, pin_sides and scan_chains.
source flow/lib/design.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
stage_setup

read_timing_libraries
read_db [env_value IN_DB]
set block [current_block]

# Macro turned
set macro [lindex [macro_instances] 0]
set location [$macro getLocation]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation {*}$location
$macro setPlacementStatus FIRM

# Pin on the wrong edge
set port [lindex [dict get $pin_sides [lindex [dict keys $pin_sides] 0]] 0]
set bterm [lindex [ports_in_order [list $port]] 0]
set wrong_edge [expr {[lindex [dict keys $pin_sides] 0] eq "north" ? "south" : "north"}]
set die [$block getDieArea]
set x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set y [microns [expr {$wrong_edge eq "north" ? [$die yMax] : [$die yMin]}]]
place_pin -pin_name $bterm -layer $vertical_pin_layer -location [list $x $y] -force_to_die_boundary

# Chain opened
lassign [lindex $scan_chains 0] clock head tail
foreach iterm [[[$block findBTerm $head] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
    }
}

write_db [env_value OUT_DB]
puts "damaged: [$macro getName] to R0, $bterm to the $wrong_edge edge, $head opened"
