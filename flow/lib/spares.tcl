# ============================================================================
# spares.tcl: spare cell groups and their survival check
# ============================================================================

# A group is the cell list of the level's settings, placed side by side at one point of a grid over
# the free rows, with one tie-low cell that holds every input of the group. Outputs stay open, so a
# metal-only change can take any cell by cutting its inputs from the tie.

proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

proc spare_label {master_name} {
    regexp {^([A-Z]+[0-9]*)} $master_name -> label
    return [string tolower $label]
}

# ----------------------------------------------------------------------------
# Free places
# ----------------------------------------------------------------------------

# Boxes {x1 y1 x2 y2} that a group must not touch: macros with their halo, blockages and the die's
# cutouts.
proc spare_keepouts {halo} {
    set keepouts {}
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    foreach blockage [[current_block] getBlockages] {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend keepouts {*}[die_cutouts]
    return $keepouts
}

# The row that holds the box from x1 to x2 at the row's own height y1, or "" where none does or a
# keep-out touches the box.
proc spare_row {x1 y1 x2 rows keepouts} {
    if {![dict exists $rows $y1]} {
        return ""
    }
    foreach entry [dict get $rows $y1] {
        lassign $entry row row_x1 row_x2 row_y2
        if {$x1 < $row_x1 || $x2 > $row_x2} {
            continue
        }
        foreach keepout $keepouts {
            lassign $keepout kx1 ky1 kx2 ky2
            if {$x1 < $kx2 && $kx1 < $x2 && $y1 < $ky2 && $ky1 < $row_y2} {
                return ""
            }
        }
        return $row
    }
    return ""
}

# Lower left corners of a square grid over the core, of exactly count points where a group of the
# given width fits. The pitch shrinks until enough points are free; surplus points are thinned
# evenly.
proc spare_grid {count width keepouts} {
    set core [[current_block] getCoreArea]
    set first_row [lindex [[current_block] getRows] 0]
    set row_height [[$first_row getBBox] dy]
    set site [$first_row getSpacing]
    set rows [dict create]
    foreach row [[current_block] getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list $row [$box xMin] [$box xMax] [$box yMax]]
    }
    set pitch [expr {sqrt(double([$core dx]) * [$core dy] / $count)}]
    for {set pass 0} {$pass < 200} {incr pass} {
        set points {}
        for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
            set row_y [expr {[$core yMin] + int(($y - [$core yMin]) / $row_height) * $row_height}]
            for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
                set x1 [expr {[$core xMin] + int(($x - $width / 2 - [$core xMin]) / $site) * $site}]
                set row [spare_row $x1 $row_y [expr {$x1 + $width}] $rows $keepouts]
                if {$row ne ""} {
                    lappend points [list $x1 $row_y $row]
                }
            }
        }
        if {[llength $points] >= $count} {
            set chosen {}
            for {set index 0} {$index < $count} {incr index} {
                lappend chosen [lindex $points [expr {$index * [llength $points] / $count}]]
            }
            return [list [microns [expr {round($pitch)}]] $chosen]
        }
        set pitch [expr {$pitch * 0.97}]
    }
    flow_fail "no grid holds $count spare groups of [microns $width] um"
}

# ----------------------------------------------------------------------------
# Creation
# ----------------------------------------------------------------------------

