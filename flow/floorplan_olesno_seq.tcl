# ===========================================================================
# floorplan_olesno_seq.tcl : partition row, top band, tables and pins
# ===========================================================================

set ::env(STAGE_IN) ""
source flow/load.tcl
source flow/spare_cells.tcl

# ---------------------------------------------------------------------------
# Areas of the synthesized netlist
# ---------------------------------------------------------------------------

set cell_area  0.0
set scan_area  0.0
set table_area 0.0
set partitions {}
set tables     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    switch -- [$master getName] \
        $partition_master { lappend partitions [$inst getName]; continue } \
        $table_master     { lappend tables [$inst getName]; set table_area [expr {$table_area + $area}]; continue }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set scan_area [expr {$scan_area + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
    }
}
set partitions [lsort $partitions]
set tables     [lsort $tables]
set gates      [lmap inst [regional_gates] {$inst getName}]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The partitions stand in a row as wide as the core. The band below them
# holds the top's own cells and tables at the target utilization, together
# with the strip above the row, and leaves the tables a channel for their
# pins. The spare clusters of the band and the strip count without a share
# of repair, and their count follows the band's height.
set partition [$db findMaster $partition_master]
set partition_width  [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set table_height     [microns [[$db findMaster $table_master] getHeight]]
set table_width      [microns [[$db findMaster $table_master] getWidth]]

set count       [llength $partitions]
set row_width   [expr {$count * $partition_width + ($count - 1) * $partition_channel}]
set core_width  [expr {ceil($row_width / $site_width) * $site_width}]
set placed_area [expr {($cell_area + $scan_area) * (1.0 + $repair_growth)}]
set spare_area  0.0
for {set round 0} {$round < 4} {incr round} {
    set band_height [expr {($placed_area + $spare_area + $table_area) / $target_utilization / $core_width - $strip_height}]
    set band_height [expr {max($band_height, $table_height + $table_channel)}]
    set band_height [expr {ceil($band_height / $row_height - 1e-6) * $row_height}]
    set spare_area  [expr {([spare_estimate $core_width $band_height] + [spare_estimate $core_width $strip_height])
                           * [spare_cluster_area]}]
}
set strip_rows  [expr {ceil($strip_height / $row_height - 1e-6) * $row_height}]
set core_height [expr {$band_height + $partition_height + $strip_rows}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]

lassign $core_margin margin_bottom margin_top margin_left margin_right
set die_width  [expr {$margin_left + $core_width + $margin_right}]
set die_height [expr {$margin_bottom + $core_height + $margin_top}]
set core_box   [list $margin_left $margin_bottom \
                    [expr {$margin_left + $core_width}] [expr {$margin_bottom + $core_height}]]

initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] -core_area $core_box

set outline [open $reports/floorplan.txt w]
puts $outline [format "%-22s %12.1f um2" "synthesized cells"  $cell_area]
puts $outline [format "%-22s %12.1f um2" "scan flop growth"   $scan_area]
puts $outline [format "%-22s %12.1f um2" "placed cells"       $placed_area]
puts $outline [format "%-22s %12.1f um2" "spare cells, planned" $spare_area]
puts $outline [format "%-22s %12.1f um2" "tables"             $table_area]
puts $outline [format "%-22s %8.2f um" "band"  $band_height]
puts $outline [format "%-22s %8.2f um" "strip" [expr {$core_height - $band_height - $partition_height}]]
puts $outline [format "%-22s %8.2f x %8.2f um" "partition" $partition_width $partition_height]
puts $outline [format "%-22s %8.2f x %8.2f um" "core" $core_width $core_height]
puts $outline [format "%-22s %8.2f x %8.2f um" "die" $die_width $die_height]

# ---------------------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------------------

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# ---------------------------------------------------------------------------
# Partition row
# ---------------------------------------------------------------------------

