# ============================================================================
# func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 8.333 [get_ports clk]
create_clock -name ring_clk -period 40.0  [get_ports ring_clk]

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

# Functional mode: scan shift is off and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizer bypass is off.
set_case_analysis 0 [get_ports test_mode]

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

# Ethernet, AXI4-Stream in and out
set ethernet_in  [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set ethernet_out [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid s_axis_tready}]
set_input_delay  {*}$core_edge -max 3.3 $ethernet_in
set_input_delay  {*}$core_edge -min 0.0 $ethernet_in
set_output_delay {*}$core_edge -max 3.3 $ethernet_out
set_output_delay {*}$core_edge -min 0.0 $ethernet_out

# Baseband, two channels
set baseband_in  [get_ports {bb0_rx_data[*] bb0_rx_last bb0_rx_valid bb0_tx_ready
                             bb1_rx_data[*] bb1_rx_last bb1_rx_valid bb1_tx_ready}]
set baseband_out [get_ports {bb0_tx_data[*] bb0_tx_last bb0_tx_valid bb0_rx_ready
                             bb1_tx_data[*] bb1_tx_last bb1_tx_valid bb1_rx_ready}]
set_input_delay  {*}$core_edge -max 3.75 $baseband_in
set_input_delay  {*}$core_edge -min 0.0  $baseband_in
set_output_delay {*}$core_edge -max 3.75 $baseband_out
set_output_delay {*}$core_edge -min 0.0  $baseband_out

# Register ring
set ring_in  [get_ports {ring_in_data[*] ring_in_valid}]
set ring_out [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay  {*}$ring_edge -max 16.0 $ring_in
set_input_delay  {*}$ring_edge -min 0.0  $ring_in
set_output_delay {*}$ring_edge -max 16.0 $ring_out
set_output_delay {*}$ring_edge -min 0.0  $ring_out

# Test ports, idle in this mode. A chain starts on ring_clk or clk registers,
# so the scan inputs are timed against both clocks.
set test_in [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_edge -max 3.3 $test_in
set_input_delay  {*}$core_edge -min 0.0 $test_in
set_input_delay  {*}$core_edge -max 3.3 -add_delay [get_ports {scan_in[*]}]
set_input_delay  {*}$core_edge -min 0.0 -add_delay [get_ports {scan_in[*]}]
set_input_delay  {*}$ring_edge -max 3.3 -add_delay [get_ports {scan_in[*]}]
set_input_delay  {*}$ring_edge -min 0.0 -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 3.3 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set_input_delay {*}$core_edge -max 3.3 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports rst_n]
set_input_delay {*}$ring_edge -max 3.3 [get_ports ring_rst_n]
set_input_delay {*}$ring_edge -min 0.0 [get_ports ring_rst_n]

# The resets assert asynchronously and release through two-stage
# synchronizers, so each pin is bounded by one period of its own clock in
# place of a port budget.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 40.0  -ignore_clock_latency -from [get_ports ring_rst_n]
# Asynchronous reset pins: the release is synchronized, so hold is not checked.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Ring and core crossing
# ----------------------------------------------------------------------------

# The register bridge crosses by toggles through two-stage synchronizers,
# with address and data held stable while they cross. Each crossing path is
# bounded by one core period, whatever the two trees' latencies.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Bridge crossings: the clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
