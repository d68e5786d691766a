# ----------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name test_clk -period 10.0 [get_ports test_clk]

# Test mode: the clock multiplexers pass test_clk to every group gate and SRAM,
# and the reset trees are driven from their ports
set_case_analysis 1 [get_ports test_mode]
# Shift is held for the whole load: the phase counter runs and the SRAM
# enables are off. A live scan_en would reach the 10 ns phase counter and
# group gates from a 16 ns tester delay, which no register can meet.
set_case_analysis 1 [get_ports scan_en]

# Each group clock gate passes one test_clk pulse in four, group g on the
# edge at 10g ns of every 40 ns period. The fabric clock gate opens with
# group 3, so the registers of the AHB slave shift with that group.
foreach group {0 1 2 3} {
    set gates [get_cells "u_clock.g_group\\\[$group\\\].u_gate.u_cell"]
    if {$group == 3} {
        set gates [concat $gates [get_cells u_clock.u_fabric_gate.u_cell]]
    }
    set first [expr {2 * $group + 1}]
    create_generated_clock -name shift_clk$group -source [get_ports test_clk] \
        -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] [get_pins -of_objects $gates -filter "direction == output"]
}

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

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
# Scan chains on their group's shift clock
# ----------------------------------------------------------------------------
# Chains 2g and 2g+1 belong to shift group g. The tester gives each 16 ns of
# the 40 ns shift period.
foreach group {0 1 2 3} {
    set chain_clock [at_mean_arrival shift_clk$group]
    set budget      [expr {0.4 * 40.0}]
    set chains      [list [expr {2 * $group}] [expr {2 * $group + 1}]]

    set_input_delay  {*}$chain_clock -max $budget [get_ports [lmap c $chains {string cat scan_in\[$c\]}]]
    set_input_delay  {*}$chain_clock -min 0.0     [get_ports [lmap c $chains {string cat scan_in\[$c\]}]]
    set_output_delay {*}$chain_clock -max $budget [get_ports [lmap c $chains {string cat scan_out\[$c\]}]]
    set_output_delay {*}$chain_clock -min 0.0     [get_ports [lmap c $chains {string cat scan_out\[$c\]}]]
}

# ----------------------------------------------------------------------------
# Functional ports on test_clk
# ----------------------------------------------------------------------------
# The tester holds the functional inputs and masks the outputs while shifting;
# they keep the 40% test_clk budget of the test modes.
set tester_budget [expr {0.4 * 10.0}]
set test_clock    [at_mean_arrival test_clk]

set tester_inputs [get_ports {
    s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*] m_axis_tready
    hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready
}]
set tester_outputs [get_ports {
    s_axis_tready m_axis_tdata[*] m_axis_tvalid
    hrdata[*] hreadyout hresp irq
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
