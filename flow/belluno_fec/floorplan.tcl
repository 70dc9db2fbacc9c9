# ============================================================================
# floorplan.tcl: belluno_fec outline, partitions, pins and annex
# ============================================================================

# ----------------------------------------------------------------------------
# Outline from the partition
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [current_block]

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

set master [$db findMaster $partition_master]
set partition_width  [microns [$master getWidth]]
set partition_height [microns [$master getHeight]]

set west_x   [snap_up $die_margin $partition_x_grid]
set east_x   [snap_up [expr {$west_x + $partition_width + $spine_width}] $partition_x_grid]
set south_y  [snap_up $die_margin $partition_y_grid]
set north_y  [snap_up [expr {$south_y + $partition_height + $row_channel}] $partition_y_grid]

set main_width  [snap_up [expr {$east_x + $partition_width + $die_margin}] $site_width]
set die_height  [snap_up [expr {$north_y + $partition_height + $die_margin}] $row_height]
set die_width   [snap_up [expr {$main_width * (1 + $annex_width_share)}] $site_width]
set notch_y     [snap_up [expr {$die_height * (1 - $notch_height_share)}] $row_height]

# The core stays a row below the notch, whose edge would otherwise carry a rail that no strap reaches.
set outline [list 0 0 $die_width 0 $die_width $notch_y $main_width $notch_y $main_width $die_height 0 $die_height]
set core_notch_y [expr {$notch_y - $row_height}]
set core [list 0 0 $die_width 0 $die_width $core_notch_y $main_width $core_notch_y $main_width $die_height 0 $die_height]
initialize_floorplan -site $site_name -die_area $outline -core_area $core
source $platform_dir/openRoad/make_tracks.tcl

puts [format "die %.3f x %.3f um, notch %.3f to %.3f by %.3f to %.3f, partitions %.3f x %.3f" \
          $die_width $die_height $main_width $die_width $notch_y $die_height $partition_width $partition_height]
puts [format "spine x %.3f to %.3f, row channel y %.3f to %.3f" \
          [expr {$west_x + $partition_width}] $east_x [expr {$south_y + $partition_height}] $north_y]

# Outline against the die-area goal, and channels against their limit
# The partition grid rounds the row channel and the margins up, so each is checked as built.
set die_area [expr {$die_width * $die_height}]
puts [format "bounding box %.1f um2, goal at most %.1f um2" $die_area $die_area_goal]
if {$die_area > $die_area_goal} {
    flow_fail [format "bounding box of %.1f um2 over the goal of %.1f um2" $die_area $die_area_goal]
}
set channels [dict create \
    west          $west_x \
    south         $south_y \
    "row channel" [expr {$north_y - $south_y - $partition_height}] \
    north         [expr {$die_height - $north_y - $partition_height}] \
    east          [expr {$main_width - $east_x - $partition_width}]]
dict for {name width} $channels {
    puts [format "channel %-11s %.3f um, limit %.1f um" $name $width $channel_limit]
    if {$width > $channel_limit} {
        flow_fail [format "%s channel of %.3f um, over %.1f um" $name $width $channel_limit]
    }
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

foreach partition $partitions {
    lassign $partition name orientation column row
    set x [expr {$column ? $east_x : $west_x}]
    set y [expr {$row ? $north_y : $south_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# The annex under the notch takes no logic; fill and decap go there at the end. The blockage is soft
# because its rows keep their taps.
create_blockage -soft -region [list $main_width 0 $die_width $core_notch_y]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Receive and transmit ports of the two partitions of a column, interleaved bit by bit over the
# column's width; in a mirrored column bit 0 is at the east end.
foreach {edge names} {south {rx_data rx_valid} north {tx_data tx_valid}} {
    foreach column {0 1} {
        set members {}
        foreach partition $partitions {
            if {[lindex $partition 2] == $column} {
                lappend members [lindex $partition 0]
            }
        }
        set ports {}
        foreach name $names {
            set width [expr {$name in {rx_valid tx_valid} ? 1 : 100}]
            for {set bit 0} {$bit < $width} {incr bit} {
                foreach member $members {
                    set index [string index $member end]
                    lappend ports "${name}\[[expr {$width * $index + $bit}]\]"
                }
            }
        }
        set x [expr {$column ? $east_x : $west_x}]
        if {$column} {
            set ports [lreverse $ports]
        }
        place_pins_on_edge $ports $vertical_pin_layer $edge [expr {$x + $pin_corner_space}] \
            [expr {$x + $partition_width - $pin_corner_space}]
    }
}

# West edge: clk at the middle of the row channel, the rest below and above it.
set middle [expr {($south_y + $partition_height + $north_y) / 2.0}]
place_pins_on_edge [ports_in_order $west_pins_below] $horizontal_pin_layer west \
    [expr {$middle - $west_pin_span}] [expr {$middle - 1.0}]
place_pins_on_edge [ports_in_order $west_pins_above] $horizontal_pin_layer west \
    [expr {$middle + 1.0}] [expr {$middle + $west_pin_span}]
set tracks [layer_tracks $horizontal_pin_layer [expr {$middle - 0.5}] [expr {$middle + 0.5}]]
place_pin -pin_name $middle_pin -layer $horizontal_pin_layer -location [list 0 [lindex $tracks 0]] \
    -force_to_die_boundary

check_all_pins_placed
