# ============================================================================
# clock_report.tcl: flat clock skew, insertion delay and hold buffers
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set folder      $check_dir/clock_report
set corners     {slow fast}
set main_clock  [setting MAIN_CLOCK clk]

# Hold repair names each buffer that it inserts holdN.
set hold_name   {^hold[0-9]+$}

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------

# Early and late latency in ps of the clock's rising edge at a pin, unless inverted on the way
proc rising_arrivals {pin clock} {
    set edge [[lindex [get_clocks $clock] 0] time rise]
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp { (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
                set time [expr {([$path arrival] - $edge) * 1e12}]
                if {![dict exists $found $side]} {
                    dict set found $side $time
                } else {
                    dict set found $side [tcl::mathfunc::$side [dict get $found $side] $time]
                }
            }
        }
        $paths finish
    }
    return $found
}

proc sink_group {name macro} {
    if {$macro} {
        return "SRAM clock pins"
    }
    foreach partition $::partitions {
        if {[string match $partition/* $name]} {
            return "$partition flops"
        }
    }
    return "$::top_module flops"
}

if {[info exists ::env(CHECK_SESSION)]} {
    set corner [lindex [split $::env(CHECK_SESSION) _] end]
    read_flat_design $corner
    read_mode_constraints func
    if {[get_clocks -quiet $main_clock] eq ""} {
        check_fail "no clock $main_clock"
    }
    if {[llength [all_registers -fall_clock $main_clock -clock_pins]]} {
        check_fail "registers on the falling edge of $main_clock are not measured"
    }

    # Register and SRAM clock pins
    set sinks {}
    foreach pin [all_registers -rise_clock $main_clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] ref_name] ni $macro_masters} {
            dict set sinks [get_full_name $pin] [list $pin 0]
        }
    }
    foreach master $macro_masters {
        foreach instance [get_cells -hierarchical -filter "ref_name == $master" *] {
            foreach pin [get_pins -of_objects $instance] {
                if {[get_property [$pin liberty_port] is_clock]} {
                    dict set sinks [get_full_name $pin] [list $pin 1]
                }
            }
        }
    }
    if {![dict size $sinks]} {
        check_fail "$main_clock reaches no register"
    }

    # Arrivals are searched on demand, so the whole search runs first.
    sta::find_timing -full_update

    set values [dict create partitions $partitions sinks [dict size $sinks]]
    set groups {}
    dict for {name entry} $sinks {
        lassign $entry pin macro
        set arrivals [rising_arrivals $pin $main_clock]
        if {[dict size $arrivals] != 2} {
            check_fail "no rising $main_clock arrival at $name"
        }
        set early  [dict get $arrivals min]
        set late   [dict get $arrivals max]
        set middle [expr {($early + $late) / 2}]
        foreach {key time} [list earliest $middle first_early $early] {
            if {![dict exists $values $key] || $time < [lindex [dict get $values $key] 0]} {
                dict set values $key [list $time $name]
            }
        }
        foreach {key time} [list latest $middle last_late $late] {
            if {![dict exists $values $key] || $time > [lindex [dict get $values $key] 0]} {
                dict set values $key [list $time $name]
            }
        }
        dict lappend groups [sink_group $name $macro] $middle

        # The clock gate in front of an SRAM clock pin
        if {$macro} {
            set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $drivers] != 1} {
                check_fail "no single driver of $name"
            }
            set gate [[lindex $drivers 0] instance]
            set gate_master [get_property $gate ref_name]
            if {![string match ICG* $gate_master]} {
                check_fail "$name is driven by $gate_master, not by a clock gate"
            }
            set gate_clock [get_pins -of_objects $gate -filter "name == CLK"]
            set gate_arrivals [rising_arrivals $gate_clock $main_clock]
            if {[dict size $gate_arrivals] != 2} {
                check_fail "no rising $main_clock arrival at [get_full_name $gate_clock]"
            }
            dict set values gates $name [list [get_full_name $gate] $gate_master \
                [expr {([dict get $gate_arrivals min] + [dict get $gate_arrivals max]) / 2}] $middle]
        }
    }
    dict for {group times} $groups {
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set values group $group [list [llength $times] [tcl::mathfunc::min {*}$times] $mean \
                                          [tcl::mathfunc::max {*}$times]]
    }

    # Standard-cell area by level
    # Fill, decap and tap cells have no timing view and drop out.
    set levels [concat $top_module $partitions]
    foreach level $levels {
        dict set tally $level {cells 0 holds 0 hold_area 0.0 cell_area 0.0}
    }
    set area {}
    foreach instance [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*" *] {
        set master [get_property $instance ref_name]
        if {![dict exists $area $master]} {
            set cell [lindex [get_lib_cells -quiet */$master] 0]
            dict set area $master [expr {$cell eq "" ? "" : [get_property $cell area]}]
        }
        set cell_area [dict get $area $master]
        if {$cell_area eq ""} {
            if {![regexp $physical_masters $master]} {
                check_fail "$master has no area"
            }
            continue
        }
        set name  [get_full_name $instance]
        set level $top_module
        foreach partition $partitions {
            if {[string match $partition/* $name]} {
                set level $partition
                set name  [string range $name [string length $partition/] end]
            }
        }
        set counts [dict get $tally $level]
        dict incr counts cells
        dict set counts cell_area [expr {[dict get $counts cell_area] + $cell_area}]
        if {[regexp $hold_name $name]} {
            dict incr counts holds
            dict set counts hold_area [expr {[dict get $counts hold_area] + $cell_area}]
        }
        dict set tally $level $counts
    }
    foreach level $levels {
        set counts [dict get $tally $level]
        dict set values hold $level [list [dict get $counts cells] [dict get $counts holds] \
                                         [dict get $counts hold_area] [dict get $counts cell_area]]
    }
    write_result $folder/$::env(CHECK_SESSION).result $values
    exit 0
}

# ----------------------------------------------------------------------------
# Both corners and the report
# ----------------------------------------------------------------------------

set skew_limit      [upper_limit SKEW_LIMIT_PS      100]
set insertion_limit [upper_limit INSERTION_LIMIT_PS 600]
set hold_limit      [upper_limit HOLD_AREA_LIMIT_PCT 10]
set balance_limit   [upper_limit SPINE_BALANCE_LIMIT_PS 20]
set report          [setting CLOCK_REPORT $check_dir/clock_report.rst]

file mkdir $folder [file dirname $report]
set script [file normalize [info script]]
set results {}
foreach corner $corners {
    set result [run_session $script $folder func_$corner]
    if {[dict get $result status]} {
        check_fail "clock report, $corner corner: [dict get $result failure]"
    }
    dict set results $corner $result
}

# Figures and verdicts
set partitions [dict get $results slow partitions]
set labels     {slow SS fast FF}
set misses {}
foreach corner $corners {
    set result [dict get $results $corner]
    set skew [expr {[lindex [dict get $result latest] 0] - [lindex [dict get $result earliest] 0]}]
    set spread [expr {[lindex [dict get $result last_late] 0] - [lindex [dict get $result first_early] 0]}]
    set insertion [lindex [dict get $result last_late] 0]
    dict set figures skew $corner $skew
    dict set figures spread $corner $spread
    dict set figures insertion $corner $insertion
    if {$skew > $skew_limit} {
        lappend misses "skew [format %.1f $skew] ps at [dict get $labels $corner]"
    }
    if {$spread > $skew_limit} {
        lappend misses "late against early spread [format %.1f $spread] ps at [dict get $labels $corner]"
    }

    # Spine against the partitions' flops, by their mean arrivals
    set spine_mean [lindex [dict get $result group "$top_module flops"] 2]
    set partition_means {}
    foreach partition $partitions {
        lappend partition_means [lindex [dict get $result group "$partition flops"] 2]
    }
    set balance [expr {$spine_mean - [tcl::mathop::+ {*}$partition_means] / [llength $partition_means]}]
    dict set figures balance $corner $balance
    if {abs($balance) > $balance_limit} {
        lappend misses "spine [format %+.1f $balance] ps from the partitions at [dict get $labels $corner]"
    }
    if {$insertion > $insertion_limit} {
        lappend misses "insertion delay [format %.1f $insertion] ps at [dict get $labels $corner]"
    }
}
set hold_cells 0
set hold_area  0.0
set cell_area  0.0
dict for {level entry} [dict get $results slow hold] {
    lassign $entry cells holds area total
    incr hold_cells $holds
    set hold_area [expr {$hold_area + $area}]
    set cell_area [expr {$cell_area + $total}]
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
if {$hold_share > $hold_limit} {
    lappend misses "hold buffers [format %.2f $hold_share]% of standard-cell area"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc rst_table {header rows} {
    set widths {}
    foreach row [concat [list $header] $rows] {
        set index 0
        foreach cell $row {
            set width [string length $cell]
            if {$index >= [llength $widths]} {
                lappend widths $width
            } elseif {$width > [lindex $widths $index]} {
                lset widths $index $width
            }
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] [list {}] $rows] {
        if {![llength $row]} {
            lappend lines $rule
            continue
        }
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format %-${width}s $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
    }
    lappend lines $rule
    return [join $lines "\n"]
}

proc ps {value} {
    return [format %.1f $value]
}

proc paragraph {text {width 100}} {
    set lines {}
    set line  ""
    foreach word [split $text " "] {
        if {$word eq ""} {
            continue
        }
        if {$line ne "" && [string length "$line $word"] > $width} {
            lappend lines $line
            set line $word
        } else {
            set line [string trim "$line $word"]
        }
    }
    lappend lines $line ""
    return [join $lines "\n"]
}

set title "$top_module clock report"
set text {}
if {[setting RUN_NAME ""] ne ""} {
    lappend text ".. Generated by scripts/clock_report.tcl ([setting CLOCK_REPORT_TARGET {make clock-report}]) from\
        the layouts of run [setting RUN_NAME ""]." ""
}
lappend text [string repeat = [string length $title]] $title [string repeat = [string length $title]] ""
lappend text [paragraph "The main clock ``$main_clock`` was timed flat over $top_module and its partitions\
    ([join $partitions {, }]), on the final netlists with extracted parasitics, in functional mode and with\
    5% on-chip variation (10% on the SRAMs).\
    [expr {[llength $misses] ? "These limits are missed: [join $misses {, }]." : "Every limit is met."}]"]

lappend text "1 Summary" "---------" ""
lappend text [paragraph "The figures are given against the limits of the specification. Skew is given in\
    two ways. The limit is judged on the spread of the sinks' arrivals, each taken midway between its\
    early and late arrival, which is how sign-off measures skew at port registers. The spread from the\
    earliest early arrival to the latest late one includes on-chip variation on the whole tree, and is held\
    to the same limit. The balance row gives the mean arrival of the spine's flops less that of the\
    partitions' flops, which the clock plan keeps within [ps $balance_limit] ps. The hold-buffer area is a\
    property of the layout and is the same at both corners."]
set rows {}
foreach {key label limit} [list skew "Skew, mid-edge (ps)" $skew_limit \
                               spread "Skew, late against early (ps)" $skew_limit \
                               insertion "Insertion delay (ps)" $insertion_limit \
                               balance "Spine against partitions (ps)" $balance_limit] {
    set row [list $label]
    set pass 1
    foreach corner $corners {
        set value [dict get $figures $key $corner]
        lappend row [expr {$key eq "balance" ? [format %+.1f $value] : [ps $value]}]
        if {abs($value) > $limit} {
            set pass 0
        }
    }
    lappend rows [concat $row [list "[ps $limit] max" [expr {$pass ? "met" : "missed"}]]]
}
lappend rows [list "Hold-buffer area (%)" [format %.2f $hold_share] [format %.2f $hold_share] \
                  "[format %.1f $hold_limit] max" [expr {$hold_share > $hold_limit ? "missed" : "met"}]]
lappend text [rst_table {Figure SS FF Limit Result} $rows] ""

lappend text "2 Clock arrival" "---------------" ""
lappend text [paragraph "The table gives the arrival of the rising edge at each group of sinks in ps, as the\
    mean of its early and late arrival."]
set rows {}
foreach group [dict keys [dict get $results slow group]] {
    set row [list $group [lindex [dict get $results slow group $group] 0]]
    foreach corner $corners {
        lassign [dict get $results $corner group $group] count earliest mean latest
        lappend row [ps $earliest] [ps $mean] [ps $latest]
    }
    lappend rows $row
}
lappend text [rst_table {Group Pins "SS min" "SS mean" "SS max" "FF min" "FF mean" "FF max"} $rows] ""
foreach corner $corners {
    set result [dict get $results $corner]
    lappend text [paragraph "At [dict get $labels $corner] the earliest sink is\
        ``[lindex [dict get $result earliest] 1]`` and the latest is ``[lindex [dict get $result latest] 1]``.\
        The latest late arrival is [ps [lindex [dict get $result last_late] 0]] ps, at\
        ``[lindex [dict get $result last_late] 1]``."]
}

lappend text "3 Hold buffers" "--------------" ""
lappend text [paragraph "Hold buffers are the cells that hold repair inserted, which it names ``holdN``. The\
    standard-cell area leaves out fill, decap and tap cells and the SRAMs."]
set rows {}
dict for {level entry} [dict get $results slow hold] {
    lassign $entry cells holds area total
    lappend rows [list $level $cells $holds [format %.2f $area] [format %.2f $total] \
                      [format %.2f [expr {100.0 * $area / $total}]]]
}
set cells_total 0
foreach row $rows {
    incr cells_total [lindex $row 1]
}
lappend rows [list Total $cells_total $hold_cells [format %.2f $hold_area] [format %.2f $cell_area] \
                  [format %.2f $hold_share]]
lappend text [rst_table {Level Cells "Hold buffers" "Hold area (um2)" "Cell area (um2)" "Share (%)"} $rows] ""

lappend text "4 SRAM clock gates" "------------------" ""
lappend text [paragraph "Each SRAM clock pin is driven by a clock gate of its own, which its port's enable\
    opens. The table gives the arrival of the rising edge in ps at the gate's clock pin and at the SRAM pin,\
    each as the mean of its early and late arrival."]
set rows {}
if {[dict exists $results slow gates]} {
    foreach name [lsort [dict keys [dict get $results slow gates]]] {
        lassign [dict get $results slow gates $name] gate gate_master
        set short [lindex [split $gate /] end]
        set wrapper [string range $short 0 [string last . [string range $short 0 [string last . $short]-1]]]
        set row [list $name "[string range $short [string length $wrapper] end] ($gate_master)"]
        foreach corner $corners {
            lassign [dict get $results $corner gates $name] gate gate_master gate_arrival pin_arrival
            lappend row [ps $gate_arrival] [ps $pin_arrival]
        }
        lappend rows $row
    }
}
if {![llength $rows]} {
    check_fail "no SRAM clock gate found"
}
lappend text [rst_table {"SRAM clock pin" Gate "SS gate" "SS pin" "FF gate" "FF pin"} $rows] ""

set sram_pins 0
if {[dict exists $results slow group "SRAM clock pins"]} {
    set sram_pins [lindex [dict get $results slow group "SRAM clock pins"] 0]
}
lappend text "5 Method" "--------" ""
lappend text [paragraph "The sinks are the clock pins of [expr {[dict get $results slow sinks] - $sram_pins}]\
    rising-edge registers and $sram_pins SRAM clock pins on ``$main_clock`` at both levels. Skew is the\
    spread of their arrivals, and insertion delay is the latest late arrival from the clock port. Each\
    corner was timed in a session of its own, with its SS or FF Liberty files. The netlists read were\
    ``$top_netlist`` and ``$partition_netlist``."]

set file [open $report w]
puts -nonewline $file [string trimright [join $text "\n"]]
puts $file ""
close $file
puts "clock report: $report"
foreach miss $misses {
    puts "MISS $miss"
}
puts [expr {[llength $misses] ? "CLOCK REPORT FAIL" : "CLOCK REPORT PASS"}]
exit [expr {[llength $misses] ? 1 : 0}]
