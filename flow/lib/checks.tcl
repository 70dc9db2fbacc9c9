# ============================================================================
# checks.tcl: stage checks and timing summaries
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Returns {unconstrained others text}: endpoints without a check, and every other finding of
# check_setup. Output that is not understood counts as a finding. Unclocked pins are counted from
# their list, where the clock pins of spare flops, tied low on purpose, are left out.
proc constraint_findings {} {
    with_output_to_variable text {
        check_setup -verbose
    }
    set unconstrained 0
    set others 0
    set unclocked_list 0
    set unclocked_unlisted 0
    foreach line [split $text "\n"] {
        if {[regexp {There (?:is|are) (\d+) unclocked register} $line -> count]} {
            set unclocked_list 1
            incr unclocked_unlisted $count
            continue
        }
        if {$unclocked_list && [regexp {^\s+(\S+)$} $line -> pin]} {
            incr unclocked_unlisted -1
            if {![string match spare_* $pin]} {
                incr others
            }
            continue
        }
        set unclocked_list 0
        if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $line -> count]} {
            incr unconstrained $count
        } elseif {[regexp {There (?:is|are) (\d+) } $line -> count]} {
            incr others $count
        } elseif {[regexp {^(Warning|Error)} $line]} {
            incr others
        }
    }
    incr others [expr {abs($unclocked_unlisted)}]
    return [list $unconstrained $others $text]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc box_inside_die {box} {
    set block [current_block]
    set die [$block getDieArea]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        return 0
    }
    foreach cutout [die_cutouts] {
        lassign $cutout x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            return 0
        }
    }
    return 1
}

