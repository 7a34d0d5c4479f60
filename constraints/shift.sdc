# ============================================================================
# shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name gclk -period 40.0 [get_ports gclk]
create_clock -name fclk -period 40.0 [get_ports fclk]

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
# Shift bypasses the graphics reset synchronizer, opens every clock gate and
# selects the scan input of every flop.
set_case_analysis 1 [get_ports {test_mode scan_en}]
# The tester holds both resets inactive while the chains shift.
set_case_analysis 1 [get_ports {grst_n frst_n}]

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set graphics [at_mean_arrival gclk]
set fabric   [at_mean_arrival fclk]
set half     [expr {0.5 * 40.0}]

# ----------------------------------------------------------------------------
# Graphics ports (gclk)
# ----------------------------------------------------------------------------
set graphics_inputs [get_ports {seg_valid seg_data[*] rd_req_valid rd_req_tile[*] rd_data_ready test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set graphics_outputs [get_ports {seg_ready rd_req_ready rd_data_valid rd_data[*] rd_data_last done irq scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$graphics -max $half $graphics_inputs
set_input_delay  {*}$graphics -min 0.0   $graphics_inputs
set_output_delay {*}$graphics -max $half $graphics_outputs
set_output_delay {*}$graphics -min 0.0   $graphics_outputs

# ----------------------------------------------------------------------------
# Fabric ports (fclk)
# ----------------------------------------------------------------------------
set fabric_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[7]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[7]}]
set_input_delay  {*}$fabric -max $half $fabric_inputs
set_input_delay  {*}$fabric -min 0.0   $fabric_inputs
set_output_delay {*}$fabric -max $half $fabric_outputs
set_output_delay {*}$fabric -min 0.0   $fabric_outputs

# ----------------------------------------------------------------------------
# Resets (held inactive)
# ----------------------------------------------------------------------------
set_input_delay {*}$graphics -max $half [get_ports grst_n]
set_input_delay {*}$graphics -min 0.0   [get_ports grst_n]
set_input_delay {*}$fabric   -max $half [get_ports frst_n]
set_input_delay {*}$fabric   -min 0.0   [get_ports frst_n]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# No chain crosses between gclk and fclk, and the functional crossings are
# synchronized, so each path keeps the functional bound of one graphics period.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks gclk] -to [get_clocks fclk]
# Asynchronous crossing, synchronized at the receiver: no hold check.
set_false_path -hold -from [get_clocks gclk] -to [get_clocks fclk]

# Same bound and reason, fabric to graphics.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks gclk]
# Asynchronous crossing, synchronized at the receiver: no hold check.
set_false_path -hold -from [get_clocks fclk] -to [get_clocks gclk]
