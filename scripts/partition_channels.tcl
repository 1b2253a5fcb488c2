# ===========================================================================
# partition_channels.tcl : channel widths and contents between partitions
# ===========================================================================

foreach name {DEF RESULT PARTITION CHANNEL_MAX_UM} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 2
    }
}
if {![file exists $::env(DEF)]} {
    puts "ERROR: missing $::env(DEF)"
    exit 2
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set limit $::env(CHANNEL_MAX_UM)

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# ---------------------------------------------------------------------------
# Partitions from left to right
# ---------------------------------------------------------------------------

set row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
        set box [$inst getBBox]
        lappend row [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set row [lsort -integer -index 1 $row]
if {[llength $row] < 2} {
    puts "ERROR: [llength $row] instances of $::env(PARTITION), so no channel to measure"
    exit 2
}

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------

# A channel spans the height that both neighbours share. Any instance that
# reaches into it, fill included, breaks the rule that channels hold no
# cells.
set lines {}
lappend lines "Channels between partitions, [$block getName], [file tail $::env(DEF)]"
lappend lines ""
lappend lines [format "%-24s %10s %10s %12s  %s" Channel "x (um)" "width (um)" "height (um)" "cells inside"]
set problems {}
for {set index 1} {$index < [llength $row]} {incr index} {
    lassign [lindex $row [expr {$index - 1}]] left_name - left_bottom left_right left_top
    lassign [lindex $row $index] right_name right_left right_bottom - right_top
    set bottom [expr {max($left_bottom, $right_bottom)}]
    set top    [expr {min($left_top, $right_top)}]
    set width  [um [expr {$right_left - $left_right}]]
    set inside {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > $left_right && [$box xMin] < $right_left
            && [$box yMax] > $bottom && [$box yMin] < $top} {
            lappend inside [$inst getName]
        }
    }
    set name "$left_name | $right_name"
    lappend lines [format "%-24s %10.1f %10.2f %12.1f  %d" $name [um $left_right] $width \
                       [um [expr {$top - $bottom}]] [llength $inside]]
    if {$width > $limit + 1e-6} {
        lappend problems [format "%s is %.2f um wide" $name $width]
    }
    if {$top <= $bottom} {
        lappend problems "$name: the partitions share no height"
    }
    if {[llength $inside] > 0} {
        lappend problems "$name holds [llength $inside] cells, first [lindex $inside 0]"
    }
}
lappend lines ""

if {[llength $problems] > 0} {
    set verdict "partition_channels  FAIL  [join $problems {; }] (limit $limit um)"
    set status 1
} else {
    set verdict "partition_channels  PASS  [expr {[llength $row] - 1}] channels of at most $limit um, none holds a cell"
    set status 0
}
lappend lines $verdict

set result [open $::env(RESULT) w]
puts $result [join $lines \n]
close $result
puts [join $lines \n]
exit $status
