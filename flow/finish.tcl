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

# Every cell carries tie diffusion along both row edges, so a filled row
# merges into one Activ shape as long as the row, and the kit's Act.c rule
# spent about 45 of the 66 minutes of the top's extra-rules report extra0
# on such shapes (run r19's layout, and r20's alike). One fill cell is
# taken out about every fill_break_pitch of each row: on run r20's top
# that check fell from 2,849 s to 468 s.
set by_row [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $fill_cells && [$master getWidth] >= round($fill_break_width * $dbu)} {
        set cell [$inst getBBox]
        dict lappend by_row [$cell yMin] [list $inst [expr {([$cell xMin] + [$cell xMax]) / 2}]]
    }
}
set breaks 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set fillers {}
    if {[dict exists $by_row [$box yMin]]} {
        set fillers [dict get $by_row [$box yMin]]
    }
    set pitch [expr {round($fill_break_pitch * $dbu)}]
    for {set x [expr {[$box xMin] + $pitch}]} {$x < [$box xMax]} {incr x $pitch} {
        set nearest ""
        foreach filler $fillers {
            set distance [expr {abs([lindex $filler 1] - $x)}]
            if {$distance <= $pitch / 2 && ($nearest eq "" || $distance < [lindex $nearest 1])} {
                set nearest [list [lindex $filler 0] $distance]
            }
        }
        if {$nearest ne ""} {
            odb::dbInst_destroy [lindex $nearest 0]
            set fillers [lsearch -all -inline -not -index 0 $fillers [lindex $nearest 0]]
            incr breaks
        }
    }
}
puts "fill: $breaks row breaks"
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
