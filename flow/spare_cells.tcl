# ===========================================================================
# spare_cells.tcl : fixed clusters of spare cells for metal ECOs
# ===========================================================================

# Sourced by both floorplan scripts, after the rows are cut and before the
# pins are placed.

# ---------------------------------------------------------------------------
# Cluster contents
# ---------------------------------------------------------------------------

proc spare_kind {master_name} {
    regsub {^sg13g2_} $master_name {} kind
    regsub {_\d+$} $kind {} kind
    return $kind
}

# Cells of one cluster in the order they stand in the row: name suffix and
# master, tie cells last.
proc spare_members {} {
    set members {}
    foreach {master_name count} $::spare_cluster {
        for {set k 0} {$k < $count} {incr k} {
            lappend members "[spare_kind $master_name]_$k" $master_name
        }
    }
    foreach {level count} [spare_tie_counts] {
        set master_name [dict get $::spare_tie_cells $level]
        for {set k 0} {$k < $count} {incr k} {
            lappend members "[spare_kind $master_name]_$k" $master_name
        }
    }
    return $members
}

proc spare_inputs {master_name} {
    set pins {}
    foreach mterm [[$::db findMaster $master_name] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return [lsort $pins]
}

# Tie loads of a cluster as groups that each share one tie cell, flops and
# logic apart, and no group above the kit's fanout limit.
proc spare_tie_groups {} {
    set groups {}
    foreach class {logic flop} {
        set loads [dict create low {} high {}]
        foreach {master_name count} $::spare_cluster {
            set is_flop [expr {$master_name in $::spare_flops}]
            if {$is_flop != ($class eq "flop")} {
                continue
            }
            for {set k 0} {$k < $count} {incr k} {
                foreach pin [spare_inputs $master_name] {
                    set level [expr {"$master_name $pin" in $::spare_tie_high ? "high" : "low"}]
                    dict lappend loads $level [list "[spare_kind $master_name]_$k" $pin]
                }
            }
        }
        foreach level {low high} {
            set pins [dict get $loads $level]
            for {set first 0} {$first < [llength $pins]} {incr first $::spare_tie_fanout} {
                lappend groups [list $class $level [lrange $pins $first [expr {$first + $::spare_tie_fanout - 1}]]]
            }
        }
    }
    return $groups
}

proc spare_tie_counts {} {
    set counts [dict create low 0 high 0]
    foreach group [spare_tie_groups] {
        dict incr counts [lindex $group 1]
    }
    return $counts
}

proc spare_cluster_width {} {
    set width 0.0
    foreach {suffix master_name} [spare_members] {
        set width [expr {$width + [microns [[$::db findMaster $master_name] getWidth]]}]
    }
    return $width
}

proc spare_cluster_area {} {
    return [expr {[spare_cluster_width] * $::row_height}]
}

# Clusters that the grid puts over a box, for the outline before the rows
# exist.
proc spare_estimate {width height} {
    return [expr {int(ceil($width / $::spare_pitch) * ceil($height / $::spare_pitch))}]
}

# ---------------------------------------------------------------------------
# Free row segments
# ---------------------------------------------------------------------------

# Each row keeps the x spans that are free of placed cells, macros,
# blockages and the keep-out along the core's edges, in database units.
proc spare_rows {} {
    set core [$::block getCoreArea]
    set edge [expr {round($::spare_edge * $::dbu)}]
    set obstacles {}
    foreach inst [$::block getInsts] {
        if {[$inst isPlaced]} {
            set box [$inst getBBox]
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$::block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set rows {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$y0 < [$core yMin] + $edge || $y1 > [$core yMax] - $edge} {
            continue
        }
        set spans [list [list [expr {max([$box xMin], [$core xMin] + $edge)}] \
                              [expr {min([$box xMax], [$core xMax] - $edge)}]]]
        foreach obstacle $obstacles {
            lassign $obstacle ox0 oy0 ox1 oy1
            if {$oy0 >= $y1 || $oy1 <= $y0} {
                continue
            }
            set spans [spare_cut $spans $ox0 $ox1]
        }
        lappend rows [list $row $y0 [lindex [$row getOrigin] 0] $spans]
    }
    return $rows
}

proc spare_cut {spans x0 x1} {
    set kept {}
    foreach span $spans {
        lassign $span a b
        if {$x1 <= $a || $x0 >= $b} {
            lappend kept $span
            continue
        }
        if {$x0 > $a} {
            lappend kept [list $a $x0]
        }
        if {$x1 < $b} {
            lappend kept [list $x1 $b]
        }
    }
    return $kept
}

# The legal spot whose cluster centre lies nearest a point: row index, x
# and distance, all in database units.
proc spare_spot {rows x y width} {
    set site   [expr {round($::site_width * $::dbu)}]
    set height [expr {round($::row_height * $::dbu)}]
    set best {}
    set best_distance Inf
    set index 0
    foreach entry $rows {
        lassign $entry row y0 origin spans
        set dy [expr {$y0 + $height / 2.0 - $y}]
        if {abs($dy) < $best_distance} {
            foreach span $spans {
                lassign $span a b
                set low  [expr {$origin + int(ceil(double($a - $origin) / $site)) * $site}]
                set high [expr {$origin + int(floor(double($b - $width - $origin) / $site)) * $site}]
                if {$high < $low} {
                    continue
                }
                set left [expr {$origin + round(($x - $width / 2.0 - $origin) / $site) * $site}]
                set left [expr {min(max($left, $low), $high)}]
                set distance [expr {hypot($left + $width / 2.0 - $x, $dy)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $index $left $distance]
                }
            }
        }
        incr index
    }
    return $best
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

proc spare_create {number row x} {
    set prefix [format "%sc%02d_" $::spare_prefix $number]
    set orientation [$row getOrient]
    set y [lindex [$row getOrigin] 1]
    set cells [dict create]
    foreach {suffix master_name} [spare_members] {
        set master [$::db findMaster $master_name]
        set inst [odb::dbInst_create $::block $master $prefix$suffix]
        $inst setOrient $orientation
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict set cells $suffix $inst
        set x [expr {$x + [$master getWidth]}]
    }

    # A net takes no cell's name, which the sign-off netlist reader refuses.
    # Repair may resize or remove a cell that drives nothing, so every cell
    # and tie net of the cluster carries dont_touch. The tree builder accepts
    # flops so held, since no clock reaches them.
    set ties [dict create low 0 high 0]
    foreach group [spare_tie_groups] {
        lassign $group class level pins
        set k [dict get $ties $level]
        dict incr ties $level
        set tie [dict get $cells "[spare_kind [dict get $::spare_tie_cells $level]]_$k"]
        set net [odb::dbNet_create $::block ${prefix}tie_$level$k]
        [$tie findITerm [dict get $::spare_tie_pins $level]] connect $net
        foreach pin $pins {
            lassign $pin suffix pin_name
            [[dict get $cells $suffix] findITerm $pin_name] connect $net
        }
        $net setDoNotTouch 1
    }
    dict for {suffix inst} $cells {
        $inst setDoNotTouch 1
    }
}

proc spare_occupy {rows index x width} {
    set entry [lindex $rows $index]
    lset entry 3 [spare_cut [lindex $entry 3] $x [expr {$x + $width}]]
    return [lreplace $rows $index $index $entry]
}

# Points along every row, at the row's middle, where a cell may stand.
proc spare_samples {} {
    set step [expr {round($::spare_sample * $::dbu)}]
    set samples {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
            lappend samples [list $x $y]
        }
        lappend samples [list [$box xMax] $y]
    }
    return $samples
}

# Clusters stand on a square grid over the core, each on the free spot
# nearest its grid point. A grid point without a spot within spare_shift
# lies over a macro and gets none. Row areas that are still beyond reach
# of every cluster then get clusters of their own, left to right.
proc place_spare_clusters {} {
    set core   [$::block getCoreArea]
    set pitch  [expr {$::spare_pitch * $::dbu}]
    set shift  [expr {$::spare_shift * $::dbu}]
    set width  [expr {round([spare_cluster_width] * $::dbu)}]
    set rows   [spare_rows]
    set centres {}

    set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / $pitch))}]
    set lines   [expr {int(ceil(([$core yMax] - [$core yMin]) / $pitch))}]
    set x0 [expr {([$core xMin] + [$core xMax] - ($columns - 1) * $pitch) / 2.0}]
    set y0 [expr {([$core yMin] + [$core yMax] - ($lines - 1) * $pitch) / 2.0}]
    set number 0
    set gridded 0
    for {set j 0} {$j < $lines} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set spot [spare_spot $rows [expr {$x0 + $i * $pitch}] [expr {$y0 + $j * $pitch}] $width]
            if {$spot eq "" || [lindex $spot 2] > $shift} {
                continue
            }
            lassign $spot index x
            spare_create $number [lindex [lindex $rows $index] 0] $x
            set rows [spare_occupy $rows $index $x $width]
            lappend centres [list [expr {$x + $width / 2.0}] \
                                 [expr {[lindex [lindex $rows $index] 1] + $::row_height * $::dbu / 2.0}]]
            incr number
            incr gridded
        }
    }

    # A sample counts as covered with a margin of half the sample step, so
    # that a cell between two samples is covered too.
    set reach [expr {($::spare_reach - $::spare_sample / 2.0) * $::dbu}]
    set open {}
    foreach sample [spare_samples] {
        lassign $sample sx sy
        set covered 0
        foreach centre $centres {
            if {hypot([lindex $centre 0] - $sx, [lindex $centre 1] - $sy) <= $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend open $sample
        }
    }
    set open [lsort -real -index 0 $open]
    while {[llength $open] > 0} {
        lassign [lindex $open 0] sx sy
        set spot {}
        foreach ahead [list [expr {0.7 * $reach}] 0.0] {
            set tx [expr {min($sx + $ahead, [$core xMax] - $width / 2.0)}]
            set spot [spare_spot $rows $tx $sy $width]
            if {$spot ne ""} {
                lassign $spot index x
                set cy [expr {[lindex [lindex $rows $index] 1] + $::row_height * $::dbu / 2.0}]
                if {hypot($x + $width / 2.0 - $sx, $cy - $sy) <= $reach} {
                    break
                }
            }
            set spot {}
        }
        if {$spot eq ""} {
            error "spare cells: no free spot within reach of ([microns $sx], [microns $sy]) um"
        }
        spare_create $number [lindex [lindex $rows $index] 0] $x
        set rows [spare_occupy $rows $index $x $width]
        set centre [list [expr {$x + $width / 2.0}] $cy]
        incr number
        set still {}
        foreach sample $open {
            if {hypot([lindex $centre 0] - [lindex $sample 0], [lindex $centre 1] - [lindex $sample 1]) > $reach} {
                lappend still $sample
            }
        }
        set open $still
    }
    return [list $number $gridded]
}
