# ===========================================================================
# pdn_olesno_seq.tcl : top-level power grid
# ===========================================================================

source flow/load.tcl

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# TopMetal2 carries power alone, runs across the whole row and holds the
# top's supply pins. TopMetal1 stripes feed the band and strip cells.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_stripe_width \
    -pitch $top_stripe_pitch -offset [expr {$top_stripe_pitch / 2.0}]
add_pdn_stripe -grid core -layer TopMetal2 -width $power_stripe_width \
    -pitch $power_stripe_pitch -offset [expr {$power_stripe_pitch / 2.0}]

# Partitions close TopMetal1 over their outline, so a pair of TopMetal1
# stripes in each channel ties the band, the strip and the TopMetal2 stripes
# over the row together.
set partition_width [expr {[[$db findMaster $partition_master] getWidth] / double($dbu)}]
set pair_width      [expr {2 * $channel_stripe_width + $channel_stripe_spacing}]
add_pdn_stripe -grid core -layer TopMetal1 -width $channel_stripe_width \
    -spacing $channel_stripe_spacing -pitch [expr {$partition_width + $partition_channel}] \
    -offset [expr {$partition_width + ($partition_channel - $pair_width) / 2.0}]

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------

# A partition brings its own grid up to TopMetal1 pins, so the top only
# joins them from the TopMetal2 stripes above.
define_pdn_grid -name partition -macro -cells $partition_master -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

# The tables' supply pins run upright on Metal4. Metal5 stripes cross them
# and reach the TopMetal1 stripes above.
define_pdn_grid -name table -macro -cells $table_master -grid_over_boundary
add_pdn_stripe -grid table -layer Metal5 -width $sram_stripe_width \
    -pitch $sram_stripe_pitch -offset [expr {$sram_stripe_pitch / 2.0}]
add_pdn_connect -grid table -layers {Metal4 Metal5}
add_pdn_connect -grid table -layers {Metal5 TopMetal1}

pdngen

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage grid
