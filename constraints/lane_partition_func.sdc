# ============================================================================
# lane_partition_func.sdc: partition constraints, functional mode
# ============================================================================

# Times in ps, loads in fF. One set serves all four placements (R0 and MY).

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Speed grade of 1.16875 GHz. The layout also serves the nominal rate, and a run that times
# or simulates it there sets nominal_rate.
if {[info exists ::nominal_rate] && $::nominal_rate} {
    set clock_period    941
} else {
    set clock_period    855.6
}
set ring_clock_period   4000

create_clock -name clk      -period $clock_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clock_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# Clock latency budget
# The top's tree is budgeted 170 ps from the clock root to this block's clock pin and this block's own
# tree 230 ps, since the clock gates in front of the SRAMs, the gearbox words and the delay line add a
# level to the tree. Port budgets below count from the mean register arrival, so neither value moves a
# slack; before the tree the ideal latency stands for the whole budget.
set clock_pin_latency   170
set clock_tree_latency  230

set_clock_latency -source $clock_pin_latency [get_clocks clk]
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency $clock_tree_latency [get_clocks clk]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the test mode and the scan enable low.
set_case_analysis 0 [get_ports test_mode]

# The layout flow sets flow_test_pins_free and leaves the scan enable free, so that shift paths are
# repaired for hold at the functional clock as well.
if {![info exists ::flow_test_pins_free] || !$::flow_test_pins_free} {
    # Scan enable low
    set_case_analysis 0 [get_ports scan_en]
} else {
    # The scan enable's own setup belongs to shift mode at 10 ns; in the flow only the hold of the
    # paths that it opens counts.
    set_false_path -setup -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Derates, drivers and loads
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so it takes twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# The timing views are written with ideal port drivers (flow_view_ideal_drivers): the driver's delay
# would otherwise enter every arc of the view, and the top's own cells drive these pins.
if {![info exists ::flow_view_ideal_drivers] || !$::flow_view_ideal_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set receive_inputs      [get_ports {rx_data[*] rx_valid}]
set transmit_outputs    [get_ports {tx_data[*] tx_valid}]
set spine_inputs        [get_ports {deskew_arm read_start lane_data[*] lane_valid lane_pos[*] poison[*] \
                                    poison_valid am_interval[*] config_valid node_id[*] reset_n}]
set slot_outputs        [get_ports {slot_data[*] slot_locked[*] slot_lane[*] slot_marker[*] slot_offset[*]}]
set syndrome_outputs    [get_ports {syndrome[*] syndrome_valid}]
set test_controls       [get_ports {scan_en test_mode}]
set test_inputs         [get_ports {scan_in[0]}]
set test_outputs        [get_ports {scan_out[0]}]
set ring_inputs         [get_ports {ring_in_valid ring_in_data[*] ring_out_ready ring_reset_n scan_in[1]}]
set ring_outputs        [get_ports {ring_in_ready ring_out_valid ring_out_data[*] scan_out[1]}]

# ----------------------------------------------------------------------------
# Port budgets, clk
# ----------------------------------------------------------------------------

# Each budget is the top's share of a full cycle, counted from the mean register arrival, because the
# top balances its spine flops to this block's flops. The top's layout holds its paths to every copy to
# these budgets, and the boundary report measures what it takes of each (the partition constraints note
# derives each figure from the runs). Receive and transmit add a share to the top's 425 and 380 ps for
# the repeated M7 wires that cross the other row and, on the receive side, the delay cells that hold
# the short lanes at FF: 225 ps and 200 ps. Spine inputs come from spine flops
# (clock to output and 230 ps of wire). Spine outputs leave this block 250 ps for its flop and the path
# to the pin, and the partial syndromes 185 ps, because the spine weighs, sums and tests them in the
# same cycle (the scan flop has only an inverted output, so an inverter and the gate that forces the
# syndromes to zero outside their valid cycle stand between it and the pin).
# Scan ports take 600 ps each way, which the top's scan ports and spine flops fit on either side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The top delivers at least 45 ps to the receive inputs at FF: this block's receive registers need
# about 37 ps there, counted from the mean, and its flow keeps 8 ps of hold margin. The top's lanes
# reach that minimum at no cost in setup.
set_input_delay  {*}$outside -max 650 $receive_inputs
set_input_delay  {*}$outside -min 45  $receive_inputs
set_output_delay {*}$outside -max 580 $transmit_outputs
set_output_delay {*}$outside -min 0   $transmit_outputs

set_input_delay  {*}$outside -max 300 $spine_inputs
set_input_delay  {*}$outside -min 0   $spine_inputs
set_output_delay {*}$outside -max 575 $slot_outputs
set_output_delay {*}$outside -min 0   $slot_outputs
set_output_delay {*}$outside -max 640 $syndrome_outputs
set_output_delay {*}$outside -min 0   $syndrome_outputs

set_input_delay  {*}$outside -max 600 $test_inputs
set_input_delay  {*}$outside -min 0   $test_inputs
set_output_delay {*}$outside -max 600 $test_outputs
set_output_delay {*}$outside -min 0   $test_outputs

# The scan enable and test mode are constant in this mode, and their shift budget is in the shift
# constraints. A zero delay keeps the flow, which leaves the scan enable free, from reading its launch
# on clk into ring_clk flops as a crossing.
set_input_delay  {*}$outside 0 $test_controls

# ----------------------------------------------------------------------------
# Port budgets, ring_clk
# ----------------------------------------------------------------------------

# Ring words pass from one partition to the next, so an input and an output budget together cover a
# full cycle plus 500 ps of wire, leaving each partition 1720 ps.
set ring_outside [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_outside -max 2250 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 2250 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# Register values and counter snapshots cross between ring_clk and clk under a four-phase handshake
# through two-stage synchronizers. The held data and the request must settle within one clk cycle,
# well before the synchronized request is seen, and hold does not apply between asynchronous clocks.
set_max_delay $clock_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold                              -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $clock_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold                              -from [get_clocks clk] -to [get_clocks ring_clk]
