# ===========================================================================
# handoff_sdc.tcl : stand-alone constraints of one level and mode
# ===========================================================================

set level $::env(LEVEL)
set mode  $::env(MODE)

# ---------------------------------------------------------------------------
# Design at every corner
# ---------------------------------------------------------------------------

# The port budgets count from a register near the mean clock arrival, and
# with all corners loaded the constraints choose one that is near it at
# each of them.
set corners $::env(CORNERS)
define_corners {*}$corners

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach corner $corners {
    foreach lib $::env(LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(DATABASE)
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_DIR)/${level}_$corner.spef
}

# ---------------------------------------------------------------------------
# Constraints behind the tree
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set written $::env(RESULT).written
write_sdc -digits 4 $written

# With several corners loaded the drivers are written with the slow
# corner's library, which no other corner has, so the cell is named alone.
set input  [open $written]
set output [open $::env(RESULT) w]
puts $output "# $level, $mode mode: stand-alone constraints of the final layout, from $::env(SDC_FILE)"
puts $output "# Port delays count from the clock arrival at their -reference_pin, a register near the mean arrival."
while {[gets $input line] >= 0} {
    if {[string match "set_driving_cell *" $line]} {
        regsub { -library \S+} $line {} line
    }
    puts $output $line
}
close $input
close $output
file delete $written
