# ============================================================================
# clock.tcl: lane_partition clock trees
# ============================================================================

# ----------------------------------------------------------------------------
# SRAM port gates off the tree
# ----------------------------------------------------------------------------

# Each SRAM clock pin is driven by a clock gate of its own. The tree builder would put the gates on a
# tree of their own, clocked well before the flops, so their clock pins are taken off and joined to
# the register tree once it stands.
proc sram_gate {sram pin} {
    set net [[$sram findITerm $pin] getNet]
    if {$net eq "NULL"} {
        flow_fail "[$sram getName]/$pin is not connected"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    flow_fail "no clock gate drives [$sram getName]/$pin"
}

set srams [instances_of_master $sram_master]
set sram_gates [dict create]
set gate_master [[ord::get_db] findMaster $sram_gate_master]
foreach sram $srams {
    foreach pin $sram_clock_pin_names {
        set gate [sram_gate $sram $pin]
        dict set sram_gates [$sram getName] $pin $gate
        [$gate findITerm CLK] disconnect
        $gate swapMaster $gate_master
    }
}

# ----------------------------------------------------------------------------
# Register gates
# ----------------------------------------------------------------------------

# The registers behind the RTL's ICGx1 gates were the partition's latest sinks after routing, about
# 30 ps after the free ones, because the gate drives its leaf buffer slowly. A stronger gate shortens
# those branches, which the top's tree balances the spine against.
set register_gate_cell [[ord::get_db] findMaster $register_gate_master]
set register_gates 0
foreach inst [instances_of_master ICGx1_ASAP7_75t_R] {
    $inst swapMaster $register_gate_cell
    incr register_gates
}
puts "register gates sized up to $register_gate_master: $register_gates"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Leaf buffers of clk that no clock gate follows: each drives register clock pins.
proc ungated_from {net port} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq $port}]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                if {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
                    return 0
                }
                set input [[$iterm getInst] findITerm A]
                if {$input ne "NULL"} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return 0
}

set leaf_buffers {}
foreach inst [[current_block] getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    foreach driver [$net getITerms] {
        set buffer [$driver getInst]
        if {[$driver isOutputSignal] && [regexp {^BUF} [[$buffer getMaster] getName]] &&
            [lsearch -exact $leaf_buffers $buffer] < 0 && [ungated_from $net $sram_clock_port]} {
            lappend leaf_buffers $buffer
        }
    }
}
if {![llength $leaf_buffers]} {
    flow_fail "no ungated leaf of $sram_clock_port for the SRAM clock pins"
}

# Each SRAM's gates stand beside its clock pins and are fed by the parent of the nearest leaf buffer,
# so that the SRAM is clocked with that leaf's registers.
set block [current_block]
foreach sram $srams {
    lassign [inst_location $sram] sram_x sram_y

    set nearest ""
    foreach buffer $leaf_buffers {
        lassign [inst_location $buffer] x y
        set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $buffer
            set nearest_distance $distance
        }
    }

    set box [$sram getBBox]
    foreach pin $sram_clock_pin_names {
        set gate [dict get $sram_gates [$sram getName] $pin]
        [$gate findITerm CLK] connect [[$nearest findITerm A] getNet]

        # In the channel, level with the pin
        set pin_box [[$sram findITerm $pin] getBBox]
        if {$sram_orientation eq "MY"} {
            set x [expr {[$box xMax] + [dbu $macro_halo]}]
        } else {
            set x [expr {[$box xMin] - [dbu $macro_halo] - [[$gate getMaster] getWidth]}]
        }
        $gate setLocation $x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        $gate setPlacementStatus PLACED
    }
    puts [format "%s: gates clocked from %s, %.1f um from the SRAM" [$sram getName] [$nearest getName] \
              [microns $nearest_distance]]
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock arrival
# ----------------------------------------------------------------------------

# A leaf's parent leaves the SRAM clock pins well after the registers, because the gate and the
# macro's pins add to its delay. Both gates of an SRAM are moved up the tree together, one level at a
# time, while that brings the pins' arrival at SS nearer the registers' mean arrival.
proc sram_pin_arrival {sram} {
    set pin [get_pins -of_objects [get_cells [$sram getName]] -filter "name == [lindex $::sram_clock_pin_names 0]"]
    with_output_to_variable text {
        report_arrival -scene slow -digits 2 $pin
    }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        flow_fail "no clock arrival at [$sram getName]: $text"
    }
    return [expr {($early + $late) / 2}]
}

proc driver_input_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set input [[$iterm getInst] findITerm A]
            if {$input eq "NULL" || ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                return NULL
            }
            return [$input getNet]
        }
    }
    return NULL
}

proc connect_gates {inputs net} {
    foreach input $inputs {
        $input disconnect
        $input connect $net
    }
}

read_constraints 1
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk slow]
foreach sram $srams {
    set inputs {}
    foreach pin $sram_clock_pin_names {
        lappend inputs [[dict get $sram_gates [$sram getName] $pin] findITerm CLK]
    }
    set arrival [sram_pin_arrival $sram]
    set levels 0
    while {[set parent [driver_input_net [[lindex $inputs 0] getNet]]] ne "NULL"} {
        set net [[lindex $inputs 0] getNet]
        connect_gates $inputs $parent
        estimate_parasitics -placement
        set next [sram_pin_arrival $sram]
        if {abs($next - $register_mean) >= abs($arrival - $register_mean)} {
            connect_gates $inputs $net
            break
        }
        set arrival $next
        incr levels
    }
    estimate_parasitics -placement
    puts [format "%s: gates %d levels up, arrival %.1f ps against a register mean of %.1f ps (SS)" \
              [$sram getName] $levels $arrival $register_mean]
}
