# ===========================================================================
# views_case_missing_port.sdc : constraints naming a port the block lacks
# ===========================================================================
# Written by hand: views_case.sdc with a budget on port b, which the
# netlist does not have.

create_clock -name clk -period 7.518 [get_ports clk]
set_input_delay  -clock clk 2.0 [get_ports a]
set_input_delay  -clock clk 2.0 [get_ports b]
set_output_delay -clock clk 2.0 [get_ports y]
set_load 0.020 [get_ports y]
