# ===========================================================================
# detail_place.tcl : repair and legal placement
# ===========================================================================

source flow/load.tcl

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

if {[info exists reset_tree_ports] || [info exists reset_tree_registers]} {
    source flow/reset_tree.tcl
}

# scan_en is held by case analysis in the constraints, and only -case_ports
# gives it a buffer tree.
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------

detailed_placement
check_placement

estimate_parasitics -placement
report_stage placed
check_constrained
save_stage placed
