# ============================================================================
# belluno_fec_func.sdc: top-level constraints, functional mode
# ============================================================================

# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Speed grade of release 1.3, 1.16875 GHz. The layout also serves the
# nominal rate, and a run that times or simulates it there sets nominal_rate.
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

# The timing views are written with ideal port drivers (flow_view_ideal_drivers): the driver's delay
# would otherwise enter every arc of the view, and the top's own cells drive these pins.
if {![info exists ::flow_view_ideal_drivers] || !$::flow_view_ideal_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set receive_inputs      [get_ports {rx_data[*] rx_valid[*]}]
set transmit_outputs    [get_ports {tx_data[*] tx_valid[*]}]
set ring_inputs         [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs        [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set test_controls       [get_ports {scan_en test_mode}]
set test_inputs         [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set test_outputs        [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set ring_test_inputs    [get_ports {scan_in[4]}]
set ring_test_outputs   [get_ports {scan_out[4]}]

# ----------------------------------------------------------------------------
# Port budgets, clk
# ----------------------------------------------------------------------------

# Budgets count from the mean register arrival. Scan ports have no functional use and take the budgets
# of the receive and transmit ports of their clock.
# The partition constraints add a share for the crossing to the line and host budgets of the lanes that
# cross the other row: 134.46 um of partition and a 10.26 um row channel. The boundary report gives
# what the top takes of each share.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 425 $receive_inputs
set_input_delay  {*}$outside -min 0   $receive_inputs
set_output_delay {*}$outside -max 380 $transmit_outputs
set_output_delay {*}$outside -min 0   $transmit_outputs

set_input_delay  {*}$outside -max 425 $test_inputs
set_input_delay  {*}$outside -min 0   $test_inputs
set_output_delay {*}$outside -max 380 $test_outputs
set_output_delay {*}$outside -min 0   $test_outputs

# The scan enable and test mode are constant in this mode, and their shift budget is in the shift
# constraints. A zero delay keeps the flow, which leaves the scan enable free, from reading its launch
# on clk into ring_clk flops as a crossing.
set_input_delay  {*}$outside 0 $test_controls

# ----------------------------------------------------------------------------
# Port budgets, ring_clk
# ----------------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_outside -max 2000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

set_input_delay  {*}$ring_outside -max 2000 $ring_test_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_test_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_test_outputs
set_output_delay {*}$ring_outside -min 0    $ring_test_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous at the pins and reach only the reset synchronizers in functional mode.
set_input_delay -clock clk      0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]

# The main reset keeps a bound of one clk period and no hold check, because its release is retimed
# by the synchronizer.
set_max_delay $clock_period      -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold                                   -from [get_ports rst_n]

# The ring reset keeps a bound of one ring_clk period and no hold check, because its release is
# retimed by the synchronizer.
set_max_delay $ring_clock_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold                                   -from [get_ports ring_rst_n]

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
