# ===========================================================================
# pdn_seq_domain.tcl : partition power grid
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

# TopMetal1 stripes carry the partition's supply pins, which the top joins
# from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_stripe_width \
    -pitch $top_stripe_pitch -offset [expr {$top_stripe_pitch / 2.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------

# The SRAMs' supply pins run upright on Metal4. Metal5 stripes cross them
# and reach the TopMetal1 stripes above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_stripe_width \
    -pitch $sram_stripe_pitch -offset [expr {$sram_stripe_pitch / 2.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage grid
