# ============================================================================
# flat_design.tcl: both levels read flat, one corner a session
# ============================================================================

# ----------------------------------------------------------------------------
# Settings and failures
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_settings.tcl]

# Levels, folders and inputs
set top_module        [setting TOP_MODULE       belluno_fec]
set partition_module  [setting PARTITION_MODULE lane_partition]
set platform_dir      [setting PLATFORM_DIR     [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set check_dir         [setting CHECK_DIR        build/checks]
set thread_count      [setting CHECK_THREADS    4]

set top_netlist       [input_file TOP_NETLIST       build/$top_module/9_final.v]
set partition_netlist [input_file PARTITION_NETLIST build/$partition_module/9_final.v]

# Physical cells have no timing view and link as empty boxes.
set physical_masters  {^(FILLER|DECAP|TAPCELL)}

# ----------------------------------------------------------------------------
# Masters and Liberty files
# ----------------------------------------------------------------------------

# Masters instantiated in a netlist
proc netlist_masters {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set masters {}
    foreach {line master} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(} $text] {
        dict set masters $master 1
    }
    return [dict keys [dict remove $masters module]]
}

# Threshold flavours and macros in use
set standard_cells {}
set macro_masters  {}
set flavours       {}
foreach master [lsort -unique [concat [netlist_masters $top_netlist] [netlist_masters $partition_netlist]]] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> suffix]} {
        lappend standard_cells $master
        dict set flavours [dict get {L LVT R RVT SL SLVT} $suffix] 1
    } elseif {$master ne $partition_module} {
        lappend macro_masters $master
    }
}
set flavours [dict keys $flavours]
if {![llength $standard_cells]} {
    check_fail "no standard cell found in $top_netlist and $partition_netlist"
}

# The kit's NLDM sets that the layout flow reads: AO, INVBUF, OA, SEQ and SIMPLE of each flavour in use.
proc liberty_files {corner} {
    set directory $::platform_dir/lib/NLDM
    set process   [dict get {slow SS fast FF} $corner]
    set files {}
    foreach flavour $::flavours {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            lappend files $directory/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$release
        }
    }
    foreach master $::macro_masters {
        lappend files $directory/$master.lib
    }
    foreach file $files {
        if {![file isfile $file]} {
            check_fail "Liberty file $file is missing"
        }
    }
    return $files
}

# ----------------------------------------------------------------------------
# Messages
# ----------------------------------------------------------------------------

# Every warning or error of a reading step fails the session, except those named in allowed.
proc quiet_step {label script {allowed {}}} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        check_fail "$label: $message"
    }
    foreach line [split $text "\n"] {
        if {![regexp {^(Warning|Error)} $line]} {
            continue
        }
        set known 0
        foreach pattern $allowed {
            if {[regexp $pattern $line]} {
                set known 1
            }
        }
        if {!$known} {
            check_fail "$label: $line"
        }
    }
    return $text
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The kit has one extraction rule set, so the slow (maximum RC) and fast (minimum RC) corners share
# the final extraction unless a corner's own file is given.
proc spef_file {variable module corner} {
    set default [setting $variable build/$module/9_final.spef]
    return [input_file ${variable}_[string toupper $corner] $default]
}

proc read_libraries {corner} {
    foreach file [liberty_files $corner] {
        if {[catch {read_liberty $file} message]} {
            check_fail "read_liberty $file: $message"
        }
    }
}

# Physical cells link as black boxes; any other missing module fails.
proc link_netlists {netlists module} {
    set text [quiet_step link {
        foreach netlist $netlists {
            read_verilog $netlist
        }
        link_design $module
    } {{^Warning 198: .* module \S+ not found\. Creating black box}}]
    foreach {line master} [regexp -all -inline -line {module (\S+) not found} $text] {
        if {![regexp $::physical_masters $master]} {
            check_fail "link: $master has no timing view"
        }
    }
}

# A driver without parasitics is a fault only if its net has loads, since unused outputs stay open.
proc check_annotation {} {
    set text [quiet_step annotation {report_parasitic_annotation -report_unannotated}]
    set missing 0
    foreach line [lrange [split $text "\n"] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            check_fail "annotation: unparsed line '$line'"
        }
        set loads 0
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            set other [$connected next]
            if {[$other is_load] && [$other is_leaf]} {
                incr loads
            }
        }
        $connected finish
        if {$loads} {
            incr missing
            puts "no parasitics: $name"
        }
    }
    if {$missing} {
        check_fail "$missing loaded nets have no parasitics"
    }
}

