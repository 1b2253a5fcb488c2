# ===========================================================================
# floorplan_seq_domain.tcl : partition outline, SRAM stack and pins
# ===========================================================================

set ::env(STAGE_IN) ""
source flow/load.tcl
source flow/spare_cells.tcl

# ---------------------------------------------------------------------------
# Areas of the synthesized netlist
# ---------------------------------------------------------------------------

set cell_area  0.0
set scan_area  0.0
set sram_area  0.0
set sram_width 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set sram_area  [expr {$sram_area + $area}]
        set sram_width [expr {max($sram_width, [microns [$master getWidth]])}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set scan_area [expr {$scan_area + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
    }
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The core is as wide as the SRAM stack and the bus column beside it, and as
# high as the target utilization needs for the placed cells, the spare
# clusters and the SRAMs. The spares take no share of repair, and their
# count follows the height, so the height is found in a few rounds.
set placed_area [expr {($cell_area + $scan_area) * (1.0 + $repair_growth)}]
set core_width  [expr {ceil(($sram_width + $column_width) / $site_width) * $site_width}]
set spare_area  0.0
for {set round 0} {$round < 4} {incr round} {
    set core_area   [expr {($placed_area + $spare_area + $sram_area) / $target_utilization}]
    set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
    set spare_area  [expr {[spare_estimate $core_width $core_height] * [spare_cluster_area]}]
}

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
puts $outline [format "%-22s %12.1f um2" "SRAMs"              $sram_area]
puts $outline [format "%-22s %12.1f um2" "core"               [expr {$core_width * $core_height}]]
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
# SRAM stack
# ---------------------------------------------------------------------------

# The stack sits flush with the core's left edge. An SRAM above a channel
# starts on a row boundary, so the channel holds whole rows.
set stack_top $margin_bottom
foreach entry $sram_stack {
    lassign $entry master_name index orientation below
    set instances {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend instances [$inst getName]
        }
    }
    set name [lindex [lsort $instances] $index]
    set height [microns [[$db findMaster $master_name] getHeight]]
    if {$below eq "channel"} {
        set y [expr {$stack_top + $channel_height}]
        set y [expr {$margin_bottom + ceil(($y - $margin_bottom) / $row_height) * $row_height}]
    } else {
        set y [expr {$stack_top + $sram_gap}]
    }
    place_macro -macro_name $name -location [list $margin_left $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    set stack_top [expr {$y + $height}]
}

cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

lassign [place_spare_clusters] clusters gridded
puts $outline [format "%-22s %12.1f um2" "spare cells" [expr {$clusters * [spare_cluster_area]}]]
puts $outline [format "%-22s %8d, %d on the grid" "spare clusters" $clusters $gridded]
close $outline

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# clk_seq stands at the foot of the bus column, below the top's gate point.
set clock_x [expr {$margin_left + $sram_width + $column_width / 2.0}]
set clock_x [expr {round($clock_x / 0.48) * 0.48}]
place_pin -pin_name clk_seq -layer $pin_layer_vertical -location [list $clock_x 0] -force_to_die_boundary

set top_names    [lmap port [get_ports $pins_top]    {get_full_name $port}]
set bottom_names [lmap port [get_ports $pins_bottom] {get_full_name $port}]
set_io_pin_constraint -pin_names $top_names    -region top:*
set_io_pin_constraint -pin_names $bottom_names -region bottom:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

save_stage floorplan
