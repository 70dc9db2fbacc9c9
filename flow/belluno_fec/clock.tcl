# ============================================================================
# clock.tcl: belluno_fec clock trees
# ============================================================================

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# clk enters on the west edge at the row channel and runs along the channel to one buffer at the centre
# of the spine. The tree grows from there: symmetric branches to the four partition clock pins, at the
# middle of each spine edge, and the spine's own registers.
set block [current_block]
set south_west [[$block findInst u_part0] getBBox]
set north_east [[$block findInst u_part3] getBBox]
set spine_center_x [expr {([$south_west xMax] + [$north_east xMin]) / 2}]
set channel_center_y [expr {([$south_west yMax] + [$north_east yMin]) / 2}]

set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
set site_dbu [dbu $site_width]
set row_dbu  [dbu $row_height]
set trunk_x [expr {($spine_center_x - [$trunk_master getWidth] / 2) / $site_dbu * $site_dbu}]
set trunk_y [expr {$channel_center_y / $row_dbu * $row_dbu}]

set clock_net [[$block findBTerm $clock_port] getNet]
set trunk [odb::dbInst_create $block $trunk_master clkbuf_trunk]
set trunk_net [odb::dbNet_create $block clknet_trunk]
$trunk_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $trunk_net
}
[$trunk findITerm A] connect $clock_net
[$trunk findITerm Y] connect $trunk_net
$trunk setLocation $trunk_x $trunk_y
$trunk setPlacementStatus PLACED
global_connect
puts [format "clock trunk: %s at %.2f, %.2f um" $clock_trunk_buffer [microns $trunk_x] [microns $trunk_y]]

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The partitions' views give their own tree's latency behind each clock pin, against which the tree
# balances the spine's registers.
set_routing_layers -signal $signal_layers -clock $clock_layers
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Arrival at each partition's clock pin, against the budget; the four branches must match.
estimate_parasitics -placement
set arrivals {}
foreach partition $partitions {
    set pin [get_pins [lindex $partition 0]/clk]
    foreach corner {slow fast} {
        with_output_to_variable text {
            report_arrival -scene $corner -digits 1 $pin
        }
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            flow_fail "no clock arrival at [get_full_name $pin]: $text"
        }
        puts [format "clock pin %s corner %s arrival_ps %s:%s budget_ps %d" [get_full_name $pin] $corner \
                  $early $late $partition_pin_latency]
        dict lappend arrivals $corner $late
        if {$late > $partition_pin_latency} {
            flow_fail "clock arrives at [get_full_name $pin] at $late ps ($corner), over $partition_pin_latency ps"
        }
    }
}
dict for {corner values} $arrivals {
    set values [lsort -real $values]
    set spread [expr {[lindex $values end] - [lindex $values 0]}]
    puts [format "clock pins corner %s spread_ps %.1f limit_ps %.1f" $corner $spread $partition_pin_spread]
    if {$spread > $partition_pin_spread} {
        flow_fail "partition clock pins differ by $spread ps ($corner), over $partition_pin_spread ps"
    }
}
