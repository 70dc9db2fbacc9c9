# ============================================================================
# budgets.tcl: the top's paths to each partition copy held to the partition budgets
# ============================================================================

# A copy's timing view gives what its layout needs at each pin, so a top timed by the views alone stops
# repairing where the real paths close, and can take more of a budget, or deliver less than a minimum,
# than the partition constraints allow. The flow therefore replaces each copy's arcs at its budgeted
# pins by the budgets themselves:
#   input,  late:  setup of the pin     = period - setup uncertainty - tree latency - budget
#   input,  early: hold of the pin      = tree latency + minimum - hold uncertainty
#   output, late:  clock to output, max = tree latency + period - setup uncertainty - budget
#   output, early: clock to output, min = tree latency + hold uncertainty - minimum
# where the tree latency is the copy's own, from its clock pin to the mean of its registers (the views'
# clock file), since the budgets count from that mean: the mean of the late arrivals at SS for the late
# arcs, and of the early arrivals at FF for the early arcs, as the boundary report counts them. The top then takes no more than each budget and
# delivers no less than each minimum, counted as the boundary report counts them. Late arcs are set at
# the slow corner and early arcs at the fast one; the other corner keeps the view's arcs. The level's
# cell derates apply to an arc's delay but not to a check, so the delays are set divided by them. A
# check at an input compares the data with the clock's other edge of the derates (early for setup, late
# for hold), while the budget counts from the registers' late (setup) or early (hold) mean, so each
# check is also moved by the spread between the late and the early arrival at the copy's clock pin.
#
# The level's repair margins (setup_margin, hold_margin) apply to every path. On the budgeted pins the
# arcs are eased by the difference to the level's budget_margins (tightened where a stage repairs with
# a smaller margin), so that repair aims that far inside each budget; a slack that the flow reports on
# these pins differs from the budget's by that ease.

source [file join [file dirname [info script]] port_groups.tcl]

# Tree latency of each clock inside the partition, by corner: {clock {corner ps}}
proc partition_tree_latencies {files} {
    set found {}
    foreach path $files {
        set in [open $path]
        set lines [split [read $in] "\n"]
        close $in
        foreach line $lines {
            if {[string trim $line] eq ""} {
                continue
            }
            if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
                flow_fail "$path: unparsed line '$line'"
            }
            lassign $line clock corner latency
            dict set found $clock $corner $latency
        }
    }
    return $found
}

# Early and late arrival of a clock's rising edge at a pin, at one corner
proc clock_pin_arrivals {pin clock corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 2 $pin
    }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        flow_fail "partition budgets: no arrival of $clock at [get_full_name $pin]: $text"
    }
    return [list $early $late]
}

# One arc of a copy. A pin whose view has no such arc (no path behind it in the copy) is counted apart
# and listed; any other failure ends the stage.
proc budget_arc {kind pin script} {
    upvar counts counts unarced unarced
    if {[catch {uplevel 1 $script} message]} {
        if {![string match *STA-25* $message] && ![string match {*no such*} $message]} {
            flow_fail "partition budgets, [get_full_name $pin]: $message"
        }
        dict lappend unarced $kind [get_full_name $pin]
        return
    }
    dict incr counts $kind
}