# Gate points lie below each partition's clk_seq pin.
set row_y [expr {$margin_bottom + $band_height}]
set clock_pin_x 0.0
foreach mpin [[$partition findMTerm clk_seq] getMPins] {
    set clock_pin_x [expr {([[$mpin getBBox] xMin] + [[$mpin getBBox] xMax]) / 2.0 / $dbu}]
}
set gate_points {}
foreach name $partitions {
    set x [expr {$margin_left + [lsearch $partitions $name] * ($partition_width + $partition_channel)}]
    place_macro -macro_name $name -location [list $x $row_y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
    lappend gate_points [expr {$x + $clock_pin_x}]
}
set middle_split [expr {([lindex $gate_points 0] + [lindex $gate_points end]) / 2.0}]
puts $outline [format "%-22s %s um" "gate points" [lmap x $gate_points {format %.1f $x}]]
puts $outline [format "%-22s %.1f um" "middle split" $middle_split]

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

# Both tables sit side by side under the trunk's middle split, pins up.
set table_x [expr {$middle_split - $table_gap / 2.0 - $table_width}]
foreach name $tables {
    set x [expr {round($table_x / 0.005) * 0.005}]
    place_macro -macro_name $name -location [list $x $margin_bottom] -orientation MX -exact
    [$block findInst $name] setPlacementStatus FIRM
    set table_x [expr {$table_x + $table_width + $table_gap}]
}

# The channels between partitions lose their rows, so they hold no cells.
cut_rows -halo_width_x [expr {$partition_channel / 2.0}] -halo_width_y $macro_halo -row_min_width 10.0

# ---------------------------------------------------------------------------
# Regional gates
# ---------------------------------------------------------------------------

# Each gate stands on the second row below its gate point, centred under the
# partition's clk_seq pin.
set gate_y [expr {$row_y - 2 * $row_height}]
foreach name $gates x $gate_points {
    set inst  [$block findInst $name]
    set width [microns [[$inst getMaster] getWidth]]
    set x [expr {$margin_left + round(($x - $width / 2.0 - $margin_left) / $site_width) * $site_width}]
    set orientation R0
    foreach row [$block getRows] {
        if {abs([microns [lindex [$row getOrigin] 1]] - $gate_y) < 0.001} {
            set orientation [expr {[$row getOrient] eq "MX" ? "MX" : "R0"}]
        }
    }
    place_inst -name $name -location [list $x $gate_y] -orientation $orientation -status FIRM
}

# ---------------------------------------------------------------------------
# Trunk corridor
# ---------------------------------------------------------------------------

# The trunk has no tracks of its own. Cells placed in its rows over the
# left pair, the distribution ports among them, filled Metal5 there, and
# the router took pair split 0 round on Metal4 (run r19), so the rows of
# the trunk between the outer taps are kept free of cells where possible.
set corridor_y [expr {$row_y - ($trunk_rows_below + 1) * $row_height}]
set corridor_x0 [expr {[lindex $gate_points 0] - 2 * $tap_offset}]
set corridor_x1 [expr {[lindex $gate_points end] + 2 * $tap_offset}]
create_blockage -region [list $corridor_x0 $corridor_y $corridor_x1 $row_y] -soft

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# The corridor's blockage and the regional gates keep the spares out of the
# trunk's rows, and the channels have no rows.
lassign [place_spare_clusters] clusters gridded
puts $outline [format "%-22s %12.1f um2" "spare cells" [expr {$clusters * [spare_cluster_area]}]]
puts $outline [format "%-22s %8d, %d on the grid" "spare clusters" $clusters $gridded]
close $outline

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# clk_seq enters at the lower-left corner, where the trunk's root stands.
place_pin -pin_name clk_seq -layer $pin_layer_horizontal \
    -location [list 0 [expr {$margin_bottom + 2 * $row_height}]] -force_to_die_boundary

set left_names   [lmap port [get_ports $pins_left]   {get_full_name $port}]
set bottom_names [lmap port [get_ports $pins_bottom] {get_full_name $port}]
set_io_pin_constraint -pin_names $left_names   -region left:0-[expr {$row_y}]
set_io_pin_constraint -pin_names $bottom_names -region bottom:*
foreach name $partitions {
    set k [lsearch $partitions $name]
    set x [expr {$margin_left + $k * ($partition_width + $partition_channel)}]
    set names [lmap port [get_ports fmt${k}_*] {get_full_name $port}]
    set_io_pin_constraint -pin_names $names -region top:$x-[expr {$x + $partition_width}]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

save_stage floorplan
