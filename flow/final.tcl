# ============================================================================
# final.tcl: fill, final netlist, parasitics and abstract
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/spares.tcl
stage_setup

read_stage_db
set_wire_model

# Fill
filler_placement $fill_cells
global_connect
if {[catch {check_placement -verbose} message]} {
    flow_fail "placement is not legal: $message"
}

# Spare cells
check_spare_cells $spare_cells $spare_tie $reports_dir/spares.txt

# Parasitics and timing
read_extracted_parasitics
read_constraints 1 0
report_stage_summary final $reports_dir/final.txt

# Outputs
write_stage
write_sdc -no_timestamp [file rootname [env_value OUT_DB]].sdc
write_abstract_lef -bloat_occupied_layers [file rootname [env_value OUT_DB]].lef
