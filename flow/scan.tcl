# ============================================================================
# scan.tcl: scan flop swap
# ============================================================================

source flow/lib/design.tcl
source flow/lib/scan.tcl
stage_setup

read_stage_db

swap_scan_flops $scan_enable_port $reports_dir/scan.txt

write_stage
