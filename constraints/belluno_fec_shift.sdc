# ============================================================================
# belluno_fec_shift.sdc: top-level constraints, scan shift mode
# ============================================================================

# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set shift_period        10000

create_clock -name clk      -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds the scan enable and test mode high. Test mode also takes the reset synchronizers
# out of the reset paths, so both reset pins are ordinary inputs here.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates, drivers and loads
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set clock_inputs        [get_ports {rst_n rx_data[*] rx_valid[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set clock_outputs       [get_ports {tx_data[*] tx_valid[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set ring_inputs         [get_ports {ring_rst_n ring_in_valid ring_in_data[*] ring_out_ready scan_in[4]}]
set ring_outputs        [get_ports {ring_in_ready ring_out_valid ring_out_data[*] scan_out[4]}]
set test_inputs         [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port has 4.0 ns in shift, counted from the mean register arrival of its clock. The scan enable
# and test mode reach the flops of both clocks.
source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

set_input_delay  {*}$outside      -max 4000 $clock_inputs
set_input_delay  {*}$outside      -min 0    $clock_inputs
set_output_delay {*}$outside      -max 4000 $clock_outputs
set_output_delay {*}$outside      -min 0    $clock_outputs

set_input_delay  {*}$ring_outside -max 4000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

set_input_delay  {*}$outside      -max 4000 $test_inputs
set_input_delay  {*}$outside      -min 0    $test_inputs
set_input_delay  {*}$ring_outside -max 4000 $test_inputs -add_delay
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
