# ============================================================================
# views.tcl: timing view of one corner
# ============================================================================

# One corner a session: with several loaded, every view gets the slow corner's clock-to-output.
source flow/lib/design.tcl
stage_setup

set corner [env_value CORNER]
read_timing_libraries [list $corner]
read_db [env_value IN_DB]
set_wire_model
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname [env_value OUT_LIB]].spef
read_spef [file rootname [env_value OUT_LIB]].spef
set ::flow_view_ideal_drivers 1
read_constraints 1 0
write_timing_model -library_name ${design}_$corner [env_value OUT_LIB]

# Tree latency of each clock inside the level, as the view's clock pins see it, for the level above to
# balance against. The clock's source latency is a budget for the level above, so it is taken out.
# The early and late means of the rising-edge registers' arrivals (SRAMs left out), with the level's
# derates, are what the level above holds the budgets to (flow/lib/budgets.tcl): corner_early and
# corner_late.
set out [open [file rootname [env_value OUT_LIB]]_clock.txt w]
foreach clock [all_clocks] {
    set_clock_latency -source 0 $clock
    puts $out [format "%s %s %.1f" [get_name $clock] $corner [mean_clock_arrival [get_name $clock] $corner]]
}
set macro_masters [lsort -unique [lmap inst [macro_instances] {[$inst getMaster] getName}]]
foreach clock [all_clocks] {
    set early {}
    set late  {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] ref_name] in $macro_masters} {
            continue
        }
        lappend early [get_property $pin arrival_min_rise]
        lappend late  [get_property $pin arrival_max_rise]
    }
    foreach side {early late} {
        set values [set $side]
        if {![llength $values]} {
            flow_fail "no register of [get_name $clock] for its $side mean"
        }
        foreach value $values {
            if {![string is double -strict $value] || abs($value) > 1e6} {
                flow_fail "a register of [get_name $clock] has no $side arrival ($value)"
            }
        }
        puts $out [format "%s %s_%s %.1f" [get_name $clock] $corner $side \
                       [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
    }
}
close $out
