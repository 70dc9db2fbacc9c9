# ============================================================================
# scan.tcl: scan flop swap and chain stitching
# ============================================================================

# The library's scan flops have only an inverted output, so every chain inverts at each stage.

# ----------------------------------------------------------------------------
# Flops and their scan twins
# ----------------------------------------------------------------------------

proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
        return SDFHx${drive}_ASAP7_75t_$flavour
    }
    if {[regexp {^DFFLQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
        return SDFLx${drive}_ASAP7_75t_$flavour
    }
    return ""
}

# Spare flops (spare_*) are on no chain.
proc is_scan_flop {inst} {
    return [expr {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}

proc is_register {inst} {
    return [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Each flop with a scan twin is replaced under the same name, with the scan enable on SE. The scan
# input stays open until the chains are stitched after a first placement.
proc swap_scan_flops {scan_enable_port report_file} {
    set db [ord::get_db]
    set block [current_block]
    set enable_net [[$block findBTerm $scan_enable_port] getNet]
    if {$enable_net eq "NULL"} {
        flow_fail "scan enable port $scan_enable_port drives no net"
    }

    set swapped [dict create]
    set kept {}
    foreach inst [$block getInsts] {
        if {![is_register $inst]} {
            continue
        }
        set old_master [[$inst getMaster] getName]
        set twin_name [scan_twin $old_master]
        if {$twin_name eq ""} {
            lappend kept "[$inst getName] $old_master"
            continue
        }
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} {
            flow_fail "scan twin $twin_name of $old_master is not in the libraries"
        }

        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $enable_net
        dict incr swapped "$old_master -> $twin_name"
    }

    set report [open $report_file w]
    dict for {pair count} $swapped {
        puts $report "swapped $count $pair"
    }
    foreach line $kept {
        puts $report "kept $line"
    }
    close $report
    puts "scan swap: [tcl::mathop::+ 0 {*}[dict values $swapped]] flops swapped, [llength $kept] kept"
}

# ----------------------------------------------------------------------------
# Clock of a flop
# ----------------------------------------------------------------------------

# The port that clocks a pin, found upstream through clock gates, buffers and inverters.
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set input [$cell findITerm $pin]
            if {$input ne "NULL"} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_location {name} {
    set box [[lindex [[[current_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops in horizontal bands, alternating direction, starting at the band and side nearest the
# head. Bands are about twice the mean spacing of the flops.
proc serpentine_order {flops head_location} {
    set count [llength $flops]
    if {$count == 0} {
        return {}
    }
    set box [[current_block] getCoreArea]
    set spacing [expr {sqrt(double([$box dx]) * [$box dy] / $count)}]
    set band_height [expr {max(1, round(2 * $spacing))}]

    lassign $head_location head_x head_y
    set from_top [expr {abs($head_y - [$box yMax]) < abs($head_y - [$box yMin])}]
    set from_east [expr {abs($head_x - [$box xMax]) < abs($head_x - [$box xMin])}]

    set bands [dict create]
    foreach flop $flops {
        lassign [inst_location $flop] x y
        set band [expr {($y - [$box yMin]) / $band_height}]
        if {$from_top} {
            set band [expr {-$band}]
        }
        dict lappend bands $band [list $x $flop]
    }

    set ordered {}
    set eastward [expr {!$from_east}]
    foreach band [lsort -integer [dict keys $bands]] {
        set row [lsort -real -index 0 [dict get $bands $band]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        foreach entry $row {
            lappend ordered [lindex $entry 1]
        }
        set eastward [expr {!$eastward}]
    }
    return $ordered
}

# A chain must not end on the first stage of a synchronizer, whose output would then leave the block.
proc move_off_chain_end {ordered patterns} {
    for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
        set name [[lindex $ordered $index] getName]
        set first_stage 0
        foreach pattern $patterns {
            if {[string match *$pattern* $name]} {
                set first_stage 1
            }
        }
        if {!$first_stage} {
            set flop [lindex $ordered $index]
            return [concat [lreplace $ordered $index $index] [list $flop]]
        }
    }
    flow_fail "every flop of a chain is a synchronizer first stage"
}

proc output_net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [current_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# Connects the tail port or instance pin to a new driver, and removes a tie cell left without loads.
proc reconnect_tail {tail net} {
    set block [current_block]
    set terminal [$block findBTerm $tail]
    if {$terminal eq "NULL"} {
        set terminal [$block findITerm $tail]
    }
    set old_net [$terminal getNet]
    if {$old_net ne "NULL"} {
        $terminal disconnect
        if {![llength [$old_net getBTerms]]} {
            set loads 0
            set ties {}
            foreach iterm [$old_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend ties [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads == 0} {
                foreach tie $ties {
                    odb::dbInst_destroy $tie
                }
                odb::dbNet_destroy $old_net
            }
        }
    }
    $terminal connect $net
}

proc head_net {head} {
    set block [current_block]
    set bterm [$block findBTerm $head]
    if {$bterm eq "NULL"} {
        flow_fail "scan head $head is not a port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $head]
        $bterm connect $net
    }
    return $net
}

# Each chain: {clock head tail ?anchor?}. A chain takes the flops of its clock, shared among the
# chains of that clock that name an anchor instance by the nearest anchor. It runs from its head
# port to its tail, a port or an instance pin.
proc stitch_scan_chains {chains synchronizer_patterns report_file} {
    set block [current_block]
    set by_clock [dict create]
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} {
            continue
        }
        dict lappend by_clock [clock_port_of [$inst findITerm CLK]] $inst
    }

    set report [open $report_file w]
    set used 0
    foreach chain $chains {
        lassign $chain clock head tail anchor
        set candidates {}
        if {[dict exists $by_clock $clock]} {
            set candidates [dict get $by_clock $clock]
        }
        set anchors {}
        foreach other $chains {
            if {[lindex $other 0] eq $clock && [lindex $other 3] ne ""} {
                lappend anchors [lindex $other 3]
            }
        }
        set flops {}
        foreach flop $candidates {
            if {$anchor ne ""} {
                lassign [inst_location $flop] x y
                set nearest ""
                foreach name $anchors {
                    lassign [inst_location [$block findInst $name]] ax ay
                    set distance [expr {abs($ax - $x) + abs($ay - $y)}]
                    if {$nearest eq "" || $distance < $nearest_distance} {
                        set nearest $name
                        set nearest_distance $distance
                    }
                }
                if {$nearest ne $anchor} {
                    continue
                }
            }
            lappend flops $flop
        }
        if {![llength $flops]} {
            flow_fail "chain $head -> $tail has no flops of $clock"
        }

        # Falling-edge flops lead, so that no bit is passed twice in one cycle.
        set falling {}
        set rising {}
        set net [head_net $head]
        foreach flop [serpentine_order $flops [port_location $head]] {
            if {[string match SDFL* [[$flop getMaster] getName]]} {
                lappend falling $flop
            } else {
                lappend rising $flop
            }
        }
        set ordered [move_off_chain_end [concat $falling $rising] $synchronizer_patterns]

        foreach flop $ordered {
            [$flop findITerm SI] connect $net
            set net [output_net_of $flop QN]
        }
        reconnect_tail $tail $net

        incr used [llength $ordered]
        puts $report "chain $head -> $tail clock $clock flops [llength $ordered] falling [llength $falling]"
        puts "scan chain $head -> $tail: [llength $ordered] flops of $clock"
    }

    set unchained [expr {[llength [concat {*}[dict values $by_clock]]] - $used}]
    puts $report "unchained scan flops $unchained"
    close $report
    if {$unchained} {
        flow_fail "$unchained scan flops are on no chain; clocks found: [dict keys $by_clock]"
    }
}
