# ===========================================================================
# abstract.tcl : partition views for the top level
# ===========================================================================

source flow/load.tcl

set views $::env(VIEWS_DIR)
file mkdir $views

# The top routes nothing across a partition below TopMetal2, so every layer
# that the partition uses is closed over its whole outline.
write_abstract_lef -bloat_occupied_layers $views/$level.lef

# Slow corner only, in a session of its own, as a view written with several
# corners loaded takes the slow clock-to-output everywhere.
estimate_parasitics -placement
write_timing_model -cell_name $level -library_name ${level}_slow $views/${level}_slow.lib
