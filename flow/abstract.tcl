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

# One corner a session, as a view written with several corners loaded
# takes the slow clock-to-output everywhere. A routed partition is timed on
# its extracted wires.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
write_timing_model -cell_name $level -library_name ${level}_$::env(CORNER) \
    $views/${level}_$::env(CORNER).lib

# The timing model gives the earliest and latest clock arrival only, and
# the formatter branch sets the earliest, so the top's tree takes the mean
# arrival at the partition's clock pins from this file.
if {$::env(CORNER) eq "slow"} {
    set leaves [tree_leaves [[$block findBTerm clk_seq] getNet]]
    set out [open $views/${level}_slow.latency w]
    puts $out [format "clk_seq %.4f %d" [mean_arrival $leaves] [llength $leaves]]
    close $out
}
