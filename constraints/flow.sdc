# ----------------------------------------------------------------------------
# flow.sdc : layout constraints with the test inputs free
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name pix_clk  -period 8.51 [get_ports pix_clk]
create_clock -name hclk     -period 10.0 [get_ports hclk]
create_clock -name test_clk -period 10.0 [get_ports test_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# test_mode selects test_clk in place of pix_clk and hclk at the clock
# multiplexers, so only one of each pair is ever live
set_clock_groups -logically_exclusive -group {pix_clk hclk} -group test_clk

# ----------------------------------------------------------------------------
# Derates and port environment
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Sign-off extracts the slow corner at 1.12 times the nominal capacitance that
# the flow sees, so nets are held to 0.26 pF against the cells' 0.3 pF.
set_max_capacitance 0.26 [current_design]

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
# Scan enable
# ----------------------------------------------------------------------------
# scan_en is left free so that both the functional and the shift paths get
# repaired, and it is timed as the tester drives it in capture.
set test_clock [at_mean_arrival test_clk]

set_input_delay {*}$test_clock -max 4.0 [get_ports scan_en]
set_input_delay {*}$test_clock -min 0.0 [get_ports scan_en]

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

# ----------------------------------------------------------------------------
# Asynchronous reset inputs
# ----------------------------------------------------------------------------
set reset_inputs [get_ports {pix_rst_n hresetn}]

# Resets are asserted asynchronously and released through the reset
# synchronizers: bound the port paths to one pixel clock period
set_max_delay 8.51 -ignore_clock_latency -from $reset_inputs

# Reset assertion has no hold relation to any clock
set_false_path -hold -from $reset_inputs
