# ===========================================================================
# clock_tree_seq_domain.tcl : partition clock tree
# ===========================================================================

source flow/load.tcl

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Formatter registers off the tree
# ---------------------------------------------------------------------------

# The registers that drive the formatter outputs sit on clk_seq directly.
set root_net [[$block findBTerm clk_seq] getNet]
set formatter_pins {}
foreach start [get_fanin -to [get_ports $formatter_ports] -flat -startpoints_only] {
    if {![get_property $start is_register_clock]} {
        continue
    }
    set name [get_full_name $start]
    set iterm [$block findITerm [plain_name $name]]
    if {$iterm eq "NULL" || [$iterm getNet] ne $root_net} {
        error "formatter register clock $name is not on clk_seq"
    }
    lappend formatter_pins $iterm
}
if {[llength $formatter_pins] == 0} {
    error "no register drives $formatter_ports"
}
foreach iterm $formatter_pins {
    $iterm disconnect
}

# ---------------------------------------------------------------------------
# Main tree
# ---------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on the tree too, so clusters stay at 8.
# The tree is built without looking at the data paths. Left to spend skew
# on them, it hung 383 single-sink delay buffers on the late endpoints of
# run r19 (1,448 buffers where a balanced tree takes 864, and 14.3 mW of
# tree power against 8.7 mW in run r17). Repair closes those paths for
# less.
clock_tree_synthesis -sink_clustering_size $tree_cluster_size -max_skew $tree_skew \
    -buf_list $tree_buffers -no_timing
detailed_placement
estimate_parasitics -placement

set leaf_mean [mean_arrival [tree_leaves $root_net]]

# ---------------------------------------------------------------------------
# Formatter branch
# ---------------------------------------------------------------------------

# The tree builder balances any buffer on a clock net with the registers
# behind the local gates, so the branch gets its own tree once the main
# tree stands, from a buffer beside the clock pin.
set pin_box [[lindex [[$block findBTerm clk_seq] getBPins] 0] getBBox]
set branch [odb::dbInst_create $block [$db findMaster $formatter_root_cell] clk_seq_formatter_root]
$branch setLocation [$pin_box xMin] [$pin_box yMax]
$branch setPlacementStatus PLACED
set branch_net [odb::dbNet_create $block clk_seq_formatter]
$branch_net setSigType CLOCK
[$branch findITerm A] connect $root_net
[$branch findITerm X] connect $branch_net
foreach iterm $formatter_pins {
    $iterm connect $branch_net
}
detailed_placement
estimate_parasitics -placement

clock_tree_synthesis -clk_nets [$branch_net getName] -sink_clustering_size $tree_cluster_size \
    -max_skew $tree_skew -buf_list $formatter_tree_buffers -no_timing
detailed_placement
estimate_parasitics -placement

# Delay buffers go in front of the branch tree's first buffer, one at a
# time, until the branch is within half a step of its lead before the main
# leaves. Beside the pin they would drive the long wire up to that buffer
# and take twice the step.
set formatter_leaves [lmap iterm $formatter_pins {
    format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
}]
set target [expr {$leaf_mean - $formatter_lead}]
set before [mean_arrival $formatter_leaves]
set pads {}
set net $branch_net
while {$target - [mean_arrival $formatter_leaves] > $formatter_pad_step / 2.0
       && [llength $pads] < $formatter_pad_limit} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set load $iterm
        }
    }
    lassign [[$load getInst] getLocation] x y
    set buffer [insert_buffer -buffer_cell $formatter_pad_cell -net [$net getName] \
                    -location [list [microns $x] [microns $y]] -buffer_name clk_seq_formatter_delay]
    lappend pads [get_full_name $buffer]
    set net [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
    detailed_placement
    estimate_parasitics -placement
}
set_dont_touch [concat [$branch getName] $pads]

set arrivals [lmap pin $formatter_leaves {get_property [get_pins $pin] arrival_max_rise}]
set log [open $reports/cts.formatter.txt w]
puts $log [format "%-26s %8.3f ns" "main leaves, mean" $leaf_mean]
puts $log [format "%-26s %8.3f ns" "formatter target" $target]
puts $log [format "%-26s %8.3f ns" "branch before delay" $before]
puts $log [format "%-26s %8d" "delay buffers" [llength $pads]]
puts $log [format "%-26s %8.3f %8.3f %8.3f ns" "formatter min mean max" [tcl::mathfunc::min {*}$arrivals] \
               [mean_arrival $formatter_leaves] [tcl::mathfunc::max {*}$arrivals]]
puts $log [format "%-26s %8d" "formatter registers" [llength $formatter_leaves]]
close $log

check_placement
estimate_parasitics -placement
report_tree cts

# ---------------------------------------------------------------------------
# Local gates
# ---------------------------------------------------------------------------

source flow/gate_subtrees.tcl
report_gate_subtrees $reports/cts.gates.txt
save_stage cts
