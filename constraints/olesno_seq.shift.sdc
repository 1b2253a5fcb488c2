# ===========================================================================
# olesno_seq.shift.sdc : top level, scan shift mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks, every port shifting at 25 MHz
# ---------------------------------------------------------------------------

create_clock -name clk_seq  -period 40.0 [get_ports clk_seq]
create_clock -name clk_host -period 40.0 [get_ports clk_host]
create_clock -name clk_sync -period 40.0 [get_ports clk_sync]
set_clock_uncertainty -setup 1.200 [get_clocks {clk_seq clk_host clk_sync}]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_seq clk_host clk_sync}]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# The clocks stay asynchronous while shifting, and no chain mixes them. The
# functional crossings, all through clk_seq, keep their bound, now one
# shift period, and have no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks {clk_host clk_sync}] -to [get_clocks clk_seq]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_seq] -to [get_clocks {clk_host clk_sync}]

# Crossing paths have no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks {clk_host clk_sync}] -to [get_clocks clk_seq]
set_false_path -hold -from [get_clocks clk_seq] -to [get_clocks {clk_host clk_sync}]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift holds scan_en at 1: every regional gate is open through its test
# enable, the synchronized resets are held inactive and every flop takes SCD.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source constraints/olesno_seq.ports.sdc
