# ===========================================================================
# clock_tree_olesno_seq.tcl : leaf trees of the top, balanced to the partitions
# ===========================================================================

source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Local gates and their copies
# ---------------------------------------------------------------------------

source flow/gate_subtrees.tcl
set regional [lmap inst [regional_gates] {$inst getName}]

# Each trunk point has a local tap for the clk_seq gates nearest to it.
set tap_nets   {}
set local_taps [dict create]
foreach net [$block getNets] {
    if {[string match clk_seq_trunk_tap* [$net getName]]} {
        lappend tap_nets [$net getName]
    } elseif {[string match clk_seq_trunk_local* [$net getName]]} {
        lassign [[[driver_of $net] getInst] getLocation] x y
        dict set local_taps [microns $x] $net
    }
}
set tap_nets [lsort $tap_nets]

lassign [copy_gates_by_region [local_gates $regional] $local_taps $gate_copy_least] copied copies
puts "local clock gates: [llength $copied] copied, $copies copies added"
detailed_placement

# clk_host and clk_sync split at their port into a branch for the gates
# and one for the other registers, so that either can be delayed.
set branch_nets [dict create]
foreach clock {clk_host clk_sync} {
    set gate_pins {}
    set register_pins {}
    foreach iterm [[$block findNet $clock] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[[[$iterm getInst] getMaster] getName] eq $local_gate_cell} {
            lappend gate_pins $pin
        } else {
            lappend register_pins $pin
        }
    }
    if {[llength $gate_pins] == 0} {
        continue
    }
    set box [[$block findBTerm $clock] getBBox]
    foreach part {gates registers} pins [list $gate_pins $register_pins] {
        set buffer [insert_buffer -buffer_cell $tap_cell -load_pins [get_pins $pins] \
                        -location [list [microns [$box xMax]] [microns [$box yMin]]] \
                        -buffer_name ${clock}_$part -net_name ${clock}_$part]
        dict set branch_nets $clock $part [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
    }
}
detailed_placement

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

# The subtree behind each local gate is built first, on the gate's own
# registers, and then the trees of the taps, the branches and the other
# two clocks, so that the drawn trunk stays. Gates hang on local taps and
# branches apart from the ungated leaves, because the tree builder does
# not balance one tap against another.
set gate_nets [lmap gate [local_gates $regional] {[[$gate findITerm GCLK] getNet] getName}]
clock_tree_synthesis -clk_nets $gate_nets \
    -sink_clustering_size $tree_cluster_size -max_skew $tree_skew -buf_list $tree_buffers
detailed_placement

# The gates hang on trees of their own, built as if every gate were a
# register, so that the kit's fanout limit of 8 holds there too. Left to
# count each gate's subtree, the tree builder hung the slowest gates on
# the tap itself (first try of release 1.3: 10 gates on one local tap),
# and the gates are balanced below by padding instead.
set local_nets {}
foreach net [dict values $local_taps] {
    if {[llength [tree_gates $net]] > 0} {
        lappend local_nets [$net getName]
    }
}
set local_nets [lsort $local_nets]
set gate_branches     {}
set register_branches {}
dict for {clock parts} $branch_nets {
    lappend gate_branches     [[dict get $parts gates] getName]
    lappend register_branches [[dict get $parts registers] getName]
}
clock_tree_synthesis -clk_nets [concat $local_nets $gate_branches] -no_insertion_delay \
    -sink_clustering_size $tree_cluster_size -max_skew $tree_skew -buf_list $tree_buffers
detailed_placement

set other_clocks {}
foreach clock {clk_host clk_sync} {
    if {![dict exists $branch_nets $clock]} {
        lappend other_clocks $clock
    }
}
clock_tree_synthesis -clk_nets [concat $tap_nets $register_branches $other_clocks] \
    -sink_clustering_size $tree_cluster_size -max_skew $tree_skew -buf_list $tree_buffers

# The middle point's local tap had ten gates and no tree in run r21, and
# the padding buffer behind it drove all ten against the fanout limit of 8.
set split [split_wide_clock_nets $tree_cluster_size $tap_cell]
puts "clock nets split: [llength $split] buffers"
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Balance to the partition leaves
# ---------------------------------------------------------------------------

