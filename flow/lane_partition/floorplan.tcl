# ============================================================================
# floorplan.tcl: lane_partition outline, SRAMs, pins and channels
# ============================================================================

# ----------------------------------------------------------------------------
# Area from the netlist
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [current_block]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Taps: one every tap distance in each row, and one at each row end.
set tap_master_cell [$db findMaster $tap_master]
set tap_area [expr {[microns [$tap_master_cell getWidth]] * [microns [$tap_master_cell getHeight]]}]
set final_cell_area [expr {$cell_area_growth * $cell_area}]
set core_area [expr {($final_cell_area + $macro_area) / $target_utilization}]
foreach pass {1 2} {
    set width  [expr {sqrt($core_area / $aspect_ratio)}]
    set height [expr {$aspect_ratio * $width}]
    set taps   [expr {($height / $row_height) * ($width / $tap_distance + 2)}]
    set core_area [expr {($final_cell_area + $macro_area + $taps * $tap_area) / $target_utilization}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set width  [expr {sqrt($core_area / $aspect_ratio)}]
set sites  [expr {2 * round($width / $site_width / 2.0) + 1}]
set rows   [expr {2 * round($aspect_ratio * $width / $row_height / 2.0)}]

# A fixed outline overrides the one sized from the netlist.
if {[llength $fixed_outline]} {
    set sites [expr {round([lindex $fixed_outline 0] / $site_width)}]
    set rows  [expr {round([lindex $fixed_outline 1] / $row_height) - 2}]
}
set width  [expr {$sites * $site_width}]
set height [expr {($rows + 2) * $row_height}]

# The rows stay one row inside the south and north edges: rails on the edge would reach past it, and
# the abstract's obstruction with them, which shorts every wire that the top brings to a pin there.
initialize_floorplan -site $site_name -die_area [list 0 0 $width $height] \
    -core_area [list 0 $row_height $width [expr {$height - $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "outline: %.3f x %.3f um, %d rows, cells %.1f um2, SRAMs %.1f um2, taps about %.0f" \
          $width $height $rows $cell_area $macro_area $taps]
set rows_area [expr {$width * ($height - 2 * $row_height)}]
puts [format "utilization: %.1f%% of the scan netlist, %.1f%% planned at the end" \
          [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / $rows_area}] \
          [expr {100.0 * ($final_cell_area + $macro_area + $taps * $tap_area) / $rows_area}]]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
               [instances_of_master $sram_master]]
if {[llength $srams] != $sram_columns * $sram_rows} {
    flow_fail "expected [expr {$sram_columns * $sram_rows}] $sram_master, found [llength $srams]"
}
set sram_width  [microns [[$db findMaster $sram_master] getWidth]]
set sram_height [microns [[$db findMaster $sram_master] getHeight]]

# Each SRAM sits on the grid by itself, so a column has a small gap between its two macros. The
# columns stand on the rows kept for the receive logic, and their top is reported against half height.
set row_pitch [expr {ceil($sram_height / $macro_grid) * $macro_grid}]
set column_bottom [expr {ceil($sram_south_space / $macro_grid) * $macro_grid}]
set column_top [expr {$column_bottom + ($sram_rows - 1) * $row_pitch + $sram_height}]
if {$column_top > $height - $row_height} {
    flow_fail "SRAM columns reach [format %.2f $column_top] um in an outline of [format %.2f $height] um"
}
puts [format "SRAM columns: %.2f to %.2f um, top %+.2f um from half height" \
          $column_bottom $column_top [expr {$column_top - $height / 2.0}]]
set column_height [expr {($sram_rows - 1) * $row_pitch + $sram_height}]
set column_pitch [expr {$sram_width + $sram_channel}]

set index 0
for {set column 0} {$column < $sram_columns} {incr column} {
    for {set row 0} {$row < $sram_rows} {incr row} {
        set sram [lindex $srams $index]
        set x [expr {$column * $column_pitch}]
        set y [expr {$column_bottom + $row * $row_pitch}]
        place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $sram_orientation -exact
        $sram setPlacementStatus FIRM
        incr index
    }
}

# Channels on the pin side take no cells at global placement; repair may still buffer there.
for {set column 0} {$column < $sram_columns} {incr column} {
    set x [expr {$column * $column_pitch + $sram_width}]
    create_blockage -soft -region [list $x $column_bottom [expr {$x + $sram_channel}] \
                                       [expr {$column_bottom + $column_height}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set low  $pin_corner_space
set high [expr {$width - $pin_corner_space}]
place_pins_on_edge [ports_in_order $south_pins] $vertical_pin_layer south $low $high
place_pins_on_edge [ports_in_order $north_pins] $vertical_pin_layer north $low $high

# clk stands alone at half height, with a free place on either side.
set east_ports {}
foreach group $east_pin_groups {
    lappend east_ports {*}[ports_in_order $group]
}
set middle [expr {[llength $east_ports] / 2}]
set east_ports [linsert $east_ports $middle "" $middle_pin ""]
place_pins_on_edge $east_ports $horizontal_pin_layer east $pin_corner_space \
    [expr {$height - $pin_corner_space}]

check_all_pins_placed
