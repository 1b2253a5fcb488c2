# ===========================================================================
# resize.tcl : timing and hold repair behind the clock tree
# ===========================================================================

# The stage loads the constraints with the tree's flag set, so the port
# budgets count from the mean arrival that the tree gives.
source flow/load.tcl

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# scan_en is held by case analysis in both modes, and only -case_ports
# gives it a buffer tree.
repair_design -case_ports -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage resized
report_tree resized
check_constrained
save_stage resized
