# ===========================================================================
# eco.tcl : repair on the routed database and rerouting of its changes
# ===========================================================================

source flow/load.tcl

set_routing_layers -signal $signal_layers
if {[info exists clock_layers]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
lassign [split $signal_layers -] bottom_layer top_layer
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Sign-off times the slow corner with 12% more capacitance than the
# extraction rules give, and the fast corner with 12% less. The repair
# reads the router's extraction scaled alike, one file for each corner.
proc scale_spef {source target factor} {
    set input  [open $source]
    set output [open $target w]
    set section ""
    while {[gets $input line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            regsub {[0-9.eE+-]+\s*$} $line [scaled_value $line $factor] line
        } elseif {[string match {\*CAP*} $line]} {
            set section cap
        } elseif {[string match {\**} $line]} {
            set section ""
        } elseif {$section eq "cap" && [regexp {[0-9.eE+-]+\s*$} $line]} {
            regsub {[0-9.eE+-]+\s*$} $line [scaled_value $line $factor] line
        }
        puts $output $line
    }
    close $input
    close $output
}

proc scaled_value {line factor} {
    regexp {([0-9.eE+-]+)\s*$} $line match value
    return [format %.6g [expr {$value * $factor}]]
}

proc read_signoff_parasitics {} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::results/eco.spef
    foreach {corner factor} $::signoff_capacitance {
        scale_spef $::results/eco.spef $::results/eco_$corner.spef $factor
        read_spef -corner $corner $::results/eco_$corner.spef
    }
}

read_signoff_parasitics
report_stage eco_before

# ---------------------------------------------------------------------------
# Rounds of repair
# ---------------------------------------------------------------------------

# A round notes each cell's master, runs its repair on the placed wires,
# and routes again the nets of the cells that were added or resized.
proc eco_round {name repair} {
    set masters [dict create]
    foreach inst [$::block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    global_route -start_incremental
    uplevel #0 $repair
    detailed_placement

    set touched {}
    foreach inst [$::block getInsts] {
        set inst_name [$inst getName]
        if {[dict exists $masters $inst_name] && [dict get $masters $inst_name] eq [[$inst getMaster] getName]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {net_name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    puts "eco $name: [dict size $touched] nets rerouted"

    detailed_route -output_drc $::reports/eco_${name}_drc.rpt \
        -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer -verbose 1
}

# SRAM inputs that meet hold by less than their own margin get delay cells
# in front of the pin, one at a time, up to a limit a pin.
proc sram_hold_cells {round} {
    if {![info exists ::sram_hold_margin]} {
        return
    }
    set delays 0
    foreach inst [$::block getInsts] {
        if {![string match $::sram_pattern [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"
                || [string match *CLK* [[$iterm getMTerm] getName]]} {
                continue
            }
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            set added 0
            while {[get_property $pin slack_min] < $::sram_hold_margin && $added < $::sram_hold_limit} {
                set box [$iterm getBBox]
                insert_buffer -buffer_cell $::sram_hold_cell -load_pins [list $pin] \
                    -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name sram_hold
                incr added
                incr delays
            }
        }
    }
    puts "eco $round: $delays delay cells at SRAM inputs"
}

# ---------------------------------------------------------------------------
# First round
# ---------------------------------------------------------------------------

eco_round timing {
    # The tree stage's estimates miss the long strip branches by up to 0.6 ns,
    # so these are balanced again on the extracted wires.
    if {[info exists strip_pattern]} {
        set leaves {}
        foreach net [$block getNets] {
            if {[string match clk_seq_trunk_tap* [$net getName]]} {
                lappend leaves {*}[tree_leaves $net]
            }
        }
        set target [expr {min([mean_arrival $leaves] - $strip_lead, $strip_cap)}]
        set log [open $reports/eco_balance.txt w]
        puts $log [format "%-22s %8.3f ns" "strip target" $target]
        set added [balance_strips $target $log 0]
        close $log
        if {[llength $added] > 0} {
            set_dont_touch $added
        }
    }

    repair_design -cap_margin $cap_margin -slew_margin $slew_margin
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin

    sram_hold_cells first
}
set antennas [check_antennas -report_file $reports/eco_antennas.txt]
puts "antenna violations after the ECO: $antennas"

# ---------------------------------------------------------------------------
# Second round
# ---------------------------------------------------------------------------

# New nets were sized on estimates, and a routed one can come out far
# longer: in run r21 a pair of sg13g2_inv_1 that setup repair hung on a
# scan hop drove 554 fF at sign-off, and a repair buffer on another 391.6
# fF, against 300. On the extracted wires, slew, capacitance and fanout are
# repaired once more. The first round's delay cells at SRAM inputs are
# timed on estimated wires, and one SRAM input came out of that round at
# 0.000 ns of hold (tree of sg13g2_buf_2 to _16 on run r27's placement), so
# SRAM hold is checked again here. The cause at that input was not traced;
# legalization moved another of those cells 65.7 um.
read_signoff_parasitics
eco_round electrical {
    repair_design -cap_margin $cap_margin -slew_margin $slew_margin
    sram_hold_cells second
}
set antennas [check_antennas -report_file $reports/eco_antennas.txt]
puts "antenna violations after the second round: $antennas"

save_stage eco

read_signoff_parasitics
report_stage eco