# A stage whose repair uses other margins than the level's gives them here, so that the arcs keep
# repair budget_margins inside each budget.
proc apply_partition_budgets {{setup_margin ""} {hold_margin ""}} {
    if {![info exists ::budget_margins]} {
        return
    }
    if {$setup_margin eq ""} {
        set setup_margin $::setup_margin
    }
    if {$hold_margin eq ""} {
        set hold_margin $::hold_margin
    }
    set sdc [env_value PARTITION_SDC_FUNC]
    if {[catch {
        set groups      [read_port_groups $sdc]
        set setup_unc   [sdc_number $sdc setup_uncertainty {set_clock_uncertainty\s+-setup}]
        set hold_unc    [sdc_number $sdc hold_uncertainty  {set_clock_uncertainty\s+-hold}]
        set top_sdc     [env_value SDC_FUNC]
        set late_derate  [sdc_number $top_sdc late_derate  {set_timing_derate\s+-late\s+-cell_delay}]
        set early_derate [sdc_number $top_sdc early_derate {set_timing_derate\s+-early\s+-cell_delay}]
    } message]} {
        flow_fail "partition budgets: $message"
    }
    set latencies [partition_tree_latencies [env_value PARTITION_CLOCKS]]
    set late_ease  [expr {$setup_margin - [dict get $::budget_margins late]}]
    set early_ease [expr {$hold_margin  - [dict get $::budget_margins early]}]

    set copies [get_cells -quiet -filter "ref_name == $::partition_master" *]
    if {[llength $copies] != [llength $::partitions]} {
        flow_fail "partition budgets: [llength $copies] copies of $::partition_master, expected [llength $::partitions]"
    }
    set counts [dict create input_late 0 input_early 0 output_late 0 output_early 0]
    set spreads {}
    set unarced {}
    foreach copy $copies {
        set copy_name [get_full_name $copy]
        foreach pin [get_pins $copy_name/*] {
            set name [string range [get_full_name $pin] [string length $copy_name/] end]
            set group [port_group $groups $name]
            if {![llength $group]} {
                continue
            }
            if {[llength $group] != 1} {
                flow_fail "partition budgets: $name belongs to groups $group"
            }
            set entry  [dict get $groups $group]
            set clock  [dict get $entry clock]
            set budget [lindex [dict get $entry budget] 0]
            set minimum [dict get $entry minimum]
            if {$clock eq "" || [llength [dict get $entry extra_clocks]]} {
                continue
            }
            if {![dict exists $latencies $clock slow_late] || ![dict exists $latencies $clock fast_early]} {
                flow_fail "partition budgets: no late tree latency of $clock at SS or no early one at FF"
            }
            set period [get_property [get_clocks $clock] period]
            set slow   [dict get $latencies $clock slow_late]
            set fast   [dict get $latencies $clock fast_early]
            set clock_pin [get_pins $copy_name/$clock]
            if {![dict exists $spreads $copy_name $clock]} {
                lassign [clock_pin_arrivals $clock_pin $clock slow] early late
                dict set spreads $copy_name $clock slow [expr {$late - $early}]
                lassign [clock_pin_arrivals $clock_pin $clock fast] early late
                dict set spreads $copy_name $clock fast [expr {$late - $early}]
            }
            set spread_slow [dict get $spreads $copy_name $clock slow]
            set spread_fast [dict get $spreads $copy_name $clock fast]
            if {[get_property $pin direction] eq "input"} {
                if {$budget ne ""} {
                    budget_arc input_late $pin {set_assigned_check -setup -max -corner slow -from $clock_pin -to $pin \
                        [expr {$period - $setup_unc - $slow - $budget - $late_ease - $spread_slow}]}
                }
                if {$minimum ne ""} {
                    budget_arc input_early $pin {set_assigned_check -hold -min -corner fast -from $clock_pin -to $pin \
                        [expr {$fast + $minimum - $hold_unc - $early_ease - $spread_fast}]}
                }
            } else {
                if {$budget ne ""} {
                    budget_arc output_late $pin {set_assigned_delay -cell -max -corner slow -from $clock_pin -to $pin \
                        [expr {($slow + $period - $setup_unc - $budget - $late_ease) / $late_derate}]}
                }
                if {$minimum ne ""} {
                    budget_arc output_early $pin {set_assigned_delay -cell -min -corner fast -from $clock_pin -to $pin \
                        [expr {($fast + $hold_unc - $minimum + $early_ease) / $early_derate}]}
                }
            }
        }
    }
    puts "partition budgets on [llength $copies] copies: $counts"
    set out [open $::reports_dir/partition_budgets.txt w]
    puts $out "arcs set $counts"
    dict for {kind pins} $unarced {
        puts "partition budgets: no $kind arc in the view at [llength $pins] pins: [lrange $pins 0 11]"
        puts $out "no_arc $kind [llength $pins] $pins"
    }
    close $out
    dict for {kind count} $counts {
        if {!$count} {
            flow_fail "partition budgets: no $kind arc set"
        }
    }
}
