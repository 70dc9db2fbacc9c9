# ============================================================================
# view_check.tcl: timing views against flat timing of each level
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set folder  $check_dir/view_check
set levels  [dict create $partition_module PARTITION $top_module TOP]
set corners {slow fast}

# A test may narrow the check to some levels and corners.
set checked_levels  [setting VIEW_CHECK_LEVELS  [dict keys $levels]]
set checked_corners [setting VIEW_CHECK_CORNERS $corners]
foreach name $checked_levels {
    if {![dict exists $levels $name]} {
        check_fail "VIEW_CHECK_LEVELS: unknown level $name"
    }
}
foreach name $checked_corners {
    if {$name ni $corners} {
        check_fail "VIEW_CHECK_CORNERS: unknown corner $name"
    }
}

# The views print 0.01 ps and are read at the first point of every table (ideal clock and input
# slew), so rounding and interpolation add almost nothing. The top's view is built on the partition's
# views, so a path across both levels carries the error of two views; 3 ps is a third of the hold
# uncertainty and 0.3% of the clock period.
set tolerance_ps [upper_limit VIEW_TOLERANCE_PS 3.0]

# ----------------------------------------------------------------------------
# Constraints with the port budgets at zero
# ----------------------------------------------------------------------------

# The level's functional constraints are read as the views were written from them (clocks propagated,
# test pins free in the flow's way, ideal port drivers), with each input and output delay at 0 from the
# clock edge. Both sessions then give the slack of each port against its own clock edge, and the two
# can differ only where the view differs from the layout. A reference pin exists only in the flat
# session, so it is dropped in both.
proc budget_at_zero {command arguments} {
    set rewritten {}
    set delay_seen 0
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word eq "-reference_pin"} {
            incr index
        } elseif {$word eq "-clock"} {
            lappend rewritten $word [lindex $arguments [incr index]]
        } elseif {!$delay_seen && [string is double -strict $word]} {
            lappend rewritten 0
            set delay_seen 1
        } else {
            lappend rewritten $word
        }
    }
    if {!$delay_seen} {
        check_fail "$command $arguments: no delay value found"
    }
    ::view_check::$command {*}$rewritten
}

# A view states every check against its clock pin, so it cannot hold a bound that ignores clock
# latency (clock crossings, the top's reset inputs). Such bounds keep their value and count the
# latencies in both sessions.
proc bound_with_latency {command arguments} {
    # The command reads its caller's line as a list, which an expansion word breaks.
    set kept [lsearch -all -inline -not -exact $arguments -ignore_clock_latency]
    eval [list ::view_check::$command] $kept
}

set rewritten_commands {set_input_delay budget_at_zero set_output_delay budget_at_zero set_max_delay bound_with_latency}

proc read_level_constraints {module} {
    set ::clock_tree_built        1
    set ::flow_test_pins_free     1
    set ::flow_view_ideal_drivers 1
    set sdc [input_file [dict get $::levels $module]_SDC_FUNC constraints/${module}_func.sdc]

    namespace eval ::view_check {}
    dict for {command rewrite} $::rewritten_commands {
        rename ::$command ::view_check::$command
        proc ::$command {args} "$rewrite $command \$args"
    }
    quiet_step constraints {read_sdc $sdc}
    foreach command [dict keys $::rewritten_commands] {
        rename ::$command {}
        rename ::view_check::$command ::$command
    }
    if {![llength [all_clocks]]} {
        check_fail "$sdc defines no clock"
    }
    set_propagated_clock [all_clocks]

    # The partition's constraints derate the SRAMs, which the top's leave to the partition's views.
    foreach master $::macro_masters {
        set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$master]
        set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$master]
    }
}

# ----------------------------------------------------------------------------
# The view in a wrapper
# ----------------------------------------------------------------------------

# A wrapper module with the level's ports, which holds one instance of the view's cell, so that the
# same constraints find the same ports.
proc write_wrapper {netlist module path} {
    set file [open $netlist]
    set text [read $file]
    close $file
    set start [string first "module $module (" $text]
    set end [string first endmodule $text $start]
    if {$start < 0 || $end < 0 || ![regexp {^module \S+ \(([^;]*)\);(.*)$} [string range $text $start $end-1] -> ports body]} {
        check_fail "$netlist: module $module not found"
    }
    set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $body]
    set names {}
    set lines {}
    foreach {line direction range name} $declarations {
        lappend names $name
        lappend lines "  $direction [string trim $range] $name;"
    }
    set listed [lmap name [split $ports ","] {string trim $name}]
    if {[lsort $listed] ne [lsort $names]} {
        check_fail "$netlist: the port declarations of $module do not match its port list"
    }
    set file [open $path w]
    puts $file "module ${module}_view ([join $names {, }]);"
    puts $file [join $lines "\n"]
    puts $file "  $module view ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
    puts $file "endmodule"
    close $file
}

