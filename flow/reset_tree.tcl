# ===========================================================================
# reset_tree.tcl : buffer trees of the reset nets
# ===========================================================================

# Sourced by detail_place.tcl ahead of repair. Repair builds a reset net of
# this size as a chain of single-fanout buffers, 14 deep in the partition
# and 40 deep across the top, which left its recovery checks with little
# slack, so the tree builder draws each net here as it draws a clock tree.

# ---------------------------------------------------------------------------
# Roots
# ---------------------------------------------------------------------------

# A port's buffer is kept and moved to the pin, and the tree hangs on the
# net behind it.
set roots {}
if {[info exists reset_tree_ports]} {
    foreach port_name $reset_tree_ports {
        set port [$block findBTerm $port_name]
        set net [$port getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set port_buffer [$iterm getInst]
                set net [[$port_buffer findITerm X] getNet]
            }
        }
        set pin  [$port getBBox]
        set core [$block getCoreArea]
        set column [expr {round((([$pin xMin] + [$pin xMax]) / 2 - [$core xMin]) / ($site_width * $dbu))}]
        $port_buffer setLocation [expr {[$core xMin] + round($column * $site_width * $dbu)}] [$core yMin]
        $port_buffer setPlacementStatus PLACED
        lappend roots $port_name $net
    }
}

# A reset released by a register passes one gate (the scan_en bypass), and
# the tree hangs on that gate's output.
if {[info exists reset_tree_registers]} {
    foreach register_name $reset_tree_registers {
        set register [$block findInst $register_name]
        if {$register eq "NULL"} {
            error "reset tree: no register $register_name"
        }
        set released [[$register findITerm Q] getNet]
        set net NULL
        set fanout 0
        foreach iterm [$released getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                    && [llength [[$output getNet] getITerms]] > $fanout} {
                    set net [$output getNet]
                    set fanout [llength [$net getITerms]]
                }
            }
        }
        if {$net eq "NULL"} {
            error "reset tree: no gate behind $register_name"
        }
        lappend roots [lindex [split $register_name .] 0] $net
    }
}

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

foreach {root_name net} $roots {
    clock_tree_synthesis -clk_nets [$net getName] -sink_clustering_size $reset_fanout \
        -buf_list $reset_tree_cells

    # The tree's cells and nets take the root's name and stay signals, so
    # that no later step takes them for a clock.
    set tree_cells {}
    set tree_nets {}
    set level_nets [list $net]
    while {[llength $level_nets] > 0} {
        set next {}
        foreach level_net $level_nets {
            foreach iterm [$level_net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $reset_tree_cells} {
                    continue
                }
                set output [[$inst findITerm X] getNet]
                set index [llength $tree_cells]
                $inst rename ${root_name}_tree_$index
                $output rename ${root_name}_tree_net_$index
                $output setSigType SIGNAL
                lappend tree_cells [$inst getName]
                lappend tree_nets [$output getName]
                lappend next $output
            }
        }
        set level_nets $next
    }
    $net setSigType SIGNAL
    detailed_placement

    # The tree builder propagates every clock, and the clock tree is yet
    # to come.
    unset_propagated_clock [all_clocks]

    # Repair would make a chain of the tree again, so it stays as drawn.
    set_dont_touch $tree_cells
    set_dont_touch $tree_nets
}
