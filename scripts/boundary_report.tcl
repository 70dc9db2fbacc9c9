# ============================================================================
# boundary_report.tcl: partition port groups and clock pins, timed flat
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set folder     $check_dir/boundary_report
set modes      [setting BOUNDARY_MODES   {func shift}]
set corners    [setting BOUNDARY_CORNERS {slow fast}]
set labels     {slow SS fast FF}
set main_clock [setting MAIN_CLOCK clk]
set run        [setting RUN ""]
set report     [setting BOUNDARY_REPORT doc/generated/boundary_report.rst]

# Port groups, budgets and clock latency budget of each mode, as the partition constraints give them
# (flow/lib/port_groups.tcl, which the layout flow reads too)
source [file join [file dirname [info script]] .. flow lib port_groups.tcl]
foreach mode $modes {
    set sdc [input_file PARTITION_SDC_[string toupper $mode] constraints/${partition_module}_$mode.sdc]
    if {[catch {
        dict set partition_sdcs $mode $sdc
        dict set mode_groups $mode [read_port_groups $sdc]
        dict set uncertainties $mode setup [sdc_number $sdc setup_uncertainty {set_clock_uncertainty\s+-setup}]
        dict set uncertainties $mode hold  [sdc_number $sdc hold_uncertainty  {set_clock_uncertainty\s+-hold}]
        dict set latency_budgets $mode pin    [upper_limit PIN_LATENCY_LIMIT_PS    [sdc_number $sdc clock_pin_latency]]
        dict set latency_budgets $mode inside [upper_limit INSIDE_LATENCY_LIMIT_PS [sdc_number $sdc clock_tree_latency]]
    } message]} {
        check_fail $message
    }
}

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------

proc slack_value {pin side} {
    set value [get_property $pin slack_$side]
    if {[string is double -strict $value] && abs($value) < 1e6} {
        return $value
    }
    if {[string match -nocase *inf* $value] || [string is double -strict $value]} {
        return ""
    }
    check_fail "slack_$side of [get_full_name $pin]: unparsed value '$value'"
}

proc lesser {a b} {
    if {$a eq ""} {
        return $b
    }
    if {$b eq ""} {
        return $a
    }
    return [expr {min($a, $b)}]
}

