# ===========================================================================
# flat_timing.tcl : worst paths of the flat row, one mode and corner
# ===========================================================================

source scripts/flat_load.tcl

set result [open $::env(RESULT) w]
puts $result "# [stage_label], mode $mode"
puts $result [join {class check slack_ns endpoint startpoint} \t]

proc ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

# ---------------------------------------------------------------------------
# Ends of paths by level
# ---------------------------------------------------------------------------

# Registers and SRAMs by level. The regional gates belong to the top and
# end their enable paths there.
set gate_cell $::env(GATE_CELL)
set gates [get_cells -filter "ref_name == $gate_cell" *]
if {[llength $gates] == 0} {
    puts "ERROR: no regional gate ($gate_cell) in $::env(TOP)"
    exit 1
}

set cells [dict create top $gates]
foreach inst $partitions {
    dict set cells $inst {}
}
foreach inst [all_registers -cells] {
    dict lappend cells [level_of [get_full_name $inst]] $inst
}
set inputs  [all_inputs]
set outputs [all_outputs]

# ---------------------------------------------------------------------------
# Worst path of each class
# ---------------------------------------------------------------------------

proc worst {class from to} {
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -from $from -to $to -path_delay $delay \
                      -group_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} {
            puts $::result [join [list $class $check none - -] \t]
            continue
        }
        set end [lindex $ends 0]
        set start [[[$end path] start_path] pin]
        puts $::result [join [list $class $check [ns [$end slack]] \
                                  [get_full_name [$end pin]] [get_full_name $start]] \t]
    }
}

set others [concat {*}[lmap inst $partitions {dict get $cells $inst}]]
worst top [concat [dict get $cells top] $inputs] [concat [dict get $cells top] $outputs]
foreach inst $partitions {
    set own [dict get $cells $inst]
    worst "partition $inst" $own $own
}
worst "partition to top" $others [concat [dict get $cells top] $outputs]
worst "top to partition" [concat [dict get $cells top] $inputs] $others
foreach inst $partitions {
    set rest [concat {*}[lmap other $partitions {
        if {$other eq $inst} continue
        dict get $cells $other
    }]]
    worst "partition $inst to another" [dict get $cells $inst] $rest
}

# ---------------------------------------------------------------------------
# Regional gate enables
# ---------------------------------------------------------------------------

# Each enable must be timed as a plain one-cycle clk_seq path. A false path
# leaves it unconstrained, a max delay marks it as a path delay, and a
# multicycle path moves its capture edge, so each of these is reported.
set period [expr {[get_property [get_clocks clk_seq] period] * 1e-9}]
foreach gate [lsort [lmap inst $gates {get_full_name $inst}]] {
    set pin [get_pins $gate/GATE]
    foreach {check delay cycles} {setup max 1 hold min 0} {
        set ends [find_timing_paths -to $pin -path_delay $delay]
        if {[llength $ends] == 0} {
            puts $result [join [list "gate $gate" $check none [get_full_name $pin] "unconstrained"] \t]
            continue
        }
        set end [lindex $ends 0]
        set start [get_full_name [[[$end path] start_path] pin]]
        set edge [expr {[$end data_required_time] - [$end target_clk_delay]}]
        set found [expr {round($edge / $period)}]
        if {[$end is_path_delay]} {
            set note "exception: path delay"
        } elseif {$found != $cycles} {
            set note "exception: capture $found cycles after launch"
        } elseif {[get_full_name [$end target_clk]] ne "clk_seq"} {
            set note "exception: captured by [get_full_name [$end target_clk]]"
        } else {
            set note $start
        }
        puts $result [join [list "gate $gate" $check [ns [$end slack]] [get_full_name $pin] $note] \t]
    }
}

close $result
