# ============================================================================
# flat_timing.tcl: setup and hold across both levels
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set folder $check_dir/flat_timing
set modes   {func shift}
set corners {slow fast}

# ----------------------------------------------------------------------------
# One mode at one corner
# ----------------------------------------------------------------------------

if {[info exists ::env(CHECK_SESSION)]} {
    lassign [split $::env(CHECK_SESSION) _] mode corner
    read_flat_design $corner
    read_mode_constraints $mode

    set paths $folder/$::env(CHECK_SESSION).paths
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $paths
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $paths

    set values [dict create partitions $partitions]
    set missed 0
    foreach {check side} {setup max hold min} {
        set worst [sta::worst_slack_cmd $side]
        if {abs($worst) > 1e-6} {
            check_fail "no $check check is constrained"
        }
        set endpoint [sta::worst_slack_vertex $side]
        dict set values ${check}_wns_ps   [format %.1f [expr {$worst * 1e12}]]
        dict set values ${check}_tns_ps   [format %.1f [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
        dict set values ${check}_failing  [sta::endpoint_violation_count $side]
        dict set values ${check}_endpoint [get_full_name [$endpoint pin]]
        if {$worst < 0} {
            set missed 1
        }
    }
    write_result $folder/$::env(CHECK_SESSION).result $values
    exit $missed
}

# ----------------------------------------------------------------------------
# All modes and corners
# ----------------------------------------------------------------------------

# No script measures clock-path slew, so a limit on it in the constraints must not pass unseen.
foreach mode $modes {
    foreach level {TOP PARTITION} module [list $top_module $partition_module] {
        set sdc [input_file ${level}_SDC_[string toupper $mode] constraints/${module}_$mode.sdc]
        set file [open $sdc]
        set text [string map [list "\\\n" " "] [read $file]]
        close $file
        if {[regexp -line {^\s*set_max_transition\s.*-clock_path} $text]} {
            check_fail "$sdc limits the clock-path slew, which no check measures"
        }
    }
}

file mkdir $folder
set script [file normalize [info script]]
set rows   {}
set status 0
foreach corner $corners {
    foreach mode $modes {
        set result [run_session $script $folder ${mode}_$corner]
        set status [expr {max($status, [dict get $result status])}]
        lappend rows [list $mode $corner $result]
    }
}

set summary $check_dir/flat_timing.txt
set file [open $summary w]
puts $file "Flat timing of $top_module and its partitions on extracted parasitics, 5% OCV (10% on macros)."
puts $file "Slack in ps. Setup includes recovery and hold includes removal. Paths: $folder/MODE_CORNER.paths\n"
puts $file [format "%-6s %-6s %10s %12s %8s %10s %12s %8s  %s" mode corner "setup WNS" "setup TNS" failing \
                "hold WNS" "hold TNS" failing result]
foreach row $rows {
    lassign $row mode corner result
    if {[dict get $result status] == 2} {
        puts $file [format "%-6s %-6s %s" $mode $corner "CANNOT MEASURE: [dict get $result failure]"]
        continue
    }
    puts $file [format "%-6s %-6s %10s %12s %8s %10s %12s %8s  %s" $mode $corner \
                    [dict get $result setup_wns_ps] [dict get $result setup_tns_ps] [dict get $result setup_failing] \
                    [dict get $result hold_wns_ps] [dict get $result hold_tns_ps] [dict get $result hold_failing] \
                    [expr {[dict get $result status] ? "MISS" : "PASS"}]]
}
puts $file "\nWorst endpoints:"
foreach row $rows {
    lassign $row mode corner result
    if {[dict get $result status] != 2} {
        foreach check {setup hold} {
            puts $file [format "  %-6s %-6s %-6s %8s  %s" $mode $corner $check [dict get $result ${check}_wns_ps] \
                            [dict get $result ${check}_endpoint]]
        }
    }
}
close $file

set file [open $summary]
puts [read $file]
close $file
puts [expr {$status ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
exit $status