# Leaf loads of a boundary pin's net on the far side: inside the partition for an input, outside it
# for an output. Every path through such a load crosses the boundary at the pin.
proc far_loads {pin partition direction} {
    set found {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {![$other is_leaf] || ![$other is_load]} {
            continue
        }
        set inside [string match $partition/* [get_full_name $other]]
        if {$inside == ($direction eq "input")} {
            lappend found $other
        }
    }
    $connected finish
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Leaf drivers of an output pin's net inside the partition
proc near_drivers {pin partition} {
    set found {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_leaf] && [$other is_driver] && [string match $partition/* [get_full_name $other]]} {
            lappend found $other
        }
    }
    $connected finish
    return $found
}

# A timing property in ps, or "" where no path sets it
proc finite_property {pin name} {
    set value [get_property $pin $name]
    if {[string is double -strict $value] && abs($value) < 1e6} {
        return $value
    }
    return ""
}

# Arrival in ps at a partition's rising-edge registers of a clock, SRAMs left out: {count mean early late},
# the mean of the mid-edge, early and late arrivals
# Early and late rising arrival at a clock pin; a pin without one fails the report.
proc clock_arrivals {pin clock} {
    set min [finite_property $pin arrival_min_rise]
    set max [finite_property $pin arrival_max_rise]
    if {$min eq "" || $max eq ""} {
        check_fail "[get_full_name $pin] has no $clock arrival"
    }
    return [list $min $max]
}

proc register_mean {partition clock} {
    set early {}
    set late  {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[string match $partition/* [get_full_name $pin]] && [get_property [$pin instance] ref_name] ni $::macro_masters} {
            lassign [clock_arrivals $pin $clock] min max
            lappend early $min
            lappend late  $max
        }
    }
    if {![llength $early]} {
        check_fail "no $clock register found in $partition"
    }
    return [list [llength $early] [expr {([mean $early] + [mean $late]) / 2}] [mean $early] [mean $late]]
}

# The delay that the top takes of a pin's budget, as the partition constraints count it: from the
# registers' mean arrival, which a late path takes at its late arrival and an early path at its early
# arrival. An input's is the data arrival at its first cells inside the partition; an output's is what
# the top leaves of the cycle, less the uncertainty, after the required time at its driver inside the
# partition. Both thus include the few microns of wire between those cells and the pin.
proc budget_use {pin partition direction arrivals period} {
    lassign $arrivals count middle early_mean late_mean
    set late  ""
    set early ""
    if {$direction eq "input"} {
        foreach load [far_loads $pin $partition input] {
            foreach edge {rise fall} {
                set arrival [finite_property $load arrival_max_$edge]
                if {$arrival ne ""} {
                    set use [expr {$arrival - $late_mean}]
                    set late [expr {$late eq "" ? $use : max($late, $use)}]
                }
                set arrival [finite_property $load arrival_min_$edge]
                if {$arrival ne ""} {
                    set use [expr {$arrival - $early_mean}]
                    set early [expr {$early eq "" ? $use : min($early, $use)}]
                }
            }
        }
    } else {
        foreach driver [near_drivers $pin $partition] {
            foreach edge {rise fall} {
                set arrival [finite_property $driver arrival_max_$edge]
                set slack   [finite_property $driver slack_max_$edge]
                if {$arrival ne "" && $slack ne ""} {
                    set use [expr {$period - $::setup_unc + $late_mean - ($arrival + $slack)}]
                    set late [expr {$late eq "" ? $use : max($late, $use)}]
                }
                set arrival [finite_property $driver arrival_min_$edge]
                set slack   [finite_property $driver slack_min_$edge]
                if {$arrival ne "" && $slack ne ""} {
                    set use [expr {$early_mean + $::hold_unc - ($arrival - $slack)}]
                    set early [expr {$early eq "" ? $use : min($early, $use)}]
                }
            }
        }
    }
    return [list $late $early]
}

if {[info exists ::env(CHECK_SESSION)]} {
    lassign [split $::env(CHECK_SESSION) _] mode corner
    set groups       [dict get $mode_groups $mode]
    set partition_sdc [dict get $partition_sdcs $mode]
    set setup_unc    [dict get $uncertainties $mode setup]
    set hold_unc     [dict get $uncertainties $mode hold]
    read_flat_design $corner
    read_mode_constraints $mode
    sta::find_timing -full_update

    set values [dict create partitions $partitions]
    set clocks [lsort -unique [lmap entry [dict values $groups] {dict get $entry clock}]]
    foreach partition $partitions {
        set pins [get_pins -quiet $partition/*]
        if {![llength $pins]} {
            check_fail "$partition has no pins"
        }

        # Register arrivals of each clock that a budget counts from
        set means {}
        foreach clock $clocks {
            if {$clock ne ""} {
                dict set means $clock [register_mean $partition $clock]
            }
        }
        dict set values clock $partition registers [lrange [register_mean $partition $main_clock] 0 1]

        foreach pin $pins {
            set name [string range [get_full_name $pin] [string length $partition/] end]
            set direction [get_property $pin direction]
            if {$name eq $main_clock} {
                set loads [far_loads $pin $partition input]
                if {![llength $loads]} {
                    check_fail "$partition/$name drives nothing inside the partition"
                }
                set early {}
                set late {}
                foreach load $loads {
                    lassign [clock_arrivals $load $main_clock] min max
                    lappend early $min
                    lappend late  $max
                }
                dict set values clock $partition pin [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
                continue
            }
            if {$name eq "ring_clk"} {
                continue
            }
            set group [port_group $groups $name]
            if {[llength $group] != 1} {
                check_fail "$partition/$name belongs to [llength $group] port groups of $partition_sdc"
            }
            set setup ""
            set hold  ""
            foreach load [far_loads $pin $partition $direction] {
                set setup [lesser $setup [slack_value $load max]]
                set hold  [lesser $hold  [slack_value $load min]]
            }
            set key [list group $partition $group]
            if {![dict exists $values {*}$key]} {
                dict set values {*}$key [list 0 "" "" "" "" "" "" "" ""]
            }
            lassign [dict get $values {*}$key] count worst_setup setup_pin worst_hold hold_pin \
                most_late late_pin least_early early_pin
            incr count
            if {$setup ne "" && ($worst_setup eq "" || $setup < $worst_setup)} {
                set worst_setup $setup
                set setup_pin $name
            }
            if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} {
                set worst_hold $hold
                set hold_pin $name
            }

            # The top's use of the group's budget
            set clock [dict get $groups $group clock]
            if {$clock ne ""} {
                set period [get_property [get_clocks $clock] period]
                lassign [budget_use $pin $partition $direction [dict get $means $clock] $period] late early
                if {$late ne "" && ($most_late eq "" || $late > $most_late)} {
                    set most_late $late
                    set late_pin $name
                }
                if {$early ne "" && ($least_early eq "" || $early < $least_early)} {
                    set least_early $early
                    set early_pin $name
                }
            }
            dict set values {*}$key [list $count $worst_setup $setup_pin $worst_hold $hold_pin \
                                         $most_late $late_pin $least_early $early_pin]
        }
    }
    write_result $folder/$::env(CHECK_SESSION).result $values
    exit 0
}

# ----------------------------------------------------------------------------
# Both corners and the include file
# ----------------------------------------------------------------------------

if {$run eq ""} {
    check_fail "name the run that made the layouts (RUN)"
}
file mkdir $folder [file dirname $report]
set script [file normalize [info script]]
set results {}
foreach mode $modes {
    foreach corner $corners {
        set result [run_session $script $folder ${mode}_$corner]
        if {[dict get $result status] > 1} {
            check_fail "boundary report, $mode mode at [dict get $labels $corner]: [dict get $result failure]"
        }
        dict set results $mode $corner $result
    }
}
set partitions [dict get $results [lindex $modes 0] [lindex $corners 0] partitions]

proc ps {value} {
    return [expr {$value eq "" ? "none" : [format %.1f $value]}]
}

# A simple reStructuredText table with a caption sentence above it
proc rst_table {caption header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $caption "" $rule]
    lappend lines [string trimright [join [lmap width $widths cell $header {format %-*s $width $cell}] "  "]] $rule
    foreach row $rows {
        lappend lines [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
    }
    lappend lines $rule
    return [join $lines "\n"]
}

set misses {}
set tables {}
foreach mode $modes {
    set groups [dict get $mode_groups $mode]
    set mode_results [dict get $results $mode]

    # Port groups
    set rows {}
    foreach partition $partitions {
        foreach group [dict keys $groups] {
            set row [list $partition $group]
            set count 0
            foreach corner $corners {
                if {![dict exists $mode_results $corner group $partition $group]} {
                    check_fail "$mode mode: $partition has no pin of group $group"
                }
                lassign [dict get $mode_results $corner group $partition $group] count setup setup_pin hold hold_pin
                lappend row [ps $setup] [ps $hold]
                foreach check {setup hold} value [list $setup $hold] at [list $setup_pin $hold_pin] {
                    if {$value ne "" && $value < 0} {
                        lappend misses "$mode: $partition/$at $check [ps $value] ps at [dict get $labels $corner]"
                    }
                }
            }
            set budget [dict get $groups $group budget]
            lappend rows [linsert $row 2 $count [expr {$budget eq "" ? "" : [lindex $budget 0]}]]
        }
    }
    lappend tables [rst_table "In $mode mode, the worst slack across the boundary is given in ps for each port group of each copy." \
                        {Instance Group Pins Budget "SS setup" "SS hold" "FF setup" "FF hold"} $rows]

    # The top's use of each budget
    set rows {}
    set extra {}
    foreach partition $partitions {
        foreach group [dict keys $groups] {
            set budget  [lindex [dict get $groups $group budget] 0]
            set minimum [dict get $groups $group minimum]
            if {[llength [dict get $groups $group extra_clocks]]} {
                dict set extra $group [dict get $groups $group extra_clocks]
            }
            set lates  {}
            set earlies {}
            foreach corner $corners {
                lassign [dict get $mode_results $corner group $partition $group] count setup setup_pin hold hold_pin \
                    late late_pin early early_pin
                lappend lates [ps $late]
                lappend earlies [ps $early]
                if {$late ne "" && $budget ne "" && $late > $budget} {
                    lappend misses "$mode: $partition/$late_pin takes [ps $late] ps of a $budget ps budget at [dict get $labels $corner]"
                }
                if {$early ne "" && $minimum ne "" && $early < $minimum} {
                    lappend misses "$mode: $partition/$early_pin is reached [ps $early] ps after the registers, under the $minimum ps minimum, at [dict get $labels $corner]"
                }
            }
            lappend rows [concat [list $partition $group $budget] $lates [list $minimum] $earlies]
        }
    }
    set caption "In $mode mode, the delay that the top takes of each group's budget is given in ps, counted as the partition constraints count it, from the mean arrival of the group's clock at the copy's registers: the latest against the budget, and the earliest against the minimum."
    dict for {group others} $extra {
        append caption " The budget of $group also counts from [join $others {, }], whose registers' mean is not measured here."
    }
    lappend tables [rst_table $caption {Instance Group Budget "SS late" "FF late" Minimum "SS early" "FF early"} $rows]

    # Clock pins
    set rows {}
    foreach partition $partitions {
        set row [list $partition]
        foreach corner $corners {
            lassign [dict get $mode_results $corner clock $partition pin] early late
            lassign [dict get $mode_results $corner clock $partition registers] count middle
            set inside [expr {$middle - ($early + $late) / 2}]
            lappend row "[ps $early] to [ps $late]" [ps $inside]
            if {$late > [dict get $latency_budgets $mode pin]} {
                lappend misses "$mode: $partition clock pin [ps $late] ps at [dict get $labels $corner]"
            }
            if {$inside > [dict get $latency_budgets $mode inside]} {
                lappend misses "$mode: $partition tree [ps $inside] ps at [dict get $labels $corner]"
            }
        }
        lappend rows $row
    }
    lappend tables [rst_table "In $mode mode, the arrival of ``$main_clock`` is given in ps at each copy's clock pin (early and late), and inside the copy (the mean register arrival less the pin's mean arrival), against budgets of [dict get $latency_budgets $mode pin] and [dict get $latency_budgets $mode inside] ps." \
                        {Instance "SS pin" "SS inside" "FF pin" "FF inside"} $rows]
}

# Checkout that timed the layouts, marked when tracked files differ from it
if {[catch {exec git rev-parse --short=7 HEAD} commit]} {
    check_fail "no commit found: $commit"
}
if {[catch {exec git diff --quiet HEAD -- .}]} {
    append commit -modified
}

set file [open $report w]
puts $file ".. Generated by scripts/boundary_report.tcl (make boundary-report RUN=$run) from the layouts of run $run,"
puts $file "   timed at commit $commit."
puts $file ""
puts $file "Each copy was timed flat with the top, in the functional and the shift mode at SS and FF, on"
puts $file "extracted parasitics with 5% on-chip variation. A slack is the worst of the paths through the"
puts $file "group's pins, and a group without a timed path reads none. Budgets are the partition"
puts $file "constraints' largest input or output delay of the group in the mode, and minimums their"
puts $file "smallest, in ps. An input's delay is taken at its first cells inside the copy and an output's at"
puts $file "its driver there, so both include the short wire between those cells and the pin."
foreach table $tables {
    puts $file ""
    puts $file $table
}
close $file

puts "boundary report written to $report"
if {[llength $misses]} {
    puts "Misses:"
    foreach miss $misses {
        puts "  $miss"
    }
    puts "BOUNDARY REPORT: [llength $misses] MISSES"
    exit 1
}
puts "BOUNDARY REPORT: every group and clock pin within its budget ([join $modes { and }] mode at [join [lmap corner $corners {dict get $labels $corner}] { and }])"
exit 0