proc read_view_design {module corner} {
    read_libraries $corner
    set view [input_file [dict get $::levels $module]_VIEW_[string toupper $corner] build/$module/9_final_$corner.lib]
    quiet_step view {read_liberty $view}
    set netlist [expr {$module eq $::top_module ? $::top_netlist : $::partition_netlist}]
    set wrapper $::folder/${module}_view.v
    write_wrapper $netlist $module $wrapper
    quiet_step link {
        read_verilog $wrapper
        link_design ${module}_view
    }
    set instance [get_cells -quiet view]
    if {$instance eq "" || [get_property $instance ref_name] ne $module} {
        check_fail "the wrapper's instance is not the view's $module"
    }
    set pins [get_pins -quiet view/*]
    set ports [get_ports *]
    if {[llength $pins] != [llength $ports]} {
        check_fail "the view of $module has [llength $pins] pins for [llength $ports] ports"
    }
}

# ----------------------------------------------------------------------------
# One level at one corner, flat or by its view
# ----------------------------------------------------------------------------

# Slack in ps of each port that is not a clock source: setup and hold of an input, and for an output
# the slack against a zero output delay at the late and the early edge (clock to output).
proc port_slack {port side} {
    set value [get_property $port slack_$side]
    if {[string is double -strict $value] && abs($value) < 1e6} {
        return [format %.2f $value]
    }
    if {[string match -nocase *inf* $value] || ([string is double -strict $value] && abs($value) >= 1e6)} {
        return none
    }
    check_fail "slack_$side of [get_full_name $port]: unparsed value '$value'"
}

if {[info exists ::env(CHECK_SESSION)]} {
    lassign [split $::env(CHECK_SESSION) .] module corner kind
    if {$kind eq "view"} {
        read_view_design $module $corner
    } elseif {$module eq $top_module} {
        read_flat_design $corner
    } else {
        read_partition_design $corner
    }
    read_level_constraints $module

    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    sta::find_timing -full_update
    set ports {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        dict set ports $name [list [get_property $port direction] [port_slack $port max] [port_slack $port min]]
    }
    write_result $folder/$::env(CHECK_SESSION).result [dict create ports $ports]
    exit 0
}

# ----------------------------------------------------------------------------
# Both levels at both corners
# ----------------------------------------------------------------------------

file delete -force $folder
file mkdir $folder
set script [file normalize [info script]]
set labels {slow SS fast FF}
set quantities {input,max setup input,min hold output,max {clock to output, late} output,min {clock to output, early}}
set status 0
set rows {}
set findings {}

foreach module $checked_levels {
    foreach corner $checked_corners {
        set results {}
        foreach kind {flat view} {
            set result [run_session $script $folder $module.$corner.$kind]
            if {[dict get $result status]} {
                check_fail "$module at [dict get $labels $corner], $kind: [dict get $result failure]"
            }
            dict set results $kind [dict get $result ports]
        }
        set flat [dict get $results flat]
        set view [dict get $results view]
        if {[lsort [dict keys $flat]] ne [lsort [dict keys $view]]} {
            check_fail "$module at [dict get $labels $corner]: the view and the layout have different ports"
        }

        # Largest difference of each quantity, and ports timed on one side only
        set worst {}
        set unconstrained {}
        dict for {name entry} $flat {
            lassign $entry direction flat_max flat_min
            lassign [dict get $view $name] view_direction view_max view_min
            if {$direction ne $view_direction} {
                check_fail "$module: $name is an $direction of the layout and an $view_direction of the view"
            }
            foreach side {max min} flat_value [list $flat_max $flat_min] view_value [list $view_max $view_min] {
                set key $direction,$side
                if {$flat_value eq "none" && $view_value eq "none"} {
                    dict lappend unconstrained $key $name
                    continue
                }
                if {$flat_value eq "none" || $view_value eq "none"} {
                    lappend findings "$module [dict get $labels $corner] [dict get $quantities $key] $name: flat $flat_value, view $view_value"
                    set status 1
                    continue
                }
                set difference [expr {$view_value - $flat_value}]
                if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
                    dict set worst $key [list $difference $name]
                }
                if {abs($difference) > $tolerance_ps} {
                    lappend findings [format "%s %s %s %s: view slack %+.2f ps from flat" $module [dict get $labels $corner] \
                                          [dict get $quantities $key] $name $difference]
                    set status 1
                }
            }
        }
        foreach key [dict keys $quantities] {
            set count 0
            foreach name [dict keys $flat] {
                if {[lindex [dict get $flat $name] 0] eq [lindex [split $key ,] 0]} {
                    incr count
                }
            }
            set none [expr {[dict exists $unconstrained $key] ? [dict get $unconstrained $key] : {}}]
            lassign [expr {[dict exists $worst $key] ? [dict get $worst $key] : {0 -}}] difference port
            lappend rows [list $module [dict get $labels $corner] [dict get $quantities $key] $count \
                              [expr {$count - [llength $none]}] $difference $port $none]
        }
    }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set summary $check_dir/view_check.txt
set file [open $summary w]
puts $file "Timing views against flat timing of their layouts, functional mode, port delays at 0."
puts $file "A difference is the view's slack less the layout's, so a negative one is a pessimistic view."
puts $file "Views: build/LEVEL/9_final_CORNER.lib unless named. Tolerance [format %.1f $tolerance_ps] ps.\n"
puts $file [format "%-15s %-3s %-24s %6s %6s %9s  %s" level "" quantity ports timed "largest" "at port"]
foreach row $rows {
    lassign $row module corner quantity count timed difference port none
    puts $file [format "%-15s %-3s %-24s %6d %6d %+9.2f  %s" $module $corner $quantity $count $timed $difference $port]
}
puts $file "\nPorts without the check in both the view and the layout:"
set listed {}
foreach row $rows {
    lassign $row module corner quantity count timed difference port none
    if {[llength $none] && [lsearch -exact $listed $module/$quantity] < 0} {
        lappend listed $module/$quantity
        puts $file "  $module $quantity: [join $none {, }]"
    }
}
if {[llength $findings]} {
    puts $file "\nDifferences beyond the tolerance or checks on one side only: [llength $findings]"
    foreach finding [lrange $findings 0 49] {
        puts $file "  $finding"
    }
}
close $file

set file [open $summary]
puts [read $file]
close $file
puts [expr {$status ? "VIEW CHECK FAIL" : "VIEW CHECK PASS"}]
exit $status
