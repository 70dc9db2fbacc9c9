# ============================================================================
# global_place.tcl: global placement and scan stitching
# ============================================================================

source flow/lib/design.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/lib/spares.tcl
stage_setup

read_stage_db
set_wire_model
set_level_padding
read_constraints

# First placement, by wire length alone, to stitch the chains by location
global_placement -density $place_density -random_seed $place_seed
stitch_scan_chains $scan_chains $synchronizer_first $reports_dir/scan_chains.txt

# Timing-driven placement from the first one
global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed

# Spare cells
# They come after the timing-driven placement, whose buffering sets the cell count, and stay fixed
# through an incremental placement that makes room for them; detailed placement then legalizes them.
place_spare_cells $spare_share $spare_cells $spare_tie $reports_dir/spares_placed.txt
global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed
release_spare_cells

# Checks
estimate_parasitics -placement
check_placement_stage $reports_dir/global_place_checks.txt
report_stage_summary global_place $reports_dir/global_place.txt

write_stage
