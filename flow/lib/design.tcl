# ============================================================================
# design.tcl: libraries, netlist, constraints and stage outputs
# ============================================================================

# ----------------------------------------------------------------------------
# Settings and failures
# ----------------------------------------------------------------------------

proc flow_fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

proc env_value {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        flow_fail "environment variable $name is not set"
    }
    return $default
}

# Options of the layout tool that the flow names nowhere else come from its hooks file.
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}
if {[info commands hold_repair_options] eq ""} {
    proc hold_repair_options {} {
        return {}
    }
}
if {[info commands apply_tool_settings] eq ""} {
    proc apply_tool_settings {} {}
}

proc stage_setup {} {
    set ::design       [env_value DESIGN]
    set ::platform_dir [env_value PLATFORM_DIR]
    set ::reports_dir  [env_value REPORTS_DIR build/$::design/reports]
    file mkdir $::reports_dir
    set_thread_count [env_value NUM_CORES 1]
    uplevel #0 [list source flow/$::design/setup.tcl]
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

proc read_physical_libraries {} {
    read_lef [env_value TECH_LEF]
    foreach lef [env_value SC_LEF] {
        read_lef $lef
    }
    foreach lef [env_value MACRO_LEF] {
        read_lef $lef
    }
}

# The flow times the slow and the fast corner together; a view is written from one corner alone.
proc read_timing_libraries {{corners {slow fast}}} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach liberty [env_value LIB_[string toupper $corner]] {
            read_liberty -corner $corner $liberty
        }
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

proc read_netlist {} {
    read_physical_libraries
    read_timing_libraries
    read_verilog [env_value SYNTH_NETLIST]
    link_design $::design
}

proc read_stage_db {} {
    read_timing_libraries
    read_db [env_value IN_DB]
    apply_tool_settings
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] budgets.tcl]

proc set_wire_model {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
}

# Extracted parasitics reach the timer through a SPEF file, kept beside the stage's database.
proc read_extracted_parasitics {} {
    set spef [file rootname [env_value OUT_DB]].spef
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# The flow reads the functional constraints with scan_en and test_mode free, so that the scan paths
# are repaired as well. The count of patterns that matched nothing is kept for the stage checks.
# Behind the tree the port budgets count from registers chosen by their latency, so the parasitics
# must be in place first, as at sign-off; they can be read only once then.
# Layout stages also hold the paths to partition copies to their budgets; the final report and the
# views read the constraints alone (budgets 0).
proc read_constraints {{tree_built 0} {budgets 1}} {
    set ::flow_test_pins_free 1
    set ::clock_tree_built    $tree_built

    with_output_to_variable text {
        read_sdc [env_value SDC_FUNC]
    }
    puts $text
    set ::unmatched_constraints 0
    foreach line [split $text "\n"] {
        if {[regexp {WARNING.*(not found|does nothing|matches nothing)} $line]} {
            incr ::unmatched_constraints
        }
    }

    set_dont_use [env_value DONT_USE_CELLS]

    # A level with partition copies holds its paths to them to the partition budgets (budgets.tcl).
    if {$budgets} {
        apply_partition_budgets
    }
}

# ----------------------------------------------------------------------------
# Placement padding
# ----------------------------------------------------------------------------

# Sites kept free beside the masters of the level's placement_padding, {masters left right} each.
# The placer and the legalizer do not keep it in the database, so each stage that places cells sets
# it again.
proc set_level_padding {} {
    if {![info exists ::placement_padding]} {
        return
    }
    foreach entry $::placement_padding {
        lassign $entry patterns left right
        set masters [get_lib_cells -quiet $patterns]
        if {![llength $masters]} {
            flow_fail "placement padding: no cell matches $patterns"
        }
        set_placement_padding -masters $masters -left $left -right $right
    }
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# The delay cells are barred with the other cells that no repair may choose, and freed for hold
# repair alone, so that no setup or electrical repair leaves one on a late path.
proc repair_hold {margin} {
    set cells [env_value HOLD_CELLS]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin {*}[hold_repair_options]
    set_dont_use $cells
}

# ----------------------------------------------------------------------------
# Stage outputs
# ----------------------------------------------------------------------------

proc write_stage {} {
    write_db  [env_value OUT_DB]
    write_def [env_value OUT_DEF]
    if {[info exists ::env(OUT_NETLIST)] && $::env(OUT_NETLIST) ne ""} {
        write_verilog $::env(OUT_NETLIST)
    }
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc current_block {} {
    return [[[ord::get_db] getChip] getBlock]
}

proc instances_of_master {pattern} {
    set found {}
    foreach inst [[current_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc macro_instances {} {
    set found {}
    foreach inst [[current_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc inst_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[current_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[current_block] getDbUnitsPerMicron])}]
}
