# ===========================================================================
# olesno_seq.func.sdc : top level, functional mode
# ===========================================================================

# ---------------------------------------------------------------------------
# clk_seq, from the lower-left corner
# ---------------------------------------------------------------------------

create_clock -name clk_seq -period 7.518 [get_ports clk_seq]
set_clock_uncertainty -setup 0.226 [get_clocks clk_seq]
set_clock_uncertainty -hold  0.050 [get_clocks clk_seq]

# ---------------------------------------------------------------------------
# clk_host, host link
# ---------------------------------------------------------------------------

create_clock -name clk_host -period 10.0 [get_ports clk_host]
set_clock_uncertainty -setup 0.300 [get_clocks clk_host]
set_clock_uncertainty -hold  0.050 [get_clocks clk_host]

# ---------------------------------------------------------------------------
# clk_sync, backplane time base
# ---------------------------------------------------------------------------

create_clock -name clk_sync -period 20.0 [get_ports clk_sync]
set_clock_uncertainty -setup 0.600 [get_clocks clk_sync]
set_clock_uncertainty -hold  0.050 [get_clocks clk_sync]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# The three clocks are asynchronous, and every crossing goes through a
# synchronizer, a Gray-coded pointer or a handshake in clk_seq. Each is
# bounded at one clk_seq period, the shorter of its two, which keeps the
# bits of a Gray word within one cycle of each other, and has no hold check.
# clk_host and clk_sync never meet directly.
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_seq]
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks clk_seq]  -to [get_clocks clk_host]
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks clk_sync] -to [get_clocks clk_seq]
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks clk_seq]  -to [get_clocks clk_sync]

# Crossing paths have no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks {clk_host clk_sync}] -to [get_clocks clk_seq]
set_false_path -hold -from [get_clocks clk_seq] -to [get_clocks {clk_host clk_sync}]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional use holds scan_en at 0: the regional gates follow their run
# enables, the synchronized resets act, and the scan multiplexers pass D.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source constraints/olesno_seq.ports.sdc