# Creates groups for share of the level's cells (taps, fill and macros aside), places them on the
# grid, fixed until release_spare_cells, and keeps them from repair. Flip-flops stay free of
# dont_touch, which the tree builder refuses on any flop; their clock is tied low, so no clock tree
# or chain reaches them.
proc place_spare_cells {share group_masters tie_master_name report_file} {
    set db [ord::get_db]
    set block [current_block]

    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isFiller] && ![$master isEndCap] &&
            [$master getType] ne "CORE_WELLTAP"} {
            incr cells
        }
    }
    set groups [expr {max(1, round($share * $cells / [llength $group_masters]))}]

    set tie_master [$db findMaster $tie_master_name]
    if {$tie_master eq "NULL"} {
        flow_fail "tie cell $tie_master_name is not in the libraries"
    }
    set masters {}
    set width [$tie_master getWidth]
    foreach name $group_masters {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            flow_fail "spare cell $name is not in the libraries"
        }
        lappend masters $master
        incr width [$master getWidth]
    }
    lassign [spare_grid $groups $width [spare_keepouts [dbu $::macro_halo]]] pitch points

    set group 0
    foreach point $points {
        lassign $point x y row
        set prefix [format "spare_g%03d" $group]
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
        set tie_net [odb::dbNet_create $block ${prefix}_low]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $tie_net
            }
        }
        set cells_of_group [list $tie]
        set index [dict create]
        foreach master $masters {
            set label [spare_label [$master getName]]
            dict incr index $label
            set name ${prefix}_${label}_[dict get $index $label]
            set inst [odb::dbInst_create $block $master $name]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            lappend cells_of_group $inst
        }
        foreach inst $cells_of_group {
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [[$inst getMaster] getWidth]
            if {![regexp {^SDF} [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
            }
        }
        $tie_net setDoNotTouch 1
        incr group
    }
    global_connect
    odb::dbIntProperty_create $block spare_groups $groups

    set out [open $report_file w]
    puts $out [format "cells %d share %.4f groups %d pitch_um %.2f" $cells $share $groups $pitch]
    foreach point $points {
        lassign $point x y
        puts $out [format "group_at_um %.3f %.3f" [microns $x] [microns $y]]
    }
    close $out
    puts [format "spare cells: %d groups of %d on a %.1f um grid, for %d cells" $groups \
              [expr {[llength $group_masters] + 1}] $pitch $cells]
}

# Hands the groups to detailed placement, which legalizes them.
proc release_spare_cells {} {
    foreach inst [[current_block] getInsts] {
        if {[is_spare $inst]} {
            $inst setPlacementStatus PLACED
        }
    }
}

# ----------------------------------------------------------------------------
# Survival check
# ----------------------------------------------------------------------------

# Counts the spare cells of the final database by master against the groups made at placement, and
# checks that each is placed, has every input on its group's tie and no output on a net. Writes the
# report and fails on any difference.
proc check_spare_cells {group_masters tie_master_name report_file} {
    set block [current_block]
    set property [odb::dbIntProperty_find $block spare_groups]
    if {$property eq "NULL" || $property eq ""} {
        flow_fail "the database does not record how many spare groups were made"
    }
    set expected_groups [$property getValue]

    set expected [dict create $tie_master_name $expected_groups]
    foreach name $group_masters {
        dict incr expected $name $expected_groups
    }
    set found [dict create]
    set faults {}
    foreach inst [$block getInsts] {
        if {![is_spare $inst]} {
            continue
        }
        set master_name [[$inst getMaster] getName]
        dict incr found $master_name
        if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM FIXED}} {
            lappend faults "[$inst getName] is [$inst getPlacementStatus]"
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $master_name ne $tie_master_name && $net ne "NULL"} {
                lappend faults "[$inst getName]/$pin drives [$net getName]"
            }
            if {[$iterm isInputSignal]} {
                set tie_driven 0
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        set driver_master [[[$other getInst] getMaster] getName]
                        if {[$other isOutputSignal] && $driver_master eq $tie_master_name} {
                            set tie_driven 1
                        }
                    }
                }
                if {!$tie_driven} {
                    lappend faults "[$inst getName]/$pin is not tied"
                }
            }
        }
    }

    set out [open $report_file w]
    puts $out [format "%-24s %8s %8s" master expected found]
    set total_expected 0
    set total_found 0
    foreach name [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
        set want [expr {[dict exists $expected $name] ? [dict get $expected $name] : 0}]
        set have [expr {[dict exists $found $name] ? [dict get $found $name] : 0}]
        puts $out [format "%-24s %8d %8d" $name $want $have]
        incr total_expected $want
        incr total_found $have
        if {$want != $have} {
            lappend faults "$name: $have spare cells, expected $want"
        }
    }
    puts $out [format "%-24s %8d %8d" total $total_expected $total_found]
    foreach fault $faults {
        puts $out "fault: $fault"
    }
    close $out
    puts "spare cells: $total_found of $total_expected"
    if {[llength $faults]} {
        flow_fail "spare cells: [llength $faults] faults, first [lrange $faults 0 4] (see $report_file)"
    }
}
