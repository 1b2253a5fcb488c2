# ===========================================================================
# global_place.tcl : port buffers and timing-driven global placement
# ===========================================================================

source flow/load.tcl

set_routing_layers -signal $signal_layers

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# scan_en is held by case analysis, which the port buffering skips, so its
# port gets a buffer of its own; the tree behind it follows in repair.
if {[info exists output_port_buffer]} {
    buffer_ports -inputs
    buffer_ports -outputs -buffer_cell $output_port_buffer
} else {
    buffer_ports
}
insert_buffer -buffer_cell sg13g2_buf_4 -net scan_en -buffer_name scan_en_port -net_name scan_en_buffered

# Repair takes out a port buffer that gains it no time, and sign-off wants
# one at every port, so these are kept as placed here.
set port_buffers {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            lappend port_buffers [[$iterm getInst] getName]
        }
    }
}
set_dont_touch [lsort -unique $port_buffers]

# ---------------------------------------------------------------------------
# SRAM channels
# ---------------------------------------------------------------------------

# Registers that take an SRAM's read data straight from its pins, or drive
# its inputs straight from their Q, are held to the channel that the pins
# face, so that the long wires run behind these registers and not out of
# the SRAM, whose clock-to-output takes most of the cycle.
set scan_masters [dict values $scan_twins]
foreach sram [$block getInsts] {
    if {![string match $sram_pattern [[$sram getMaster] getName]]} {
        continue
    }
    set members {}
    set pin_y 0.0
    set pin_count 0
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$iterm getBBox]
        set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr pin_count
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {[[$inst getMaster] getName] ni $scan_masters} {
                continue
            }
            set pin [[$other getMTerm] getName]
            if {([$iterm isOutputSignal] && $pin eq "D") || (![$iterm isOutputSignal] && $pin eq "Q")} {
                lappend members $inst
            }
        }
    }
    if {$pin_count == 0 || [llength $members] == 0} {
        continue
    }

    set box  [$sram getBBox]
    set core [$block getCoreArea]
    set reach [expr {round($sram_channel * $dbu)}]
    if {$pin_y / $pin_count < ([$box yMin] + [$box yMax]) / 2.0} {
        set channel [list [$box xMin] [expr {max([$core yMin], [$box yMin] - $reach)}] [$box xMax] [$box yMin]]
    } else {
        set channel [list [$box xMin] [$box yMax] [$box xMax] [expr {min([$core yMax], [$box yMax] + $reach)}]]
    }
    set region [odb::dbRegion_create $block "[$sram getName]_channel"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$channel
    set group [odb::dbGroup_create $region "[$sram getName]_registers"]
    foreach inst [lsort -unique $members] {
        $group addInst $inst
    }
}

# ---------------------------------------------------------------------------
# Formatter strip
# ---------------------------------------------------------------------------

# The copy of q_k that qualifies fmtk_valid is held to the strip above
# partition k, so that it stays beside the formatter port and on the strip
# branch of the clock.
if {[info exists strip_pattern]} {
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $partition_master} {
            lappend partitions [$inst getName]
        }
    }
    foreach name [lsort -dictionary $partitions] k {0 1 2 3} {
        set box [[$block findInst $name] getBBox]
        set region [odb::dbRegion_create $block "strip_$k"]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [$box xMin] [$box yMax] [$box xMax] [[$block getCoreArea] yMax]
        set group [odb::dbGroup_create $region "strip_${k}_registers"]
        foreach inst [$block getInsts] {
            if {[string match [format $strip_pattern $k] [string map {\\ {}} [$inst getName]]]} {
                $group addInst $inst
            }
        }
    }
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Buffers that timing-driven placement adds would join the channel groups
# and be held to a channel of another SRAM, so placement keeps the netlist,
# and the groups go once the registers stand in their channels. Repair
# follows in detailed placement.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_stage global_placed
check_constrained
save_stage global_placed
