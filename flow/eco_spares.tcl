# ===========================================================================
# eco_spares.tcl : metal-only change on the top's spare cells
# ===========================================================================

source flow/load.tcl
source $::env(ECO_CELLS)

set eco_name   $::env(ECO_NAME)
set eco_layers Metal2-Metal5
lassign [split $signal_layers -] bottom_layer top_layer

# Spare kinds as the floorplan names them
set spare_masters {
    inv   sg13g2_inv_2
    nand2 sg13g2_nand2_2
    nor2  sg13g2_nor2_2
    a21oi sg13g2_a21oi_1
    o21ai sg13g2_o21ai_1
    mux2  sg13g2_mux2_1
    xor2  sg13g2_xor2_1
    buf   sg13g2_buf_4
}

# ---------------------------------------------------------------------------
# Start
# ---------------------------------------------------------------------------

# Every instance's master and place, to prove at the end that the change
# is one of metal and vias alone.
set start_cells [dict create]
set instances   [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    dict set instances [plain_name [$inst getName]] $inst
}

proc find_iterm {path} {
    set pin  [file tail $path]
    set name [string range $path 0 end-[expr {[string length $pin] + 1}]]
    if {![dict exists $::instances $name]} {
        error "no instance $name"
    }
    set iterm [[dict get $::instances $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on $name"
    }
    return $iterm
}

proc existing_net {reference} {
    set net [[find_iterm [string range $reference 1 end]] getNet]
    if {$net eq "NULL"} {
        error "pin $reference is on no net"
    }
    return $net
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ---------------------------------------------------------------------------
# Existing pins of each cell
# ---------------------------------------------------------------------------

# A cell is drawn toward the drivers of the nets it reads and the loads it
# takes over. Cells wired only to other new cells follow those cells.
set cell_names {}
set pinned     [dict create]
foreach cell $eco_cells {
    set name [dict get $cell name]
    lappend cell_names $name
    dict set cells $name $cell
    set points {}
    dict for {pin source} [dict get $cell pins] {
        if {[string index $source 0] eq "@"} {
            set driver [[existing_net $source] getFirstOutput]
            if {$driver eq "NULL"} {
                error "net at $source has no driver"
            }
            lappend points [centre [$driver getInst]]
        } elseif {$source ni $cell_names} {
            error "$name reads $source before it is built"
        }
    }
    if {[dict exists $cell takes]} {
        foreach iterm [[existing_net [dict get $cell takes]] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend points [centre [$iterm getInst]]
            }
        }
    }
    if {[dict exists $cell loads]} {
        foreach pin [dict get $cell loads] {
            lappend points [centre [[find_iterm $pin] getInst]]
        }
    }
    dict set anchors $name $points

    # A cell on a long path is drawn to the instances it names instead.
    if {[dict exists $cell near]} {
        set points {}
        foreach near [dict get $cell near] {
            if {![dict exists $instances $near]} {
                error "$name is placed near $near, which does not exist"
            }
            lappend points [centre [dict get $instances $near]]
        }
        dict set pinned $name $points
    }
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

# Neighbours of each cell among the new cells, both ways
foreach name $cell_names {
    dict set neighbours $name {}
}
foreach name $cell_names {
    dict for {pin source} [dict get $cells $name pins] {
        if {[string index $source 0] ne "@" && $source ne $name} {
            dict lappend neighbours $name $source
            dict lappend neighbours $source $name
        }
    }
}

# Targets settle in a few rounds of averaging over existing pins and the
# targets of neighbouring new cells.
foreach name $cell_names {
    set points [dict get $anchors $name]
    dict set targets $name [expr {[llength $points] ? [mean_point $points] : ""}]
}
for {set round 0} {$round < 8} {incr round} {
    foreach name $cell_names {
        if {[dict exists $pinned $name]} {
            dict set targets $name [mean_point [dict get $pinned $name]]
            continue
        }
        set points [dict get $anchors $name]
        foreach other [lsort -unique [dict get $neighbours $name]] {
            if {[dict get $targets $other] ne ""} {
                lappend points [dict get $targets $other]
            }
        }
        if {[llength $points] > 0} {
            dict set targets $name [mean_point $points]
        }
    }
}

# ---------------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------------

# The nearest free spare of the kind, cell by cell in the listed order.
set free [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_c(\d+)_(\w+)_(\d+)$} [$inst getName] match cluster kind index]
        && [dict exists $spare_masters $kind]} {
        if {[[$inst getMaster] getName] ne [dict get $spare_masters $kind]} {
            error "spare [$inst getName] is a [[$inst getMaster] getName]"
        }
        dict lappend free $kind $inst
    }
}

foreach name $cell_names {
    set kind [dict get $cells $name kind]
    if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
        error "no free spare $kind for $name"
    }
    set target [dict get $targets $name]
    set best ""
    foreach inst [dict get $free $kind] {
        set gap [distance [centre $inst] $target]
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    dict set chosen $name $best
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
}

# ---------------------------------------------------------------------------
# Netlist change
# ---------------------------------------------------------------------------

# The router keeps its guides for the nets that stay, and routes again
# only the nets whose pins change. Those are guided on Metal2 to Metal5,
# while the detailed router keeps the level's full range, since with a
# lower top layer it routes anew every net that has wire above it.
set_routing_layers -signal $eco_layers
global_route -start_incremental

