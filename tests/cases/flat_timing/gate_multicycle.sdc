# ===========================================================================
# gate_multicycle.sdc : functional mode with an exception on gate enables
# ===========================================================================

source constraints/olesno_seq.func.sdc

# A two-cycle setup on the regional gate enables, which the project must
# never have, so flat timing has to report it.
set_multicycle_path 2 -setup -to [get_pins -hierarchical */GATE]
set_multicycle_path 1 -hold  -to [get_pins -hierarchical */GATE]
