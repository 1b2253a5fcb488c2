# ===========================================================================
# trunk_olesno_seq.tcl : clk_seq trunk, gate points and leaf taps
# ===========================================================================

source flow/load.tcl

# ---------------------------------------------------------------------------
# Trunk points
# ---------------------------------------------------------------------------

# Gate k drives partition k, domain 0 on the left.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partitions [$inst getName]
    }
}
set partitions [lsort -dictionary $partitions]
set gates      [lmap inst [regional_gates] {$inst getName}]

# Each gate point lies below the clk_seq pin of its partition.
set gate_points {}
foreach name $partitions {
    set box [[[$block findInst $name] findITerm clk_seq] getBBox]
    lappend gate_points [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set pair_splits [list [expr {([lindex $gate_points 0] + [lindex $gate_points 1]) / 2.0}] \
                      [expr {([lindex $gate_points 2] + [lindex $gate_points 3]) / 2.0}]]
set middle_split [expr {([lindex $pair_splits 0] + [lindex $pair_splits 1]) / 2.0}]

# The horizontal runs lie a few rows below the partition row, above the
# tables, and the gate points on the rows beside each gate.
set row_y   [microns [[[$block findInst [lindex $partitions 0]] getBBox] yMin]]
set trunk_y [expr {$row_y - $trunk_rows_below * $row_height}]
set point_y [expr {$row_y - 3 * $row_height}]
set gate_buffer_y [expr {$row_y - $row_height}]

set port_box  [[$block findBTerm clk_seq] getBBox]
set core      [$block getCoreArea]
set root_x    [microns [$core xMin]]
set root_y    [expr {max([microns [$core yMin]], [microns [$port_box yMin]])}]

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

# A trunk cell stands on the row at or below y, as near to x as the sites
# allow, and drives a net named after it.
proc trunk_cell {name master x y input} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block clk_seq_$name]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    set width [microns [[$inst getMaster] getWidth]]
    set core_x [microns [[$::block getCoreArea] xMin]]
    set core_y [microns [[$::block getCoreArea] yMin]]
    set column [expr {round(($x - $width / 2.0 - $core_x) / $::site_width)}]
    set row    [expr {floor(($y - $core_y) / $::row_height + 1e-6)}]
    $inst setLocation [expr {round(($core_x + $column * $::site_width) * $::dbu)}] \
        [expr {round(($core_y + $row * $::row_height) * $::dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::trunk_cells $inst
    lappend ::trunk_nets $output
    return $output
}

# Repeaters along a path of corner points, one about every repeater_pitch.
proc trunk_run {prefix points input} {
    set length 0.0
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set count [expr {int(ceil($length / $::repeater_pitch)) - 1}]
    set net $input
    for {set i 1} {$i <= $count} {incr i} {
        lassign [path_point $points [expr {$length * $i / ($count + 1)}]] x y
        set net [trunk_cell ${prefix}_$i $::repeater_cell $x $y $net]
    }
    return $net
}

proc path_point {points distance} {
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $step} {
            set share [expr {$step > 0 ? $distance / $step : 0.0}]
            return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
        }
        set distance [expr {$distance - $step}]
    }
    return [lrange $points end-1 end]
}

# ---------------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------------

# Local clock gates move to their registers first, so that each hangs on
# the point nearest to them.
source flow/gate_subtrees.tcl
place_gates_by_registers [local_gates $gates]

# Every load of the clk_seq port comes off it, and the trunk takes its
# place.
set port_net [[$block findBTerm clk_seq] getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
    lappend sinks $iterm
    $iterm disconnect
}

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------

set trunk_cells {}
set trunk_nets  {}

set net [trunk_cell trunk_root $trunk_cell_master $root_x $root_y $port_net]
set spine_y [expr {$trunk_y - $spine_rows_below * $row_height}]
set net [trunk_run trunk_spine [list $root_x $root_y $root_x $spine_y $middle_split $spine_y $middle_split $trunk_y] $net]
set middle_net [trunk_cell trunk_middle $trunk_cell_master $middle_split $trunk_y $net]

# Both halves are built alike, so every path from the middle split to a
# gate has the same length, repeaters and load.
set point_nets {}
foreach pair {0 1} {
    set pair_x [lindex $pair_splits $pair]
    set net [trunk_run trunk_half$pair [list $middle_split $trunk_y $pair_x $trunk_y] $middle_net]
    set pair_net [trunk_cell trunk_pair$pair $trunk_cell_master $pair_x $trunk_y $net]
    foreach k [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        set point_x [lindex $gate_points $k]
        set net [trunk_run trunk_arm$k [list $pair_x $trunk_y $point_x $trunk_y $point_x $point_y] $pair_net]
        lappend point_nets [trunk_cell trunk_point$k $trunk_cell_master $point_x $point_y $net]
    }
}

# ---------------------------------------------------------------------------
# Regional gates
# ---------------------------------------------------------------------------

# Each gate takes its point, and a clock buffer behind it drives the
# partition's clk_seq pin.
foreach gate $gates partition $partitions net $point_nets k {0 1 2 3} {
    set inst [$block findInst $gate]
    [$inst findITerm CLK] connect $net
    set gated [[$inst findITerm GCLK] getNet]
    [[$block findInst $partition] findITerm clk_seq] disconnect
    set box [$inst getBBox]
    set buffer_net [trunk_cell trunk_gate$k $gate_buffer_cell \
                        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $gate_buffer_y $gated]
    [[$block findInst $partition] findITerm clk_seq] connect $buffer_net
}

# ---------------------------------------------------------------------------
# Leaf taps
# ---------------------------------------------------------------------------

# Every point feeds one tap buffer for the top's ungated leaves, one local
# tap for the local clock gates and one strip buffer for the strip branch
# up the channel, so the gate points carry the same load. The middle split
# has a tap and a local tap of its own.
set tap_nets   [dict create middle [trunk_cell trunk_tap_middle $tap_cell $middle_split [expr {$trunk_y - $row_height}] $middle_net]]
set local_nets [dict create middle [trunk_cell trunk_local_middle $tap_cell [expr {$middle_split + $tap_offset}] [expr {$trunk_y - $row_height}] $middle_net]]
set tap_x      [dict create middle $middle_split]
set strip_nets {}
foreach net $point_nets point_x $gate_points k {0 1 2 3} {
    dict set tap_nets $k [trunk_cell trunk_tap$k $tap_cell [expr {$point_x - $tap_offset}] $point_y $net]
    dict set local_nets $k [trunk_cell trunk_local$k $tap_cell $point_x [expr {$point_y - $row_height}] $net]
    dict set tap_x $k $point_x
    lappend strip_nets [trunk_cell trunk_strip$k $tap_cell [expr {$point_x + $tap_offset}] $point_y $net]
}

# The strip copies of q_k go on their strip branch, the local clock gates
# on the local tap of the nearest point, every other clk_seq sink on the
# nearest tap.
set log [open $reports/trunk.txt w]
set counts [dict create]
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[$inst getName] in $gates} {
        continue
    }
    set strip -1
    foreach k {0 1 2 3} {
        if {[string match [format $strip_pattern $k] [string map {\\ {}} [$inst getName]]]} {
            set strip $k
        }
    }
    if {$strip >= 0} {
        $iterm connect [lindex $strip_nets $strip]
        puts $log [format "%-8s %s" strip$strip [$inst getName]]
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set nearest middle
    dict for {tap point_x} $tap_x {
        if {abs($point_x - $x) < abs([dict get $tap_x $nearest] - $x)} {
            set nearest $tap
        }
    }
    if {[[$inst getMaster] getName] eq $local_gate_cell} {
        $iterm connect [dict get $local_nets $nearest]
        dict incr counts local_$nearest
    } else {
        $iterm connect [dict get $tap_nets $nearest]
        dict incr counts tap_$nearest
    }
}
foreach tap [lsort [dict keys $counts]] {
    puts $log [format "%-14s %6d sinks" $tap [dict get $counts $tap]]
}
puts $log [format "%-22s %s" "gate points" [lmap x $gate_points {format %.1f $x}]]
puts $log [format "%-22s %s" "pair splits" [lmap x $pair_splits {format %.1f $x}]]
puts $log [format "%-22s %.1f" "middle split" $middle_split]
puts $log [format "%-22s %.2f" "trunk y" $trunk_y]
foreach inst $trunk_cells {
    lassign [$inst getLocation] x y
    puts $log [format "%-22s %-14s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
close $log

# ---------------------------------------------------------------------------
# Legal places and wiring rules
# ---------------------------------------------------------------------------

detailed_placement
check_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}

# The trunk runs at double width and spacing, and no repair may size or
# move its cells. The taps stay free, since their trees are balanced
# behind them.
create_ndr -name trunk_rule -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr trunk_rule -net [$net getName]
}
foreach inst $trunk_cells {
    if {![string match trunk_tap* [$inst getName]] && ![string match trunk_local* [$inst getName]]} {
        set_dont_touch [$inst getName]
    }
}
foreach net $trunk_nets {
    if {![string match clk_seq_trunk_tap* [$net getName]] && ![string match clk_seq_trunk_strip* [$net getName]]
        && ![string match clk_seq_trunk_local* [$net getName]]} {
        set_dont_touch [$net getName]
    }
}

global_connect
save_stage trunk
