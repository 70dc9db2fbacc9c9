# ============================================================================
# eco.tcl: repair on extracted wires
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
stage_setup

read_stage_db
set_wire_model
set_level_padding
read_extracted_parasitics
read_constraints 1

# Level's changes
source flow/$design/eco.tcl

report_stage_summary eco $reports_dir/eco.txt

write_stage
