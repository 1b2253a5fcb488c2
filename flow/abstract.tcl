# ===========================================================================
# abstract.tcl : partition views for the top level
# ===========================================================================

source flow/load.tcl

set views $::env(VIEWS_DIR)
file mkdir $views

# The top routes nothing across a partition below TopMetal2, so every layer
# that the partition uses is closed over its whole outline.
if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# The model would count the clock port's driver into every arc, so the
# clock is driven ideally here; the top times its own clock buffers.
set_drive 0 [get_ports clk_seq]

# One corner a session, as a view written with several corners loaded
# takes the slow clock-to-output everywhere.
estimate_parasitics -placement
write_timing_model -cell_name $level -library_name ${level}_$::env(CORNER) \
    $views/${level}_$::env(CORNER).lib
