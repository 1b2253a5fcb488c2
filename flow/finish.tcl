# ===========================================================================
# finish.tcl : fill, final database and sign-off timing estimate
# ===========================================================================

source flow/load.tcl

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Decap cells break the Metal1 spacing rule of the kit's deck, so the rows
# are filled with plain fill cells alone.
filler_placement $fill_cells
global_connect
check_placement

# The router's patches go with extraction, so the database is written
# first.
save_stage final

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
report_stage final
report_tree final
