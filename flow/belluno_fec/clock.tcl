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

# ----------------------------------------------------------------------------
# Spine against the partitions
# ----------------------------------------------------------------------------

# The tree balances the spine's registers against the latest path in each partition's view, which
# ends at its latest register, while the partitions' registers lie earlier on average. Delay buffers
# in front of the four partition clock pins take up the difference, as far as the pin budget allows.
proc partition_tree_latency {corner} {
    set in [open [env_value PARTITION_CLOCK]]
    set lines [split [read $in] "\n"]
    close $in
    foreach line $lines {
        if {[llength $line] == 3 && [lindex $line 0] eq $::clock_port && [lindex $line 1] eq $corner} {
            return [lindex $line 2]
        }
    }
    flow_fail "no $corner latency of $::clock_port in [env_value PARTITION_CLOCK]"
}

proc pin_arrival {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 2 $pin
    }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        flow_fail "no clock arrival at [get_full_name $pin]: $text"
    }
    return [list $early $late]
}

# Mean arrival of the spine's registers less that of the partitions' registers, and the latest
# arrival at a partition clock pin
proc spine_balance {} {
    estimate_parasitics -placement
    set partition_means {}
    set latest 0
    foreach partition $::partitions {
        lassign [pin_arrival [get_pins [lindex $partition 0]/clk] slow] early late
        lappend partition_means [expr {($early + $late) / 2 + [partition_tree_latency slow]}]
        set latest [expr {max($latest, $late)}]
    }
    set partition_mean [expr {[tcl::mathop::+ {*}$partition_means] / [llength $partition_means]}]
    return [list [expr {[mean_clock_arrival $::clock_port slow] - $partition_mean}] $latest]
}

set ::clock_tree_built 1
set buffer_master [[ord::get_db] findMaster $partition_pin_buffer]
set added 0
lassign [spine_balance] balance latest
puts [format "spine against partitions: %+.1f ps, latest partition pin %.1f ps (SS)" $balance $latest]
while {$balance > $spine_balance / 4} {
    set step {}
    foreach partition $partitions {
        set name [lindex $partition 0]
        set iterm [[$block findInst $name] findITerm $clock_port]
        set net [$iterm getNet]
        set buffer [odb::dbInst_create $block $buffer_master clkbuf_pin_${name}_$added]
        set pin_net [odb::dbNet_create $block clknet_pin_${name}_$added]
        $pin_net setSigType CLOCK
        $iterm disconnect
        $iterm connect $pin_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $pin_net
        lappend step [list $iterm $net $buffer $pin_net]

        # Beside the pin, outside the partition
        set box [$iterm getBBox]
        set outline [[$block findInst $name] getBBox]
        if {[$box xMax] >= [$outline xMax]} {
            set x [expr {[$outline xMax] + [dbu $macro_halo]}]
        } else {
            set x [expr {[$outline xMin] - [dbu $macro_halo] - [$buffer_master getWidth]}]
        }
        $buffer setLocation $x [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
    }
    global_connect
    lassign [spine_balance] next_balance next_latest

    # A step that overshoots or passes the pin budget is taken back.
    if {$next_latest > $partition_pin_latency || abs($next_balance) >= abs($balance)} {
        foreach entry $step {
            lassign $entry iterm net buffer pin_net
            $iterm disconnect
            $iterm connect $net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $pin_net
        }
        puts [format "spine against partitions: one more buffer a pin would give %+.1f ps and %.1f ps at the pin" \
                  $next_balance $next_latest]
        break
    }
    incr added
    lassign [list $next_balance $next_latest] balance latest
    puts [format "spine against partitions: %+.1f ps, latest partition pin %.1f ps (SS), after %d buffers a pin" \
              $balance $latest $added]
}
estimate_parasitics -placement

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
