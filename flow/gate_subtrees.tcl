# ===========================================================================
# gate_subtrees.tcl : local clock gates, their copies and subtrees
# ===========================================================================

# A local gate's clock arrives ahead of its registers by the gate and the
# buffers behind it, and the gate's enable must settle in that much less.
# The report gives, for every gate that is not a regional one (those named
# in regional), the time from its clock pin to the latest register behind
# it, late at the slow corner, and returns how many exceed the limit. With
# no limit it counts none over.
proc report_gate_subtrees {file {limit {}} {regional {}}} {
    set out [open $file w]
    puts $out [format "%-60s %5s %8s %8s" "local clock gate" "regs" "gate ns" "max ns"]
    set over 0
    set count 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $::local_gate_cell} {
            continue
        }
        set name [$inst getName]
        if {$name in $regional} {
            continue
        }
        set output [[$inst findITerm GCLK] getNet]
        set pins [tree_leaves $output]
        if {[llength $pins] == 0} {
            close $out
            error "local clock gate $name drives no register"
        }
        set start [get_property [get_pins $name/CLK] arrival_max_rise]
        set latest 0.0
        foreach pin $pins {
            set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise] - $start)}]
        }
        set mark ""
        if {$limit ne "" && $latest > $limit} {
            incr over
            set mark "  over $limit"
        }
        incr count
        puts $out [format "%-60s %5d %8.3f %8.3f%s" $name [llength $pins] $start $latest $mark]
    }
    if {$limit eq ""} {
        puts $out [format "%d local gates" $count]
    } else {
        puts $out [format "%d local gates, %d over %.2f ns" $count $over $limit]
    }
    close $out
    return $over
}

# ---------------------------------------------------------------------------
# Gates and leaves
# ---------------------------------------------------------------------------

proc local_gates {regional} {
    set gates {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $::local_gate_cell && [$inst getName] ni $regional} {
            lappend gates $inst
        }
    }
    return $gates
}

# Register clock pins behind a net that no local gate stands in front of.
proc ungated_leaves {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {$output ne "NULL" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend leaves {*}[ungated_leaves [$output getNet]]
        } elseif {[[$inst getMaster] getName] ne $::local_gate_cell} {
            lappend leaves "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $leaves
}

# Local gates that a net reaches through buffers alone.
proc tree_gates {net} {
    set gates {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {$output ne "NULL" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend gates {*}[tree_gates [$output getNet]]
        } elseif {[[$inst getMaster] getName] eq $::local_gate_cell} {
            lappend gates $inst
        }
    }
    return $gates
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

proc center_of {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Each local gate stands among its own registers, where its subtree
# starts. Placement leaves many of them by the logic of their enable
# instead (run r20: the host egress entries' gates 700 to 1,300 um from
# their registers), and the enable has the slack for the way back.
proc place_gates_by_registers {gates} {
    foreach gate $gates {
        set registers {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend registers [$iterm getInst]
            }
        }
        if {[llength $registers] > 0} {
            $gate setLocation {*}[center_of $registers]
            $gate setPlacementStatus PLACED
        }
    }
}

# ---------------------------------------------------------------------------
# Copies by region
# ---------------------------------------------------------------------------

# A clk_seq gate whose registers lie nearer to different trunk points is
# copied once for each point, and each copy takes its own registers and
# that point's local tap. A part of fewer than least registers joins the
# part of the nearest point that has enough. local_taps maps each point's
# x to its local tap net. Returns the gates copied and the copies added.
proc copy_gates_by_region {gates local_taps least} {
    set points [lsort -real [dict keys $local_taps]]
    set copied {}
    set copies 0
    foreach inst $gates {
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || [lsearch -exact [dict values $local_taps] $clock] < 0} {
            continue
        }
        set output [[$inst findITerm GCLK] getNet]
        set parts [dict create]
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            set x [expr {double($x) / $::dbu}]
            set nearest [lindex $points 0]
            foreach point $points {
                if {abs($point - $x) < abs($nearest - $x)} {
                    set nearest $point
                }
            }
            dict lappend parts $nearest $iterm
        }
        set large {}
        dict for {point part} $parts {
            if {[llength $part] >= $least} {
                lappend large $point
            }
        }
        if {[llength $large] <= 1} {
            continue
        }
        foreach point [dict keys $parts] {
            if {$point in $large} {
                continue
            }
            set home [lindex $large 0]
            foreach other $large {
                if {abs($other - $point) < abs($home - $point)} {
                    set home $other
                }
            }
            dict lappend parts $home {*}[dict get $parts $point]
            dict unset parts $point
        }

        lappend copied [$inst getName]
        set index 0
        foreach point [lsort -real [dict keys $parts]] {
            set part [dict get $parts $point]
            if {$index == 0} {
                set gate $inst
                [$gate findITerm CLK] disconnect
            } else {
                set gate [odb::dbInst_create $::block [$inst getMaster] [$inst getName]_copy$index]
                foreach term {GATE SCE} {
                    [$gate findITerm $term] connect [[$inst findITerm $term] getNet]
                }
                set net [odb::dbNet_create $::block [$output getName]_copy$index]
                $net setSigType CLOCK
                [$gate findITerm GCLK] connect $net
                foreach pin $part {
                    $pin disconnect
                    $pin connect $net
                }
                incr copies
            }
            [$gate findITerm CLK] connect [dict get $local_taps $point]
            $gate setLocation {*}[center_of [lmap pin $part {$pin getInst}]]
            $gate setPlacementStatus PLACED
            incr index
        }
    }
    return [list $copied $copies]
}

