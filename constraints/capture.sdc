# ----------------------------------------------------------------------------
# capture.sdc : scan capture mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name test_clk -period 10.0 [get_ports test_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Test mode: the clock multiplexers pass test_clk to every register and SRAM,
# and the reset trees are driven from their ports
set_case_analysis 1 [get_ports test_mode]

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
# Tester ports on test_clk
# ----------------------------------------------------------------------------
# The tester drives and strobes every port at 40% of the test_clk period.
# scan_en is live here: the tester lowers it for the capture pulse, and it
# reaches every scan enable, group gate and SRAM hold-off.
set tester_budget [expr {0.4 * 10.0}]
set test_clock    [at_mean_arrival test_clk]

set tester_inputs [get_ports {
    s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*] m_axis_tready
    hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready
    scan_en scan_in[*]
}]
set tester_outputs [get_ports {
    s_axis_tready m_axis_tdata[*] m_axis_tvalid
    hrdata[*] hreadyout hresp irq
    scan_out[*]
}]

set_input_delay  {*}$test_clock -max $tester_budget $tester_inputs
set_input_delay  {*}$test_clock -min 0.0            $tester_inputs
set_output_delay {*}$test_clock -max $tester_budget $tester_outputs
set_output_delay {*}$test_clock -min 0.0            $tester_outputs

# ----------------------------------------------------------------------------
# Asynchronous reset inputs
# ----------------------------------------------------------------------------
set reset_inputs [get_ports {pix_rst_n hresetn}]

# In the test modes the resets reach every register straight from their ports,
# past the synchronizers: bound the port paths to one pixel clock period
set_max_delay 8.51 -ignore_clock_latency -from $reset_inputs

# Reset assertion has no hold relation to any clock
set_false_path -hold -from $reset_inputs
