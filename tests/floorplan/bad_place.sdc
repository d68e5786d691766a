# ----------------------------------------------------------------------------
# bad_place.sdc : constraints of the placed check's bad case
# ----------------------------------------------------------------------------

# Deliberately bad: data_out has no budget, and the false path names a port
# that does not exist.
create_clock -name clk -period 10.0 [get_ports clk]
set_input_delay -clock clk 2.0 [get_ports {data_in rst_n}]
set_false_path -from [get_ports no_such_port]