proc read_flat_design {corner} {
    read_libraries $corner
    link_netlists [list $::partition_netlist $::top_netlist] $::top_module

    # Partition copies
    set ::partitions [lsort [lmap instance [get_cells -quiet -filter "ref_name == $::partition_module" *] {get_full_name $instance}]]
    if {![llength $::partitions]} {
        check_fail "$::top_module holds no $::partition_module"
    }

    # Parasitics of each level
    set top_spef       [spef_file TOP_SPEF       $::top_module       $corner]
    set partition_spef [spef_file PARTITION_SPEF $::partition_module $corner]
    quiet_step parasitics {
        read_spef $top_spef
        foreach partition $::partitions {
            read_spef -path $partition $partition_spef
        }
    }
    check_annotation
}

# The partition alone, as it was laid out
proc read_partition_design {corner} {
    read_libraries $corner
    link_netlists [list $::partition_netlist] $::partition_module
    quiet_step parasitics {read_spef [spef_file PARTITION_SPEF $::partition_module $corner]}
    check_annotation
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

proc read_mode_constraints {mode} {
    set sdc [input_file TOP_SDC_[string toupper $mode] constraints/${::top_module}_$mode.sdc]

    # Port budgets count from the mean register arrival, which the constraints find only once the
    # clocks are propagated.
    set ::clock_tree_built 1
    # NOMINAL_RATE=1 times the layouts at the nominal 941 ps, as the constraints provide.
    if {[setting NOMINAL_RATE 0]} {
        set ::nominal_rate 1
    }
    quiet_step constraints {read_sdc $sdc}
    if {![llength [all_clocks]]} {
        check_fail "$sdc defines no clock"
    }
    set_propagated_clock [all_clocks]

    # The timer passes no clock edge through a clock gate whose test enable is held at 1, which would
    # leave every register behind a gate untimed in shift mode. Shift mode therefore holds the scan
    # enable at the scan flops' own SE pins, and leaves the gates' test enable to the scan enable's
    # timing, as in the layout.
    if {$mode eq "shift"} {
        # Scan flops whose SE the scan enable holds at 1 (spare flops have theirs tied low)
        sta::find_timing -full_update
        set scan_pins {}
        foreach cell [all_registers -cells] {
            set pin [get_pins -quiet [get_full_name $cell]/SE]
            if {$pin ne "" && [sta::pin_sim_logic_value $pin] eq "1"} {
                lappend scan_pins $pin
            }
        }
        if {![llength $scan_pins]} {
            check_fail "$sdc: no scan flop found to hold in shift"
        }
        unset_case_analysis [get_ports scan_en]
        set_case_analysis 1 $scan_pins
    }

    # On-chip variation
    # Macros have a typical view only and take twice the derate of the cells.
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late  -cell_delay 1.05
    set_timing_derate -early -net_delay  0.95
    set_timing_derate -late  -net_delay  1.05
    foreach master $::macro_masters {
        set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$master]
        set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$master]
    }
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# Each mode and corner is timed in a session of its own, because corners loaded together mix their
# clock latencies. A session writes NAME.result and exits with 0 on a pass, 1 on a miss and 2 when it
# cannot measure. The only warnings allowed in its log are those that the kit's Liberty files, the
# physical cells and two asynchronous clocks always give.
set allowed_log_warnings {{^Warning 1212: .*timing group from output port} {^Warning 198: } {^Warning 1010: No common period}}

proc run_session {script folder name} {
    set log    $folder/$name.log
    set result $folder/$name.result
    file delete -force $result
    set ::env(CHECK_SESSION) $name
    set start [clock seconds]
    set status 0
    if {[catch {exec [info nameofexecutable] -no_splash -threads $::thread_count -exit $script >& $log}]} {
        set status -1
        if {[lindex $::errorCode 0] eq "CHILDSTATUS"} {
            set status [lindex $::errorCode 2]
        }
    }
    unset ::env(CHECK_SESSION)

    # Session log
    set file [open $log]
    set lines [split [read $file] "\n"]
    close $file
    set failure ""
    foreach line $lines {
        if {[string match "CHECK FAIL:*" $line]} {
            set failure [string range $line 12 end]
        } elseif {[regexp {^(Warning|Error)} $line]} {
            set known 0
            foreach pattern $::allowed_log_warnings {
                if {[regexp $pattern $line]} {
                    set known 1
                }
            }
            if {!$known && $failure eq ""} {
                set failure "unexpected message: $line"
            }
        }
    }
    if {$status ni {0 1} && $failure eq ""} {
        set failure "session ended with status $status, see $log"
    }
    if {$failure eq "" && ![file isfile $result]} {
        set failure "no result, see $log"
    }
    puts [format "%-12s %4d s  %s" $name [expr {[clock seconds] - $start}] \
              [expr {$failure eq "" ? ($status ? "miss" : "pass") : "cannot measure: $failure"}]]
    if {$failure ne ""} {
        return [dict create status 2 failure $failure]
    }
    # Session figures
    set file [open $result]
    set values [read $file]
    close $file
    return [dict create status $status failure "" {*}$values]
}

proc write_result {path values} {
    set file [open $path w]
    dict for {key value} $values {
        puts $file [list $key $value]
    }
    close $file
}
