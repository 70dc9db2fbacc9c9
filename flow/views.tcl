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
read_constraints 1
write_timing_model -library_name ${design}_$corner [env_value OUT_LIB]

# Tree latency of each clock inside the level, as the view's clock pins see it, for the level above to
# balance against. The clock's source latency is a budget for the level above, so it is taken out.
set out [open [file rootname [env_value OUT_LIB]]_clock.txt w]
foreach clock [all_clocks] {
    set_clock_latency -source 0 $clock
    puts $out [format "%s %s %.1f" [get_name $clock] $corner [mean_clock_arrival [get_name $clock] $corner]]
}
close $out
