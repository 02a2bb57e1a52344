# ============================================================================
# shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clock pins at 20 MHz, in phase.
create_clock -name clk      -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: the reset pins drive the registers past the synchronizers.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Port delays, counted from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Core interfaces
set core_in  [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid m_axis_tready
                         bb0_rx_data[*] bb0_rx_last bb0_rx_valid bb0_tx_ready
                         bb1_rx_data[*] bb1_rx_last bb1_rx_valid bb1_tx_ready}]
set core_out [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid s_axis_tready
                         bb0_tx_data[*] bb0_tx_last bb0_tx_valid bb0_rx_ready
                         bb1_tx_data[*] bb1_tx_last bb1_tx_valid bb1_rx_ready}]
set_input_delay  {*}$core_edge -max 10.0 $core_in
set_input_delay  {*}$core_edge -min 0.0  $core_in
set_output_delay {*}$core_edge -max 10.0 $core_out
set_output_delay {*}$core_edge -min 0.0  $core_out

# Register ring
set ring_in  [get_ports {ring_in_data[*] ring_in_valid}]
set ring_out [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay  {*}$ring_edge -max 10.0 $ring_in
set_input_delay  {*}$ring_edge -min 0.0  $ring_in
set_output_delay {*}$ring_edge -max 10.0 $ring_out
set_output_delay {*}$ring_edge -min 0.0  $ring_out

# Scan ports. A chain starts on ring_clk or clk registers and ends on clk ones.
set test_in [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_edge -max 10.0 $test_in
set_input_delay  {*}$core_edge -min 0.0  $test_in
set_input_delay  {*}$core_edge -max 10.0 -add_delay [get_ports {scan_in[*]}]
set_input_delay  {*}$core_edge -min 0.0  -add_delay [get_ports {scan_in[*]}]
set_input_delay  {*}$ring_edge -max 10.0 -add_delay [get_ports {scan_in[*]}]
set_input_delay  {*}$ring_edge -min 0.0  -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0  [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set_input_delay {*}$core_edge -max 10.0 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0.0  [get_ports rst_n]
set_input_delay {*}$ring_edge -max 10.0 [get_ports ring_rst_n]
set_input_delay {*}$ring_edge -min 0.0  [get_ports ring_rst_n]

# With the synchronizers bypassed the reset pins reach every register
# directly. They are held inactive while shifting, so each is bounded by one
# shift period in place of a port budget.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Asynchronous reset pins, held inactive while shifting: hold is not checked.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Ring and core crossing
# ----------------------------------------------------------------------------

# The functional data pins of the bridge's crossing get the same bound of one
# core period as in the functional mode. Only the data pins are named, so the
# scan path from the ring_clk registers through the lockup latch into the clk
# registers keeps its full setup and hold checks.
set core_data_pins [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == D"]
set ring_data_pins [get_pins -of_objects [all_registers -clock ring_clk -edge_triggered] -filter "lib_pin_name == D"]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_data_pins
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to $ring_data_pins
# Bridge crossings on data pins: the clocks are asynchronous in use, so hold between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to $core_data_pins
set_false_path -hold -from [get_clocks clk] -to $ring_data_pins
