# ===========================================================================
# seq_domain.shift.sdc : domain partition, scan shift mode
# ===========================================================================

# ---------------------------------------------------------------------------
# clk_seq, shifting at 25 MHz
# ---------------------------------------------------------------------------

create_clock -name clk_seq -period 40.0 [get_ports clk_seq]
set_clock_uncertainty -setup 1.200 [get_clocks clk_seq]
set_clock_uncertainty -hold  0.050 [get_clocks clk_seq]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift holds scan_en at 1, so every flop takes SI and rst_n is held
# inactive at the top.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source constraints/seq_domain.ports.sdc
