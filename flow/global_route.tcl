# ===========================================================================
# global_route.tcl : global routes, repair on them and antennas
# ===========================================================================

source flow/load.tcl

set_routing_layers -signal $signal_layers
if {[info exists clock_layers]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# ---------------------------------------------------------------------------
# Capacity
# ---------------------------------------------------------------------------

# Metal2 and Metal3 are cut hardest, since pin access crowds them and the
# detailed router spends most of its time there.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------------------
# Antenna cells at hardened blocks
# ---------------------------------------------------------------------------

# A block's abstract carries no antenna areas, so the router cannot see the
# gates behind its inputs, nor the drivers of the gates that its outputs
# reach. Each such pin gets a diode beside it.
if {[info exists hardened_masters]} {
    set diode [$db findMaster $antenna_cell]
    set diodes 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $hardened_masters} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$iterm isInputSignal]} {
                set targets [list $iterm]
            } else {
                set targets {}
                foreach other [$net getITerms] {
                    if {[$other isInputSignal] && ![[[$other getInst] getMaster] isBlock]} {
                        lappend targets $other
                    }
                }
            }
            # A reset tree's nets are held from repair, not from diodes.
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            foreach target $targets {
                set box [$target getBBox]
                set cell [odb::dbInst_create $block $diode "edge_diode_$diodes"]
                [$cell findITerm A] connect $net
                $cell setLocation [$box xMin] [$box yMin]
                $cell setPlacementStatus PLACED
                incr diodes
            }
            $net setDoNotTouch $held
        }
    }
    global_connect
    detailed_placement
    puts "edge antenna cells: $diodes"
}

# ---------------------------------------------------------------------------
# Route and repair
# ---------------------------------------------------------------------------

global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_stage grouted_before_repair

global_route -start_incremental
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement

estimate_parasitics -global_routing
report_stage grouted
report_tree grouted
check_constrained
save_stage grouted
