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