# The part of the die's bounding box that an L-shaped die leaves out, as {x1 y1 x2 y2} in database
# units: the box between the inner corner and the missing corner of the bounding box.
proc die_cutouts {} {
    set polygon [[current_block] getDieAreaPolygon]
    if {[$polygon isRect]} {
        return {}
    }
    set points [$polygon getPoints]
    if {[lindex $points 0] eq [lindex $points end]} {
        set points [lrange $points 0 end-1]
    }
    if {[llength $points] != 6} {
        flow_fail "die outline with [llength $points] corners; only a box or an L is handled"
    }
    set xs [lsort -integer -unique [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
    lassign [list [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end]] x_low x_high y_low y_high
    foreach corner [list [list $x_low $y_low] [list $x_low $y_high] [list $x_high $y_low] [list $x_high $y_high]] {
        if {$corner ni $points} {
            set missing $corner
        }
    }
    foreach point $points {
        lassign $point x y
        if {$x ni [list $x_low $x_high] && $y ni [list $y_low $y_high]} {
            set inner $point
        }
    }
    lassign $missing mx my
    lassign $inner ix iy
    return [list [list [expr {min($mx, $ix)}] [expr {min($my, $iy)}] [expr {max($mx, $ix)}] [expr {max($my, $iy)}]]]
}

# Faults of macro placement: unplaced or movable, outside the die, off the manufacturing grid, or
# overlapping another macro.
proc macro_faults {} {
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set faults {}
    set macros [macro_instances]
    foreach macro $macros {
        set name [$macro getName]
        set box [$macro getBBox]
        if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$macro getPlacementStatus]"
            continue
        }
        if {![box_inside_die $box]} {
            lappend faults "$name lies outside the die"
        }
        lassign [$macro getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $macro || [string compare [$other getName] $name] < 0} {
                continue
            }
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    return $faults
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Supply pins of instances that are on no net, or on a net that is not a supply, and supply nets
# whose grid is not connected. Before legal placement cells stand off their rails, so only the grid
# itself is traced then.
proc supply_faults {{cells_legal 0}} {
    set faults {}
    foreach inst [[current_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
    set scope [expr {$cells_legal ? {} : {-floorplanning}}]
    foreach net [list $::power_net $::ground_net] {
        if {[catch {check_power_grid -net $net {*}$scope} message]} {
            lappend faults "grid of $net: $message"
        }
    }
    return $faults
}

# ----------------------------------------------------------------------------
# Placement stage checks
# ----------------------------------------------------------------------------

# Writes the four counts that the placement stage must keep at zero, and fails on any.
proc check_placement_stage {file} {
    lassign [constraint_findings] unconstrained others setup_text
    set macros   [macro_faults]
    set supplies [supply_faults]

    set counts [list \
        unconstrained_endpoints $unconstrained \
        unmatched_constraints   $::unmatched_constraints \
        illegal_macros          [llength $macros] \
        unconnected_supplies    [llength $supplies]]
    set out [open $file w]
    foreach {name count} $counts {
        puts $out "$name $count"
    }
    close $out

    puts $setup_text
    foreach fault [concat $macros [lrange $supplies 0 19]] {
        puts "fault: $fault"
    }
    foreach {name count} $counts {
        if {$count > 0} {
            flow_fail "$name $count (see $file and the log)"
        }
    }
    if {$others > 0} {
        flow_fail "check_setup reports $others other findings"
    }
}

# ----------------------------------------------------------------------------
# Timing and area summaries
# ----------------------------------------------------------------------------

proc report_stage_summary {stage file} {
    set block [current_block]
    set core [$block getCoreArea]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]] - [notch_area]}]

    with_output_to_variable setup_wns { report_wns -digits 1 }
    with_output_to_variable setup_tns { report_tns -digits 1 }
    with_output_to_variable hold_wns  { report_wns -min -digits 1 }
    with_output_to_variable hold_tns  { report_tns -min -digits 1 }

    set out [open $file w]
    puts $out "stage $stage"
    puts $out [format "cells %d cell_area_um2 %.1f macro_area_um2 %.1f core_area_um2 %.1f utilization_pct %.1f" \
                   $cells $cell_area $macro_area $core_area \
                   [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    puts $out [string trim "$setup_wns\n$setup_tns\n$hold_wns\n$hold_tns"]
    puts $out ""
    close $out
    report_checks -path_delay max -group_path_count 5 -format end >> $file
    report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} >> $file
    report_checks -path_delay min -group_path_count 3 -format end >> $file

    set text [read [set in [open $file]]]
    close $in
    puts [lindex [split $text "\n"] 1]
    puts [string trim "$setup_wns $setup_tns $hold_wns $hold_tns"]
}

proc notch_area {} {
    set area 0.0
    foreach cutout [die_cutouts] {
        lassign $cutout x1 y1 x2 y2
        set area [expr {$area + [microns [expr {$x2 - $x1}]] * [microns [expr {$y2 - $y1}]]}]
    }
    return $area
}

# ----------------------------------------------------------------------------
# Clock latency
# ----------------------------------------------------------------------------

# Mean register arrival of each clock at each corner, against the budget of the level's settings.
proc report_clock_latency_budget {file} {
    set out [open $file w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach corner [lmap scene [sta::scenes] { $scene name }] {
            set mean [mean_clock_arrival $name $corner]
            set line [format "clock %s corner %s mean_register_latency_ps %.1f" $name $corner $mean]
            if {[dict exists $::clock_latency_budget $name]} {
                append line [format " budget_ps %.1f" [dict get $::clock_latency_budget $name]]
            }
            puts $out $line
            puts $line
        }
    }
    close $out
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Violations left by the detailed router: the entries of its report and its markers in the design.
proc route_violations {file} {
    set count 0
    if {[file exists $file]} {
        set in [open $file]
        foreach line [split [read $in] "\n"] {
            if {[regexp {^\s*violation type:} $line]} {
                incr count
            }
        }
        close $in
    }
    foreach category [[current_block] getMarkerCategories] {
        if {[$category getName] eq "DRC"} {
            set markers [$category getMarkerCount]
            puts "router markers: $markers"
            set count [expr {max($count, $markers)}]
        }
    }
    return $count
}

# ----------------------------------------------------------------------------
# Watched paths
# ----------------------------------------------------------------------------

# Worst setup slack in ps of each group in watched_paths, {label option kind patterns} each, at SS
proc watched_setup_slacks {} {
    set slacks {}
    foreach watch $::watched_paths {
        lassign $watch label option kind patterns
        set objects [get_$kind $patterns]
        if {![llength $objects]} {
            flow_fail "watched paths $label: no $kind match $patterns"
        }
        set ends [find_timing_paths -path_delay max $option $objects -scene slow -group_path_count 1]
        if {![llength $ends]} {
            flow_fail "watched paths $label: no timed path"
        }
        set worst [tcl::mathfunc::min {*}[lmap end $ends { $end slack }]]
        dict set slacks $label [expr {$worst * 1e12}]
    }
    return $slacks
}
