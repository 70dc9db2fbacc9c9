# ============================================================================
# pins.tcl: port ordering, pin placement and port buffers
# ============================================================================

# Ports of each named bus or scalar, buses in ascending bit order.
proc ports_in_order {names} {
    set ordered {}
    foreach name $names {
        set bits {}
        foreach bterm [[current_block] getBTerms] {
            set port [$bterm getName]
            if {$port eq $name} {
                lappend bits [list -1 $port]
            } elseif {[regexp {^(.*)\[(\d+)\]$} $port -> base index] && $base eq $name} {
                lappend bits [list $index $port]
            }
        }
        if {![llength $bits]} {
            flow_fail "no port named $name"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend ordered [lindex $bit 1]
        }
    }
    return $ordered
}

# Track positions in microns of a layer across its direction, between low and high.
proc layer_tracks {layer_name low high} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [[current_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        set positions [$grid getGridX]
    } else {
        set positions [$grid getGridY]
    }
    set tracks {}
    foreach position $positions {
        set micron [microns $position]
        if {$micron >= $low && $micron <= $high} {
            lappend tracks $micron
        }
    }
    return $tracks
}

# Places the ports in order along an edge, one every step of whole tracks, centred in the span.
# An empty name leaves its place free.
proc place_pins_on_edge {ports layer edge low high} {
    set tracks [layer_tracks $layer $low $high]
    set step [expr {[llength $tracks] / max(1, [llength $ports])}]
    if {$step < 2} {
        flow_fail "[llength $ports] pins do not fit $edge between $low and $high um on $layer"
    }
    set first [expr {([llength $tracks] - $step * ([llength $ports] - 1)) / 2}]

    set die [[current_block] getDieArea]
    set index $first
    foreach port $ports {
        set position [lindex $tracks $index]
        incr index $step
        if {$port eq ""} {
            continue
        }
        switch $edge {
            south { set location [list $position [microns [$die yMin]]] }
            north { set location [list $position [microns [$die yMax]]] }
            west  { set location [list [microns [$die xMin]] $position] }
            east  { set location [list [microns [$die xMax]] $position] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    }
}

# Every port must have a placed pin.
proc check_all_pins_placed {} {
    set missing {}
    foreach bterm [[current_block] getBTerms] {
        set placed 0
        foreach pin [$bterm getBPins] {
            if {[$pin getPlacementStatus] ne "NONE"} {
                set placed 1
            }
        }
        if {!$placed} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing]} {
        flow_fail "ports without a pin: [lrange $missing 0 9]"
    }
}

# ----------------------------------------------------------------------------
# Output buffers
# ----------------------------------------------------------------------------

# Puts a buffer in front of each output port whose net also has loads inside the block, or whose
# driver is a gate rather than a flip-flop, so that no gate drives a wire of the level above.
proc buffer_shared_outputs {buffer_cell} {
    foreach bterm [[current_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
            continue
        }
        set loads 0
        set gate 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set master [[$iterm getInst] getMaster]
                set gate [expr {![$master isBlock] && ![regexp {^(SDF|DFF|DHL|DLL|BUF|INV|HB)} [$master getName]]}]
            }
        }
        if {$loads > 0 || $gate} {
            insert_buffer -buffer_cell $buffer_cell -load_pins [get_ports [$bterm getName]] \
                -buffer_name output_buffer -net_name output_net
            puts "output buffer: [$bterm getName], $loads loads inside, [expr {$gate ? "driven by a gate" : "driven by a flip-flop"}]"
        }
    }
}
