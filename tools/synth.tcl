# ============================================================================
# synth.tcl: gatesyn synthesis of one level, slow corner
# ============================================================================

# Settings from make
set design    $::env(DESIGN)
set results   $::env(RESULTS_DIR)
set reports   $::env(REPORTS_DIR)
set file_list $::env(RTL_FILE_LIST)
set sdc       $::env(SDC_FUNC)
set sdc_dir   $::env(SDC_HELPER_DIR)
set libraries $::env(SYNTH_LIBS)
set lefs      $::env(SYNTH_LEFS)
set dont_use  $::env(DONT_USE_CELLS)
set boxes     $::env(SYNTH_BLACKBOXES)
set threads   $::env(SYNTH_THREADS)

# Source list
# Paths count from the project root, else from the list's own folder.
proc read_file_list {list} {
    set handle [open $list r]
    set files {}
    foreach line [split [read $handle] "\n"] {
        regsub {(//|#).*$} $line {} line
        set line [string trim $line]
        if {$line eq ""} continue
        if {[string match {[-+]*} $line]} { error "$list: option '$line' is not supported in a source list" }
        if {[file exists $line]} {
            lappend files $line
        } elseif {[file exists [file join [file dirname $list] $line]]} {
            lappend files [file join [file dirname $list] $line]
        } else {
            error "$list: source '$line' not found"
        }
    }
    close $handle
    if {![llength $files]} { error "$list: no sources" }
    return $files
}
set sources [read_file_list $file_list]

# Libraries
# The cells come first because the first library sets the units (ps, fF); the
# SRAM's Liberty is in ns and pF.
set_thread_count $threads
read_liberty -dont_use $dont_use {*}$libraries
read_lef {*}$lefs

# Registers as written
# Constant and equal registers stay, so that the rtl check of sign-off pairs
# every register of the RTL with a flip-flop. Polarity stays for the same check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set read_options [list -top $design]
foreach box $boxes { lappend read_options -blackbox $box }
read_rtl {*}$read_options {*}$sources
read_sdc -read_dir $sdc_dir $sdc

# Build
synthesize -effort $::env(SYNTH_EFFORT) -stages $results/1_synth_stages -removed $reports/1_synth_removed.txt

# Reports
report_results > $reports/1_synth_results.txt
report_cell_usage > $reports/1_synth_cells.txt
report_estimate > $reports/1_synth_estimate.txt
report_checks -path_count 20 > $reports/1_synth_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/1_synth_electrical.txt

# Cell classes
set counts [dict create cells 0 registers 0 async_registers 0 buffers 0 inverters 0 ties 0 clock_gates 0 macros 0]
set async_names {}
set area 0.0
foreach cell [get_cells *] {
    set master [get_lib_cells -of_objects $cell]
    dict incr counts cells
    if {$master eq ""} {
        dict incr counts macros
        continue
    }
    set name [get_name $master]
    set area [expr {$area + [get_property $master area]}]
    if {[get_property $master is_buffer]} {
        dict incr counts buffers
    } elseif {[get_property $master is_inverter]} {
        dict incr counts inverters
    } elseif {[string match TIE* $name]} {
        dict incr counts ties
    } elseif {[string match ICG* $name]} {
        dict incr counts clock_gates
    } elseif {[string match fakeregfile* $name]} {
        dict incr counts macros
    } elseif {[string match {DFFASR*} $name]} {
        dict incr counts registers
        dict incr counts async_registers
        lappend async_names [get_full_name $cell]
    } elseif {[string match {DFF*} $name]} {
        dict incr counts registers
    }
}
set handle [open $reports/1_synth_summary.txt w]
dict for {key value} $counts { puts $handle [format "%-18s %d" $key $value] }
puts $handle [format "%-18s %d" logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]]
puts $handle [format "%-18s %.1f" area_um2 $area]
puts $handle [format "%-18s %.1f" worst_slack_ps [worst_slack -max]]
puts $handle [format "%-18s %.1f" total_negative_ps [total_negative_slack -max]]
close $handle

# Registers with an asynchronous clear, which the scan swap leaves out
set handle [open $reports/1_synth_async.txt w]
foreach name [lsort $async_names] { puts $handle $name }
close $handle

# Netlist
write_netlist $results/1_synth.v
