# ===========================================================================
# reset_tree.tcl : depth, fanout and arrivals of the partition reset tree
# ===========================================================================

foreach name {NETLIST SPEF LIBS SDC LEVEL PORT RESULT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 1
    }
}

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ---------------------------------------------------------------------------
# Tree by level
# ---------------------------------------------------------------------------

# A level is a stage of buffers below the port, and a load is a pin that
# is not a buffer input.
set level_nets [list [get_nets $::env(PORT)]]
set levels {}
set loads {}
while {[llength $level_nets] > 0} {
    set next {}
    set fanouts {}
    foreach net $level_nets {
        set fanout 0
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            incr fanout
            set cell [get_cells -of_objects $pin]
            if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
                lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } else {
                lappend loads $pin
            }
        }
        lappend fanouts $fanout
    }
    lappend levels [list [llength $level_nets] [tcl::mathfunc::min {*}$fanouts] [tcl::mathfunc::max {*}$fanouts]]
    set level_nets $next
}
if {[llength $loads] == 0} {
    puts "ERROR: no loads behind $::env(PORT)"
    exit 1
}

set result [open $::env(RESULT) w]
puts $result [format "%-8s %8s %8s %8s" level nets fanout_min fanout_max]
set index 0
foreach level $levels {
    puts $result [format "%-8d %8d %8d %8d" $index {*}$level]
    incr index
}

# ---------------------------------------------------------------------------
# Arrivals at the loads
# ---------------------------------------------------------------------------

set arrivals [lmap pin $loads {get_property $pin arrival_max_rise}]
set sum 0.0
foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
}
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest   [tcl::mathfunc::max {*}$arrivals]
puts $result [format "loads %d, depth %d buffers below the port" [llength $loads] [expr {[llength $levels] - 1}]]
puts $result [format "arrival at the loads, late, from the clock edge: min %.3f mean %.3f max %.3f ns, spread %.3f ns" \
                  $earliest [expr {$sum / [llength $arrivals]}] $latest [expr {$latest - $earliest}]]
set worst [lindex [lsort -real [lmap pin $loads {get_property $pin slack_max_rise}]] 0]
puts $result [format "worst recovery slack at the loads %.3f ns" $worst]
close $result
