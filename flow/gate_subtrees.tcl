# ===========================================================================
# gate_subtrees.tcl : local clock gates, their copies and delays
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

# A local gate with more registers than a cluster, or with registers
# further apart than a span, is copied, so that each copy drives a cluster
# of them nearby with no tree behind it. Its registers are split in halves
# across their longer extent until each part fits, and each part gets a
# copy of the gate at its centre, on the same clock, enable and test
# enable.
proc split_part {pins size span} {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($::dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
    if {[llength $pins] == 1 || ([llength $pins] <= $size && max($width, $height) <= $span)} {
        return [list $pins]
    }
    set key [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap pin $pins {
        list $pin [lindex [[$pin getInst] getLocation] $key]
    }]]
    set half [expr {[llength $sorted] / 2}]
    set low  [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}]
    set high [lmap item [lrange $sorted $half end] {lindex $item 0}]
    return [concat [split_part $low $size $span] [split_part $high $size $span]]
}

proc split_local_gates {size span {regional {}}} {
    set copies 0
    set split {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $::local_gate_cell || [$inst getName] in $regional} {
            continue
        }
        set output [[$inst findITerm GCLK] getNet]
        set pins {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pins $iterm
            }
        }
        set parts [split_part $pins $size $span]
        if {[llength $parts] == 1} {
            continue
        }
        lappend split [$inst getName]
        set index 0
        foreach part $parts {
            if {$index == 0} {
                set gate $inst
            } else {
                set gate [odb::dbInst_create $::block [$inst getMaster] [$inst getName]_copy$index]
                foreach term {CLK GATE SCE} {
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
            set sum_x 0
            set sum_y 0
            foreach pin $part {
                lassign [[$pin getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            $gate setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
            $gate setPlacementStatus PLACED
            incr index
        }
    }
    return [list $split $copies]
}
