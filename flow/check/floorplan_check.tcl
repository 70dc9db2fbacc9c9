# ============================================================================
# floorplan_check.tcl: placed design against floorplan and scan targets
# ============================================================================

source flow/lib/design.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
stage_setup

read_timing_libraries
read_db [env_value IN_DB]

set passed 0
set failed 0
proc verdict {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

set block [current_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Standard cells are projected to the routed block by the growth still to come after global placement
# (repair, clock tree, hold buffers); taps and macros stay. A level's placed_cell_growth gives that
# growth as measured on its routed layouts; else it is taken as 60% of the floorplan's
# cell_area_growth, which counts from the synthesized netlist.
if {[info exists placed_cell_growth]} {
    set growth $placed_cell_growth
} else {
    set growth [expr {1.0 + ($cell_area_growth - 1.0) * 0.6}]
}
set used 0.0
set projected 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set used [expr {$used + $area}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        set projected [expr {$projected + $area}]
    } else {
        set projected [expr {$projected + $growth * $area}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]] - [notch_area]}]
set utilization [expr {$used / $core_area}]
set projected_utilization [expr {$projected / $core_area}]
if {$target_utilization eq ""} {
    verdict utilization 1 [format "%.1f%% of %.0f um2, no target at this level" [expr {100 * $utilization}] $core_area]
} else {
    lassign $utilization_tolerance below above
    verdict utilization [expr {$projected_utilization >= $target_utilization + $below &&
                               $projected_utilization <= $target_utilization + $above}] \
        [format "%.1f%% of %.0f um2 now, %.1f%% projected at the end, target %.0f%% (%+.0f to %+.0f)" \
             [expr {100 * $utilization}] $core_area [expr {100 * $projected_utilization}] \
             [expr {100 * $target_utilization}] [expr {100 * $below}] [expr {100 * $above}]]
}

# ----------------------------------------------------------------------------
# Macros: placement, orientation and keep-outs
# ----------------------------------------------------------------------------

set faults [macro_faults]
verdict macro_placement [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [lrange $faults 0 4] : "[llength [macro_instances]] macros fixed, inside the die, apart"}]

set wrong {}
set counted 0
foreach macro [macro_instances] {
    set expected ""
    dict for {pattern orientation} $macro_orientations {
        if {[string match $pattern [$macro getName]] || [string match $pattern [[$macro getMaster] getName]]} {
            set expected $orientation
        }
    }
    if {$expected eq ""} {
        lappend wrong "[$macro getName] has no planned orientation"
    } elseif {[$macro getOrient] ne $expected} {
        lappend wrong "[$macro getName] is [$macro getOrient], planned $expected"
    }
    incr counted
}
verdict macro_orientation [expr {$counted > 0 && ![llength $wrong]}] \
    [expr {[llength $wrong] ? [lrange $wrong 0 4] : "$counted macros as planned"}]

# Keep-outs are judged by the rows and blockages, since cells stand off their rows until legalized:
# no row within the halo of a macro or outside the die, a soft blockage over each SRAM channel, and
# no cell outside the die.
proc boxes_overlap {a b margin} {
    return [expr {[$a xMin] < [$b xMax] + $margin && [$b xMin] - $margin < [$a xMax] &&
                  [$a yMin] < [$b yMax] + $margin && [$b yMin] - $margin < [$a yMax]}]
}

set intruders {}
set halo [dbu $macro_halo]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {![box_inside_die $box]} {
        lappend intruders "row [$row getName] outside the die"
    }
    foreach macro [macro_instances] {
        if {[boxes_overlap $box [$macro getBBox] [expr {$halo - 1}]]} {
            lappend intruders "row [$row getName] within the halo of [$macro getName]"
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "NONE" && ![box_inside_die [$inst getBBox]]} {
        lappend intruders "[$inst getName] outside the die"
    }
}
if {[info exists sram_channel]} {
    foreach macro [instances_of_master $sram_master] {
        set box [$macro getBBox]
        set covered 0
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {[$blockage isSoft] && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax] &&
                [$area xMin] <= [$box xMax] && [$area xMax] >= [$box xMax] + [dbu $sram_channel] - 1} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend intruders "no channel blockage on the pin side of [$macro getName]"
        }
    }
}
verdict keep_outs [expr {![llength $intruders]}] \
    [expr {[llength $intruders] ? "[llength $intruders]: [lrange $intruders 0 2]" : "rows clear of macro halos and die cut-outs[expr {[info exists sram_channel] ? {, SRAM channels blocked} : {}}]"}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_edge {bterm die} {
    set edges {}
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        if {[$box yMin] <= [$die yMin]} { lappend edges south }
        if {[$box yMax] >= [$die yMax]} { lappend edges north }
        if {[$box xMin] <= [$die xMin]} { lappend edges west }
        if {[$box xMax] >= [$die xMax]} { lappend edges east }
    }
    return [lsort -unique $edges]
}

