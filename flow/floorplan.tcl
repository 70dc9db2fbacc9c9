# ============================================================================
# floorplan.tcl: outline, macros, pins and tap cells
# ============================================================================

source flow/lib/design.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
stage_setup

read_netlist
set_wire_model
read_constraints

# Level's floorplan
source flow/$design/floorplan.tcl

# Tap cells
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_stage