# The partition's views give the mean delay of its own tree, from its
# clk_seq pin to its registers, beside the slow timing view. The view
# itself holds only the earliest and latest, and the earliest is the
# formatter branch.
proc view_latency {} {
    foreach lib $::env(MACRO_LIBS) {
        if {[string match *$::partition_master* [file tail $lib]]} {
            set file [open [file rootname $lib].latency]
            lassign [gets $file] clock mean count
            close $file
            if {$clock ne "clk_seq" || ![string is double -strict $mean] || $count < 1} {
                error "unreadable latency of $::partition_master beside $lib"
            }
            return $mean
        }
    }
    error "no timing view of $::partition_master"
}

set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partition_pins "[$inst getName]/clk_seq"
    }
}
set partition_target [expr {[mean_arrival $partition_pins] + [view_latency]}]
set target [expr {$partition_target - $tap_lead}]

# Each tap that comes early gets buffers behind its driver until its
# ungated leaves are within half a step of the partition leaves, less a
# lead. Each gate is brought to the same target, its own delay and that
# of its subtree counted.
set balance_buffers {}
set log [open $reports/balance.txt w]
puts $log [format "%-22s %8.3f ns" "partition leaf target" $partition_target]
puts $log [format "%-22s %8.3f ns" "tap target" $target]
foreach tap_net $tap_nets {
    set net    [$block findNet $tap_net]
    set leaves [ungated_leaves $net]
    set before [mean_arrival $leaves]
    set driver [driver_of $net]
    set added  [pad_clock [list after $driver] [list apply {{leaves target} {
        expr {$target - [mean_arrival $leaves]}
    }} $leaves $target] $balance_step $balance_limit [[$driver getInst] getName]_delay]
    lappend balance_buffers {*}$added
    puts $log [format "%-22s %6d leaves %8.3f -> %8.3f ns, %2d buffers" [[$driver getInst] getName] \
                   [llength $leaves] $before [mean_arrival $leaves] [llength $added]]
}
foreach tap_net $local_nets {
    lappend balance_buffers {*}[balance_gates [$block findNet $tap_net] $target $log]
}

# On clk_host and clk_sync both branches are brought to the later of the
# ungated registers' mean and the latest gate with its subtree.
dict for {clock parts} $branch_nets {
    set registers [ungated_leaves [dict get $parts registers]]
    set clock_target [tcl::mathfunc::max [mean_arrival $registers] \
                          {*}[lmap gate [tree_gates [dict get $parts gates]] {
                              mean_arrival [tree_leaves [[$gate findITerm GCLK] getNet]]
                          }]]
    puts $log [format "%-22s %8.3f ns" "$clock target" $clock_target]
    set driver [driver_of [dict get $parts registers]]
    set before [mean_arrival $registers]
    set added  [pad_clock [list after $driver] [list apply {{leaves target} {
        expr {$target - [mean_arrival $leaves]}
    }} $registers $clock_target] $balance_step $balance_limit [[$driver getInst] getName]_delay]
    lappend balance_buffers {*}$added
    puts $log [format "%-22s %6d leaves %8.3f -> %8.3f ns, %2d buffers" [[$driver getInst] getName] \
                   [llength $registers] $before [mean_arrival $registers] [llength $added]]
    lappend balance_buffers {*}[balance_gates [dict get $parts gates] $clock_target $log]
}

# The strip copies of q_k come a set lead before the partition leaves.
set strip_target [expr {min($partition_target - $strip_lead, $strip_cap)}]
puts $log [format "%-22s %8.3f ns" "strip target" $strip_target]
lappend balance_buffers {*}[balance_strips $strip_target $log]
close $log
if {[llength $balance_buffers] > 0} {
    set_dont_touch $balance_buffers
}

check_placement
estimate_parasitics -placement
report_tree cts

report_gate_subtrees $reports/cts.gates.txt {} $regional
save_stage cts
