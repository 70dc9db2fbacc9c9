# ============================================================================
# setup.tcl: belluno_fec layout settings
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Two rows of two partitions around the spine, west partitions R0 and east partitions MY, so that
# every spine pin of a pair meets its partner at one height. The annex under the notch takes the
# remaining width; the notch is 40% of the height and about a third of the width. With the
# partition's 66.906 x 134.46 um the partition grid takes the 10 um row channel to 10.26 um and the
# bounding box to 281.124 x 291.87 um.
set partition_master       lane_partition
set partitions {
    {u_part0 R0 0 0}
    {u_part1 MY 1 0}
    {u_part2 R0 0 1}
    {u_part3 MY 1 1}
}
set die_margin             6.0
set spine_width            44.0
set row_channel            10.0
set annex_width_share      0.48
set notch_height_share     0.40
set die_area_goal          82100
set channel_limit          12.0

# Partition corners sit on a grid that keeps their pins on the top's tracks, mirrored or not.
set partition_x_grid       0.108
set partition_y_grid       2.16
set site_name              asap7sc7p5t
set site_width             0.054
set row_height             0.270
set macro_halo             1.0
set macro_orientations     [dict create u_part0 R0 u_part1 MY u_part2 R0 u_part3 MY]

# The top has no utilization target of its own; the CI check reports its figure.
set target_utilization     {}
set cell_area_growth       1.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Receive ports under their partitions on the south edge and transmit ports over them on the north
# edge, the two rows' bits interleaved, on M7, which crosses the partitions. Ring, clock, reset and
# test ports on the west edge on M6, with clk at the middle of the row channel.
set vertical_pin_layer     M7
set horizontal_pin_layer   M6
set west_pins_below        {scan_in scan_out scan_en test_mode ring_rst_n ring_clk}
set west_pins_above        {rst_n ring_in_valid ring_in_data ring_in_ready ring_out_valid ring_out_data ring_out_ready}
set west_pin_span          40.0
set middle_pin             clk
set pin_corner_space       1.0
set pin_sides [dict create south {rx_data rx_valid} north {tx_data tx_valid} \
                   west [concat $west_pins_below $middle_pin $west_pins_above]]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set signal_layers          M2-M7
set top_signal_layer       M7
set clock_layers           M4-M7
set clock_wire_layer       M7

# ----------------------------------------------------------------------------
# Rows, taps and power
# ----------------------------------------------------------------------------

set tap_master             TAPCELL_ASAP7_75t_R
set tap_distance           25
set fill_cells             {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                            DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# M1 and M2 rails and M5 straps where the top has rows, and a mesh of M8 and M9 over everything,
# joined to the partitions' M5 straps. The mesh's vias keep the cut pitches that the rules ask for.
set power_net              VDD
set ground_net             VSS
set rail_width             0.018
set supply_pin_layers      {M9}
set top_supply_layer       M9
set power_straps {
    {M5 0.216 0.216 5.400 1.000}
    {M8 1.600 1.600 20.000 2.000}
    {M9 1.600 1.600 20.000 2.000}
}
# Between M5 and M8 the stack keeps M6 at its minimum width (the rules allow it 0.64 um across) and
# its V6 cuts 78 nm apart, which the rules' 45 nm spacing needs.
set strap_connections      {{M1 M2} {M2 M5} {M5 M8 {0.078 0.078} {M6}} {M8 M9 {0.114 0.114}}}
set macro_connections      {{M5 M8 {0.078 0.078} {M6}}}
set split_via_layers       {}
set stack_row_layers       {M5 M6}
set stack_row_pitch        0.156

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chain c takes the spine's clk flops nearest partition c and then that partition's clk chain;
# chain 4 takes the spine's ring_clk flops and then the partitions' ring_clk chains in order.
set scan_chains {
    {clk      scan_in[0] u_part0/scan_in[0] u_part0}
    {clk      scan_in[1] u_part1/scan_in[0] u_part1}
    {clk      scan_in[2] u_part2/scan_in[0] u_part2}
    {clk      scan_in[3] u_part3/scan_in[0] u_part3}
    {ring_clk scan_in[4] u_part0/scan_in[1]}
}
set scan_enable_port       scan_en
set synchronizer_first     {first_stage}

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

set port_buffer            BUFx2_ASAP7_75t_R
set place_density          0.50
set place_seed             1
# Repair aims 30 ps above zero on the spine's own paths. The syndrome crossing, for which release 1.3
# aimed 80 ps, is held by the partition budgets' arcs below. At 80 ps the spine's own cells drew
# 12.28 mW against their goal of 12.1 mW (run rel16a), at 30 ps 11.93 mW (run tc3), with the
# boundary report passing in both.
set setup_margin           30
set hold_margin            15

# Paths to and from the partition copies are held to the partition budgets (flow/lib/budgets.tcl), and
# repair aims this far inside each budget, late at SS and early at FF.
set budget_margins         {late 20 early 5}

# The partial syndromes cross the spine on repeaters that repair leaves weak once a step costs more
# area than the slack it gains is worth, though the top has room to spare; the top gives up to 10%
# of area for 1% of the period.
set repair_area_per_period 10

# Setup slack reported on both sides of hold repair
set watched_paths {
    {syndrome -through pins u_part*/syndrome*}
    {poison   -through pins u_part*/poison*}
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_root_buffer      BUFx16f_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size     24
set clock_max_skew         25
set clock_latency_budget   {clk 400}
set clock_port             clk
set clock_trunk_buffer     BUFx16f_ASAP7_75t_L
set partition_pin_latency  170
set partition_pin_spread   10
set partition_pin_buffer   BUFx4_ASAP7_75t_L
set spine_balance          20

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One group for each grid point, inputs on the group's tie cell. Repair and the tree add about 13%
# to the cells of the first placement, so the share gives about 1% of the final cells.
set spare_share            0.011
set spare_cells            {INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
                            BUFx2_ASAP7_75t_R XOR2xp5_ASAP7_75t_R SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R}
set spare_tie              TIELOx1_ASAP7_75t_R
