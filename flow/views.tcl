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
read_constraints 1

# The top's tree drives the clock pins, so the view takes an ideal edge there rather than the
# constraints' port driver, whose delay it would add to every arc.
foreach clock [all_clocks] {
    set_input_transition 0 [get_property $clock sources]
}
write_timing_model -library_name ${design}_$corner [env_value OUT_LIB]
