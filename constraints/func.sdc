# ============================================================================
# func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name gclk -period 8.695 [get_ports gclk]
create_clock -name fclk -period 12.5 [get_ports fclk]

set_clock_uncertainty -setup 0.26 [get_clocks gclk]
set_clock_uncertainty -hold  0.05 [get_clocks gclk]
set_clock_uncertainty -setup 0.38 [get_clocks fclk]
set_clock_uncertainty -hold  0.05 [get_clocks fclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Mission mode holds the reset bypass and the scan path of every flop off.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set graphics [at_mean_arrival gclk]
set fabric   [at_mean_arrival fclk]

# ----------------------------------------------------------------------------
# Segment stream (gclk, west)
# ----------------------------------------------------------------------------
set segment_inputs [get_ports {seg_valid seg_data[*]}]
set_input_delay  {*}$graphics -max 3.5 $segment_inputs
set_input_delay  {*}$graphics -min 0.0 $segment_inputs
set_output_delay {*}$graphics -max 3.5 [get_ports seg_ready]
set_output_delay {*}$graphics -min 0.0 [get_ports seg_ready]

# ----------------------------------------------------------------------------
# List read port (gclk, north)
# ----------------------------------------------------------------------------
set read_inputs  [get_ports {rd_req_valid rd_req_tile[*] rd_data_ready}]
set read_outputs [get_ports {rd_req_ready rd_data_valid rd_data[*] rd_data_last}]
set_input_delay  {*}$graphics -max 3.9 $read_inputs
set_input_delay  {*}$graphics -min 0.0 $read_inputs
set_output_delay {*}$graphics -max 3.9 $read_outputs
set_output_delay {*}$graphics -min 0.0 $read_outputs

# ----------------------------------------------------------------------------
# Done and interrupt (gclk, east)
# ----------------------------------------------------------------------------
set_output_delay {*}$graphics -max 4.3 [get_ports {done irq}]
set_output_delay {*}$graphics -min 0.0 [get_ports {done irq}]

# ----------------------------------------------------------------------------
# AHB-Lite (fclk, south)
# ----------------------------------------------------------------------------
set bus_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay  {*}$fabric -max 6.25 $bus_inputs
set_input_delay  {*}$fabric -min 0.0  $bus_inputs
set_output_delay {*}$fabric -max 6.25 $bus_outputs
set_output_delay {*}$fabric -min 0.0  $bus_outputs

# frst_n is the bus's HRESETn. The system's reset controller releases it on an
# fclk edge, so it takes the bus's input budget, and recovery and removal are
# timed at every fabric flop that it resets.
set_input_delay  {*}$fabric -max 6.25 [get_ports frst_n]
set_input_delay  {*}$fabric -min 0.0  [get_ports frst_n]

# ----------------------------------------------------------------------------
# Test ports (east, half the period of their chain's clock)
# ----------------------------------------------------------------------------
set graphics_half [expr {0.5 * 8.695}]
set fabric_half   [expr {0.5 * 12.5}]

set graphics_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$graphics -max $graphics_half $graphics_test_inputs
set_input_delay  {*}$graphics -min 0.0 $graphics_test_inputs
set_input_delay  {*}$fabric -max $fabric_half [get_ports {scan_in[7]}]
set_input_delay  {*}$fabric -min 0.0 [get_ports {scan_in[7]}]

set graphics_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$graphics -max $graphics_half $graphics_test_outputs
set_output_delay {*}$graphics -min 0.0 $graphics_test_outputs
set_output_delay {*}$fabric -max $fabric_half [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Graphics reset (asynchronous)
# ----------------------------------------------------------------------------
set_input_delay {*}$graphics 0.0 [get_ports grst_n]

# grst_n is asserted without a clock and released through a two-flop
# synchronizer in each domain. Its wire is bounded to one graphics period so
# that assertion reaches every flop within a cycle.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports grst_n]
# Assertion is asynchronous and release is synchronized, so no hold check.
set_false_path -hold -from [get_ports grst_n]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# gclk and fclk are asynchronous. Every crossing enters a two-flop synchronizer
# or is held stable by a synchronized handshake, so each path is bounded to the
# shorter period. The fabric-to-graphics bound also covers frst_n at the
# graphics copy of the fabric reset, which is a two-flop synchronizer.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks gclk] -to [get_clocks fclk]
# Asynchronous crossing, synchronized at the receiver: no hold check.
set_false_path -hold -from [get_clocks gclk] -to [get_clocks fclk]

# Same bound and reason, fabric to graphics.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks gclk]
# Asynchronous crossing, synchronized at the receiver: no hold check.
set_false_path -hold -from [get_clocks fclk] -to [get_clocks gclk]
