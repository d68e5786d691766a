# ----------------------------------------------------------------------------
# func.sdc : functional mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name pix_clk  -period 8.51 [get_ports pix_clk]
create_clock -name hclk     -period 10.0 [get_ports hclk]
create_clock -name test_clk -period 10.0 [get_ports test_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Functional mode: the clock multiplexers pass pix_clk and hclk, and test_clk
# reaches only the shift phase counter
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so every group clock gate is open
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates and port environment
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Pixel input, AXI4-Stream slave on pix_clk
# ----------------------------------------------------------------------------
set pixel_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set pixel_outputs [get_ports s_axis_tready]
set pixel_clock   [at_mean_arrival pix_clk]

set_input_delay  {*}$pixel_clock -max 3.4 $pixel_inputs
set_input_delay  {*}$pixel_clock -min 0.0 $pixel_inputs
set_output_delay {*}$pixel_clock -max 3.4 $pixel_outputs
set_output_delay {*}$pixel_clock -min 0.0 $pixel_outputs

# ----------------------------------------------------------------------------
# Violation output, AXI4-Stream master on pix_clk
# ----------------------------------------------------------------------------
set violation_inputs  [get_ports m_axis_tready]
set violation_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid}]

set_input_delay  {*}$pixel_clock -max 4.26 $violation_inputs
set_input_delay  {*}$pixel_clock -min 0.0  $violation_inputs
set_output_delay {*}$pixel_clock -max 4.26 $violation_outputs
set_output_delay {*}$pixel_clock -min 0.0  $violation_outputs

# ----------------------------------------------------------------------------
# Control, AHB-Lite slave on hclk
# ----------------------------------------------------------------------------
set bus_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set bus_clock   [at_mean_arrival hclk]

set_input_delay  {*}$bus_clock -max 4.5 $bus_inputs
set_input_delay  {*}$bus_clock -min 0.0 $bus_inputs
set_output_delay {*}$bus_clock -max 4.5 $bus_outputs
set_output_delay {*}$bus_clock -min 0.0 $bus_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The chains start and end on pixel-domain registers, so their ports are timed
# on pix_clk here, at 40% of its period.
set scan_budget [expr {0.4 * 8.51}]

set_input_delay  {*}$pixel_clock -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$pixel_clock -min 0.0          [get_ports {scan_in[*]}]
set_output_delay {*}$pixel_clock -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$pixel_clock -min 0.0          [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Clock-domain crossings between pix_clk and hclk
# ----------------------------------------------------------------------------
# Asynchronous crossing through a synchronizer or handshake: bound its latency
# to one pixel clock period
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks hclk]

# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks hclk]

# Asynchronous crossing through a synchronizer or handshake: bound its latency
# to one pixel clock period
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks pix_clk]

# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks pix_clk]

# Status handshake
set status_request_launch      [get_pins {u_csr.u_status_sender.req*/CLK}]
set status_request_capture     [get_pins {u_csr.u_status_receiver.u_req_sync.stage1_q*/D}]
set status_acknowledge_launch  [get_pins {u_csr.u_status_receiver.ack*/CLK}]
set status_acknowledge_capture [get_pins {u_csr.u_status_sender.u_ack_sync.stage1_q*/D}]

# The age of a status read holds only while the request and the acknowledge
# take under 4.47 ns together. Bounds of 1.8 and 2.0 ns leave 0.67 ns of that
# for the setup uncertainty of both captures.
set_max_delay 1.8 -ignore_clock_latency -from $status_request_launch -to $status_request_capture

# The acknowledge gets the larger share, because in the test modes its capture
# clock arrives later than its launch clock, and hold repair adds delay to it.
set_max_delay 2.0 -ignore_clock_latency -from $status_acknowledge_launch -to $status_acknowledge_capture

# ----------------------------------------------------------------------------
# Shift phase counter
# ----------------------------------------------------------------------------
# The phase counter on test_clk holds 0 while scan_en is low, and its decode
# reaches the enables of the group gates, which their test enable holds open
# here. Bound this static crossing like any other.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks {pix_clk hclk}]

# No hold relation between test_clk and the functional clocks
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks {pix_clk hclk}]

# ----------------------------------------------------------------------------
# Asynchronous reset inputs
# ----------------------------------------------------------------------------
set reset_inputs [get_ports {pix_rst_n hresetn}]

# Resets are asserted asynchronously and released through the reset
# synchronizers: bound the port paths to one pixel clock period
set_max_delay 8.51 -ignore_clock_latency -from $reset_inputs

# Reset assertion has no hold relation to any clock
set_false_path -hold -from $reset_inputs
