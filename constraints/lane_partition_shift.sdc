# ============================================================================
# lane_partition_shift.sdc: partition constraints, scan shift mode
# ============================================================================

# Times in ps, loads in fF. One set serves all four placements (R0 and MY).

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set shift_period        10000

create_clock -name clk      -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# Clock latency budget
# The same budget as in functional mode: 170 ps to this block's clock pin and 230 ps in its own tree.
set clock_pin_latency   170
set clock_tree_latency  230

set_clock_latency -source $clock_pin_latency [get_clocks clk]
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency $clock_tree_latency [get_clocks clk]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds the scan enable and test mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set receive_inputs      [get_ports {rx_data[*] rx_valid}]
set clock_inputs        [get_ports {deskew_arm read_start lane_data[*] lane_valid lane_pos[*] poison[*] \
                                    poison_valid am_interval[*] config_valid node_id[*] reset_n scan_in[0]}]
set clock_outputs       [get_ports {tx_data[*] tx_valid slot_data[*] slot_locked[*] slot_lane[*] slot_marker[*] \
                                    slot_offset[*] syndrome[*] syndrome_valid scan_out[0]}]
set ring_inputs         [get_ports {ring_in_valid ring_in_data[*] ring_out_ready ring_reset_n scan_in[1]}]
set ring_outputs        [get_ports {ring_in_ready ring_out_valid ring_out_data[*] scan_out[1]}]
set test_inputs         [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The top gives every port 4.0 ns in shift. The ring chain runs from partition to partition, so an input
# and an output budget together cover a full cycle plus 1 ns of wire, leaving each partition 4470 ps.
# The scan enable reaches the flops of both clocks.
source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# The receive inputs keep the minimum that the top delivers in every mode (functional constraints).
set_input_delay  {*}$outside      -max 5500 $receive_inputs
set_input_delay  {*}$outside      -min 45   $receive_inputs
set_input_delay  {*}$outside      -max 5500 $clock_inputs
set_input_delay  {*}$outside      -min 0    $clock_inputs

set_output_delay {*}$outside      -max 5500 $clock_outputs
set_output_delay {*}$outside      -min 0    $clock_outputs

set_input_delay  {*}$ring_outside -max 5500 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 5500 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

set_input_delay  {*}$outside      -max 5500 $test_inputs
set_input_delay  {*}$outside      -min 0    $test_inputs
set_input_delay  {*}$ring_outside -max 5500 $test_inputs -add_delay
set_input_delay  {*}$ring_outside -min 0    $test_inputs -add_delay

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# No chain crosses clocks, but the capture paths of the ring_clk and clk handshakes remain. They keep
# the bound of one shift period, and hold does not apply between the two asynchronous clocks.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold                               -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold                               -from [get_clocks clk] -to [get_clocks ring_clk]
