# ============================================================================
# setup.tcl: lane_partition layout settings
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Final utilization: standard cells, taps and SRAMs over the core of the routed block. Repair, the
# clock tree and hold buffers add about 15% to the standard-cell area of the scan netlist (flops
# counted as their scan twins), so the core is sized for the cells as they will be at the end.
set target_utilization     0.46
set cell_area_growth       1.15

# The target check projects the standard cells of the global placement to the routed block by this
# growth. Measured from global placement to the final layout, taps aside: 2,933.7 to 3,170.3 um2
# (8.1%).
set placed_cell_growth     1.08
set utilization_tolerance  {-0.01 0.01}
set aspect_ratio           2.0

# Release 1.0's outline on the top's 2.16 um partition grid, which the top's floorplan and pins are
# built around. Width in sites must be odd and height in rows even, as below.
set fixed_outline          {66.906 134.460}

# Width is an odd number of sites, so that a copy mirrored about its y axis keeps every M3 pin on the
# top's M3 tracks. Height is an even number of rows.
set site_name              asap7sc7p5t
set site_width             0.054
set row_height             0.270

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Two columns of two against the west edge, pins facing east, each with a channel on its pin side.
# The columns stand 8.64 um (32 rows) above the south edge and end just below half height; the
# receive gearbox and marker logic lie under them. Macro corners sit on a 2.16 um grid, which is a
# whole number of rows and of M4 tracks.
set sram_master            fakeregfile_64x64
set sram_orientation       MY
set macro_orientations     [dict create $sram_master $sram_orientation]
set sram_columns           2
set sram_rows              2
set sram_channel           8.0
set sram_south_space       8.64
set macro_grid             2.16
set macro_halo             2.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Receive pins on the south edge and transmit pins on the north edge, on M3. Every other pin is on the
# east edge on M4, in the groups below from south to north, evenly spaced in track steps, with clk at
# half height. Buses are placed in bit order. Mirroring about the y axis keeps every east pin at its
# height.
set south_pins             {rx_data rx_valid}
set north_pins             {tx_data tx_valid}
set vertical_pin_layer     M3
set horizontal_pin_layer   M4
set east_pin_groups {
    {slot_data slot_locked slot_lane slot_marker slot_offset deskew_arm read_start}
    {reset_n ring_reset_n scan_en test_mode scan_in scan_out node_id am_interval config_valid
     ring_clk ring_in_valid ring_in_data ring_in_ready ring_out_valid ring_out_data ring_out_ready}
    {lane_valid lane_pos lane_data poison_valid poison}
    {syndrome_valid syndrome}
}
set middle_pin             clk
set pin_corner_space       1.0
set pin_sides [dict create south $south_pins north $north_pins \
                   east [concat {*}$east_pin_groups $middle_pin]]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set signal_layers          M2-M5
set top_signal_layer       M5
set clock_layers           M4-M5
set clock_wire_layer       M5

# ----------------------------------------------------------------------------
# Rows, taps and power
# ----------------------------------------------------------------------------

set tap_master             TAPCELL_ASAP7_75t_R
set tap_distance           25
# Fill in both flavours: LVT and RVT cells need their own implant beside them.
set fill_cells             {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                            DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# M1 and M2 rails, and M5 straps that are also the supply pins of the partition.
set power_net              VDD
set ground_net             VSS
set rail_width             0.018
set supply_pin_layers      {M5}
set top_supply_layer       M5
set power_straps {
    {M5 0.216 0.216 5.400 1.000}
}
set strap_connections      {{M1 M2} {M2 M5}}
set macro_connections      {{M4 M5}}
set split_via_layers       {M4}
set stack_row_layers       {}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# One chain for each clock; a chain runs from its scan_in port to its scan_out port.
set scan_chains {
    {clk      scan_in[0] scan_out[0]}
    {ring_clk scan_in[1] scan_out[1]}
}
set scan_enable_port       scan_en
set synchronizer_first     {first_stage}

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

set port_buffer            BUFx2_ASAP7_75t_R
# The syndrome accumulators' window selects (AOI22, OAI22 and their three-input forms, five pins in
# six sites, on select nets of 9 to 22 loads) gather in clusters of about 9 cells a square um. At a
# density of 0.60 the router left 571 violations there on M2 to M4; a density of 0.50 and a free site
# on the right of each select gate routed clean. make's PLACE_DENSITY and FLOW_SEED override the
# density and seed.
set place_density          [env_value PLACE_DENSITY 0.50]
set place_seed             [env_value FLOW_SEED 1]
set placement_padding {
    {{AOI22* OAI22* AOI221* OAI221*} 0 1}
}
set setup_margin           10

# Flat timing reads hold inside a block a few ps worse than the block alone, and port budgets count
# from a register that sign-off picks afresh near the mean arrival, up to about 10 ps from the one
# that the flow used.
set hold_margin            8

# Setup slack reported on both sides of hold repair
set watched_paths {
    {syndrome -to   ports syndrome*}
    {poison   -from ports poison*}
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT buffers, M5 wire estimates. The latency budget is the SDC's: 170 ps to the clock pin and
# 230 ps inside.
set clock_root_buffer      BUFx16f_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size     24
set clock_max_skew         12
set clock_latency_budget   {clk 400}
set sram_clock_pin_names   {rclk wclk}

# The SRAM port gates drive a 25 fF clock pin each, which the RTL's ICGx1 does slowly.
set sram_gate_master       ICGx4_ASAP7_75t_R
set sram_clock_port        clk
set register_gate_master   ICGx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One group for each grid point, inputs on the group's tie cell. Repair and the tree add about 13%
# to the cells of the first placement, so the share gives about 1% of the final cells.
set spare_share            0.011
set spare_cells            {INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
                            BUFx2_ASAP7_75t_R XOR2xp5_ASAP7_75t_R SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R}
set spare_tie              TIELOx1_ASAP7_75t_R
