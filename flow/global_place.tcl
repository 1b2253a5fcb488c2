# ===========================================================================
# global_place.tcl : port buffers and timing-driven global placement
# ===========================================================================

source flow/load.tcl

set_routing_layers -signal $signal_layers

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# scan_en is held by case analysis, which the port buffering skips, so its
# port gets a buffer of its own; the tree behind it follows in repair.
buffer_ports
insert_buffer -buffer_cell sg13g2_buf_4 -net scan_en -buffer_name scan_en_port -net_name scan_en_buffered

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_stage global_placed
check_constrained
save_stage global_placed
