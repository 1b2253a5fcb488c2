# ===========================================================================
# scan_stitch.tcl : scan chains by clock and location
# ===========================================================================

source flow/load.tcl

# ---------------------------------------------------------------------------
# Flops by clock
# ---------------------------------------------------------------------------

# Spare flops are tied off and join no chain.
set scan_masters [dict values $scan_twins]
set flops_by_clock {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters || [string match $spare_prefix* [$inst getName]]} {
        continue
    }
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1} {
        error "[$inst getName] is reached by [llength $clocks] clocks"
    }
    lassign [$inst getLocation] x y
    dict lappend flops_by_clock [get_full_name $clocks] [list $inst $x $y]
}

# ---------------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------------

# The flops of a clock are cut into strips of equal count from left to
# right, one a chain. A chain runs up the left half of its strip and down
# the right half, so that both of its ends lie near the bottom edge, where
# the scan ports are.
proc chain_orders {flops count} {
    set by_x [lsort -integer -index 1 $flops]
    set size [expr {int(ceil(double([llength $by_x]) / $count))}]
    set orders {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set strip [lrange $by_x [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        set half  [expr {[llength $strip] / 2}]
        set up    [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set down  [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
        lappend orders [lmap flop [concat $up $down] {lindex $flop 0}]
    }
    return $orders
}

# A chain must not end on the first stage of a synchronizer, so the last
# flop that is no such stage moves to the end.
proc move_off_end {order} {
    set last [expr {[llength $order] - 1}]
    set index $last
    while {$index >= 0 && [is_first_stage [lindex $order $index]]} {
        incr index -1
    }
    if {$index < 0 || $index == $last} {
        return $order
    }
    set flop [lindex $order $index]
    return [concat [lreplace $order $index $index] [list $flop]]
}

proc is_first_stage {inst} {
    foreach pattern $::synchronizer_first_stages {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

proc port_net {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_scan_q]
        $q connect $net
    }
    return $net
}

# The RTL ties each scan output low. That driver goes, and a buffer beside
# the port joins it to its chain, as a buffer joins every other port.
proc free_output_port {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$driver getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $driver
            }
        }
    }
}

proc port_buffer {port_name input output} {
    set name "[string map {[ _ ] {}} $port_name]_buffer"
    set buffer [odb::dbInst_create $::block [$::db findMaster $::scan_port_buffer] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    set box [[$::block findBTerm $port_name] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend ::port_buffers $name
    return $buffer
}

# Repair takes out buffers that gain it no time, and a scan port would then
# meet its flop directly. The port buffers are therefore kept.
set port_buffers {}

set log [open $reports/scan_chains.txt w]
puts $log [format "%-6s %-10s %6s  %-30s %s" chain clock flops first last]
foreach entry $scan_chains {
    lassign $entry clock chains
    if {![dict exists $flops_by_clock $clock]} {
        error "no scan flop on clock $clock"
    }
    set orders [chain_orders [dict get $flops_by_clock $clock] [llength $chains]]
    foreach chain $chains order $orders {
        set order [move_off_end $order]

        set in_port "scan_in\[$chain\]"
        set head [odb::dbNet_create $block scan_head_$chain]
        port_buffer $in_port [port_net $in_port] $head
        set previous $head
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            set previous [output_net $inst]
        }

        set out_port "scan_out\[$chain\]"
        set out [port_net $out_port]
        free_output_port $out
        port_buffer $out_port $previous $out

        puts $log [format "%-6d %-10s %6d  %-30s %s" $chain $clock [llength $order] \
                       [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
}
close $log
set_dont_touch $port_buffers

check_constrained
write_verilog $results/stitched.v
save_stage stitched