set touched   [dict create]
set held_nets {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

# Each spare leaves its tie cells, and its output gets a net of its own.
# Spares are held from repair by dont-touch, which is lifted while they are
# wired and set again after.
foreach name $cell_names {
    set inst [dict get $chosen $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            touch $net
            if {$net ne "NULL" && [$net isDoNotTouch]} {
                $net setDoNotTouch 0
                lappend held_nets $net
            }
            $iterm disconnect
        }
    }
    set output [output_iterm $inst]
    if {[$output getNet] ne "NULL"} {
        error "spare [$inst getName] drives [[$output getNet] getName]"
    }
    set net [odb::dbNet_create $block ${eco_name}_$name]
    $net setSigType SIGNAL
    $output connect $net
    dict set outputs $name $net
    touch $net
}

# Loads move before the inputs are wired, so that a cell keeps the net it
# inserts itself on. A cell takes every load of a net, or the load pins
# that it names.
foreach name $cell_names {
    set moving {}
    if {[dict exists $cells $name takes]} {
        set old [existing_net [dict get $cells $name takes]]
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                lappend moving $iterm
            }
        }
        if {[llength $moving] == 0} {
            error "$name takes [dict get $cells $name takes], which has no load"
        }
    }
    if {[dict exists $cells $name loads]} {
        foreach pin [dict get $cells $name loads] {
            set iterm [find_iterm $pin]
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                error "$name moves $pin, which is no connected input"
            }
            lappend moving $iterm
        }
    }
    foreach iterm $moving {
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect [dict get $outputs $name]
    }
}

foreach name $cell_names {
    set inst [dict get $chosen $name]
    dict for {pin source} [dict get $cells $name pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[$inst getName] has no pin $pin"
        }
        if {[string index $source 0] eq "@"} {
            set net [existing_net $source]
        } else {
            set net [dict get $outputs $source]
        }
        $iterm connect $net
        touch $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is left open"
        }
    }
    $inst setDoNotTouch 1
}
foreach net [lsort -unique $held_nets] {
    $net setDoNotTouch 1
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# A clock net must not be among the touched ones, since every clock net
# stays as it was.
dict for {net_name net} $touched {
    if {[$net getSigType] ne "SIGNAL"} {
        error "net $net_name is [$net getSigType]"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "eco $eco_name: [dict size $touched] nets rerouted"

detailed_route -output_drc $reports/${eco_name}_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# ---------------------------------------------------------------------------
# Frozen cells
# ---------------------------------------------------------------------------

set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        error "cell $name was added"
    }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        error "cell $name was moved or resized"
    }
    incr count
}
if {$count != [dict size $start_cells]} {
    error "[expr {[dict size $start_cells] - $count}] cells were removed"
}

save_stage $eco_name

# The rerouted nets stay on Metal5 and below, read back from the DEF.
set def_file [open $results/$eco_name.def]
set in_nets 0
set net_name ""
while {[gets $def_file line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        break
    } elseif {$in_nets && [regexp {^\s*- (\S+)} $line match name]} {
        set net_name $name
    } elseif {$in_nets && [dict exists $touched $net_name] && [regexp {TopMetal|TopVia} $line]} {
        error "net $net_name is routed above Metal5: [string trim $line]"
    }
}
close $def_file

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

# Spares used, by cluster, with the distance to the logic each one joins
set used [open $reports/${eco_name}_spares.tsv w]
puts $used [join {cluster instance cell x_um y_um distance_um joins} \t]
foreach name $cell_names {
    set inst [dict get $chosen $name]
    regexp {^spare_(c\d+)_} [$inst getName] match cluster
    lassign [centre $inst] x y
    set points [dict get $anchors $name]
    if {[llength $points] == 0} {
        foreach other [lsort -unique [dict get $neighbours $name]] {
            lappend points [centre [dict get $chosen $other]]
        }
    }
    puts $used [join [list $cluster [$inst getName] [[$inst getMaster] getName] \
                          [format %.3f [microns $x]] [format %.3f [microns $y]] \
                          [format %.1f [microns [distance [list $x $y] [mean_point $points]]]] \
                          ${eco_name}_$name] \t]
}
close $used

set rerouted [open $reports/${eco_name}_nets.txt w]
foreach net_name [lsort [dict keys $touched]] {
    puts $rerouted $net_name
}
close $rerouted

# Paths through each used spare: the worst setup path at the slow corner
# and the worst hold path at the fast one, endpoint by endpoint.
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $results/$eco_name.spef
write_verilog $results/$eco_name.v

set paths $reports/${eco_name}_paths.txt
close [open $paths w]
foreach name $cell_names {
    set inst   [dict get $chosen $name]
    set output [plain_name [$inst getName]]/[[[output_iterm $inst] getMTerm] getName]
    set note [open $paths a]
    puts $note "# $name, $output"
    close $note
    report_checks -through [get_pins $output] -path_delay max -scenes slow -format end -digits 3 >> $paths
    report_checks -through [get_pins $output] -path_delay min -scenes fast -format end -digits 3 >> $paths
}

set outputs_through [lmap name $cell_names {
    set inst [dict get $chosen $name]
    get_pins [plain_name [$inst getName]]/[[[output_iterm $inst] getMTerm] getName]
}]
report_checks -through $outputs_through -path_delay max -scenes slow -group_path_count 3 -digits 3 \
    > $reports/${eco_name}_worst.txt
report_checks -through $outputs_through -path_delay min -scenes fast -group_path_count 3 -digits 3 \
    >> $reports/${eco_name}_worst.txt
report_stage $eco_name
