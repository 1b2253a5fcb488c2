# ===========================================================================
# views_case.sdc : constraints of the one-register block
# ===========================================================================

create_clock -name clk -period 7.518 [get_ports clk]
set_input_delay  -clock clk 2.0 [get_ports a]
set_output_delay -clock clk 2.0 [get_ports y]
set_load 0.020 [get_ports y]