# ---------------------------------------------------------------------------
# Padding
# ---------------------------------------------------------------------------

# Delay still owed to a gate, so that the mean of its registers reaches
# the target.
proc gate_shortfall {gate target} {
    return [expr {$target - [mean_arrival [tree_leaves [[$gate findITerm GCLK] getNet]]]}]
}

# Buffers go after a driver, or in front of one clock pin, one at a time
# until the shortfall is within half a step.
proc pad_clock {where shortfall_command step limit name} {
    set added {}
    while {[{*}$shortfall_command] > $step / 2.0 && [llength $added] < $limit} {
        if {[lindex $where 0] eq "after"} {
            set driver [lindex $where 1]
            lassign [[$driver getInst] getLocation] x y
            set buffer [insert_buffer -buffer_cell $::balance_cell -net [[$driver getNet] getName] \
                            -location [list [microns $x] [microns $y]] -buffer_name $name]
            set where [list after [[$::block findInst [get_full_name $buffer]] findITerm X]]
        } else {
            set pin [lindex $where 1]
            lassign [[$::block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]] getLocation] x y
            set buffer [insert_buffer -buffer_cell $::balance_cell -load_pins [list $pin] \
                            -location [list [microns $x] [microns $y]] -buffer_name $name]
        }
        lappend added [get_full_name $buffer]
        detailed_placement
        estimate_parasitics -placement
    }
    return $added
}

# The gates behind one branch are brought to the target together by
# buffers after the branch's driver, as far as the earliest need allows,
# and then each gate by buffers in front of its clock pin.
proc balance_gates {branch target log} {
    set gates [tree_gates $branch]
    if {[llength $gates] == 0} {
        return {}
    }
    set driver [driver_of $branch]
    set name [[$driver getInst] getName]
    set least_shortfall [list apply {{gates target} {
        tcl::mathfunc::min {*}[lmap gate $gates {gate_shortfall $gate $target}]
    }} $gates $target]
    set before [{*}$least_shortfall]
    set added [pad_clock [list after $driver] $least_shortfall $::balance_step $::balance_limit ${name}_delay]
    puts $log [format "%-32s %3d gates %8.3f ns short, %2d buffers" $name [llength $gates] $before [llength $added]]
    foreach gate $gates {
        set pin "[$gate getName]/CLK"
        set shortfall [list gate_shortfall $gate $target]
        set before [{*}$shortfall]
        set padded [pad_clock [list before $pin] $shortfall $::balance_step $::balance_limit clock_delay]
        lappend added {*}$padded
        puts $log [format "  %-60s %8.3f -> %8.3f ns short, %2d buffers" [$gate getName] $before [{*}$shortfall] \
                       [llength $padded]]
    }
    return $added
}

# ---------------------------------------------------------------------------
# Fanout
# ---------------------------------------------------------------------------

# The tree builder leaves a net of ten sinks or fewer without a tree, so a
# tap with nine or ten gates drives them all. Such a net's loads are split
# by x into groups of at most limit, each behind a buffer of its own.
# Returns the buffers added.
proc split_wide_clock_nets {limit cell} {
    set added {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
            }
        }
        if {[llength $loads] <= $limit} {
            continue
        }
        set loads [lsort -integer -index 1 $loads]
        set groups [expr {int(ceil([llength $loads] / double($limit)))}]
        set size [expr {int(ceil([llength $loads] / double($groups)))}]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set group [lrange $loads $first [expr {$first + $size - 1}]]
            set sum_x 0
            set sum_y 0
            foreach load $group {
                incr sum_x [lindex $load 1]
                incr sum_y [lindex $load 2]
            }
            set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap load $group {lindex $load 0}]] \
                            -location [list [microns [expr {$sum_x / [llength $group]}]] \
                                           [microns [expr {$sum_y / [llength $group]}]]] \
                            -buffer_name [$net getName]_split]
            lappend added [get_full_name $buffer]
        }
    }
    return $added
}