set misplaced {}
set checked 0
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
dict for {side names} $pin_sides {
    foreach port [ports_in_order $names] {
        set edges [pin_edge [$block findBTerm $port] $die]
        if {$edges ne $side} {
            lappend misplaced "$port on {$edges}, planned $side"
        }
        incr checked
    }
}
verdict pin_sides [expr {$checked == $signal_ports && ![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "[llength $misplaced]: [lrange $misplaced 0 4]" : "$checked of $signal_ports signal ports on their planned edges"}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Output net of a cell with one input and one output (a buffer or inverter of any kind), else NULL.
proc passed_net {inst} {
    set inputs 0
    set output "NULL"
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        } else {
            incr inputs
        }
    }
    return [expr {$inputs == 1 ? $output : "NULL"}]
}

# The scan input fed by a net, found through the buffers and inverters that repair put on the way.
proc next_scan_input {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set further {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
                    return [list $inst $current]
                }
                if {![[$inst getMaster] isBlock]} {
                    lappend further [passed_net $inst]
                }
            }
        }
        set nets [lsearch -all -inline -not -exact $further NULL]
    }
    return {}
}

# The net that reaches a terminal from a given net, through buffers and inverters.
proc reaches {net terminal} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set further {}
        foreach current $nets {
            if {[$terminal getNet] eq $current} {
                return 1
            }
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isOutputSignal] && ![[$inst getMaster] isBlock]} {
                    lappend further [passed_net $inst]
                }
            }
        }
        set nets [lsearch -all -inline -not -exact $further NULL]
    }
    return 0
}

# Walks each chain from its head port through scan input and inverted output to its tail.
set chain_faults {}
set chained 0
foreach chain $scan_chains {
    lassign $chain clock head tail
    set net [[$block findBTerm $head] getNet]
    set length 0
    set last ""
    set visited [dict create]
    while {$net ne "NULL"} {
        set next [lindex [next_scan_input $net] 0]
        if {$next eq "" || [dict exists $visited [$next getName]]} {
            break
        }
        dict set visited [$next getName] 1
        if {[clock_port_of [$next findITerm CLK]] ne $clock} {
            lappend chain_faults "$head: [$next getName] is not clocked by $clock"
        }
        incr length
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    set tail_term [$block findBTerm $tail]
    if {$tail_term eq "NULL"} {
        set tail_term [$block findITerm $tail]
    }
    if {$length == 0} {
        lappend chain_faults "$head drives no scan input"
    } elseif {$tail_term eq "NULL" || ![reaches $net $tail_term]} {
        lappend chain_faults "$head: chain of $length ends at [$last getName], not at $tail"
    }
    foreach pattern $synchronizer_first {
        if {$last ne "" && [string match *$pattern* [$last getName]]} {
            lappend chain_faults "$head ends on synchronizer stage [$last getName]"
        }
    }
    incr chained $length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_flops
    }
}
if {$chained != $scan_flops} {
    lappend chain_faults "$chained of $scan_flops scan flops on the chains"
}
verdict scan_chains [expr {![llength $chain_faults]}] \
    [expr {[llength $chain_faults] ? [lrange $chain_faults 0 4] : "[llength $scan_chains] chains, $chained flops, one clock each"}]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The flow's layers against the limits of the level, and every pin and supply shape against both.
# Routed signal wires are left to sign-off's routing check.
proc limits_layer {key} {
    set in [open signoff/$::design.limits.toml]
    set text [read $in]
    close $in
    if {![regexp "\\\[routing\\\]\[^\\\[\]*$key\\s*=\\s*\"(M\\d)\"" $text -> layer]} {
        flow_fail "no $key under \[routing\] in signoff/$::design.limits.toml"
    }
    return $layer
}
proc layer_number {name} {
    return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

set signal_limit [limits_layer top_layer]
set supply_limit [limits_layer top_supply_layer]
set layer_faults {}
foreach {setting value limit} [list signal_layers [lindex [split $signal_layers -] 1] $signal_limit \
                                   clock_layers [lindex [split $clock_layers -] 1] $signal_limit \
                                   top_signal_layer $top_signal_layer $signal_limit \
                                   top_supply_layer $top_supply_layer $supply_limit] {
    if {[layer_number $value] > [layer_number $limit]} {
        lappend layer_faults "$setting reaches $value, limit $limit"
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_limit : $signal_limit}]
            if {[layer_number $layer] > [layer_number $limit]} {
                lappend layer_faults "pin [$bterm getName] on $layer"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_number $top_supply_layer]} {
                lappend layer_faults "supply [$net getName] on [$layer getName]"
                break
            }
        }
    }
}
verdict routing_layers [expr {![llength $layer_faults]}] \
    [expr {[llength $layer_faults] ? [lrange $layer_faults 0 4] : "signals to $top_signal_layer (limit $signal_limit), supplies to $top_supply_layer (limit $supply_limit)"}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
