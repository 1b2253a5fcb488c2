# ===========================================================================
# seq_domain.func.sdc : domain partition, functional mode
# ===========================================================================

# ---------------------------------------------------------------------------
# clk_seq, from the domain's regional gate
# ---------------------------------------------------------------------------

create_clock -name clk_seq -period 7.518 [get_ports clk_seq]
set_clock_uncertainty -setup 0.226 [get_clocks clk_seq]
set_clock_uncertainty -hold  0.050 [get_clocks clk_seq]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional use holds scan_en at 0, so the scan multiplexers pass only D.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source constraints/seq_domain.ports.sdc
