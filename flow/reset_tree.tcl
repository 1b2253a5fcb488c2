# ===========================================================================
# reset_tree.tcl : buffer tree of the partition reset
# ===========================================================================

# Sourced by detail_place.tcl ahead of repair, for each port in
# reset_tree_ports. Repair builds a net of this size as a chain of
# single-fanout buffers 14 deep, which left the recovery of rst_n with no
# slack, so the tree builder draws it here as it draws a clock tree.

foreach port_name $reset_tree_ports {

    # The port buffer is kept and moved to the pin, and the tree hangs on
    # the net behind it.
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

    clock_tree_synthesis -clk_nets [$net getName] -sink_clustering_size $reset_fanout \
        -buf_list $reset_tree_cells

    # The tree's cells and nets take the port's name and stay signals, so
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
                $inst rename ${port_name}_tree_$index
                $output rename ${port_name}_tree_net_$index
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
