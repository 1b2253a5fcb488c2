# ===========================================================================
# trunk_arrivals.tcl : clk_seq arrivals and places of the regional gates
# ===========================================================================

foreach name {DEF SPEF SDC LIMITS CORNER GATE_CELL PARTITION RESULT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 1
    }
}
foreach file [list $::env(DEF) $::env(SPEF) $::env(SDC) $::env(LIMITS)] {
    if {![file exists $file]} {
        puts "ERROR: missing $file"
        exit 1
    }
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)

set tree [expr {[info exists ::env(TREE)] && $::env(TREE)}]
if {$tree} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Locked uncertainties and 5% derates, as in the flat sessions
set clocks [lmap clock [all_clocks] {get_full_name $clock}]
if {[catch {exec scripts/locked_limits $::env(LIMITS) func $clocks} limits]} {
    puts "ERROR: $limits"
    exit 1
}
eval $limits

# The timing graph is built by the first report, and pin arrivals need it.
report_worst_slack -max -digits 3

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Partition fed by each gate
# ---------------------------------------------------------------------------

# The gated clock is followed through its buffers to the partition's clock
# pin.
proc fed_partition {inst} {
    set nets [list [[$inst findITerm GCLK] getNet]]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[[$load getMaster] getName] eq $::env(PARTITION)} {
                    return [$load getName]
                }
                foreach out [$load getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return -
}

# ---------------------------------------------------------------------------
# Gates
# ---------------------------------------------------------------------------

set result [open $::env(RESULT) w]
set label "stage $::env(STAGE), corner $::env(CORNER)"
if {!$tree} {
    append label ", clocks propagated through untreed nets"
}
puts $result "# $label"
puts $result [join {gate x_um y_um partition late_ns early_ns} \t]

set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(GATE_CELL)} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set pin [get_pins [$inst getName]/CLK]
    puts $result [join [list [string map [list \\ ""] [$inst getName]] [format %.2f $x] [format %.2f $y] [fed_partition $inst] \
                            [format %.4f [get_property $pin arrival_max_rise]] \
                            [format %.4f [get_property $pin arrival_min_rise]]] \t]
    incr count
}
puts $result "# $count gates"
close $result
