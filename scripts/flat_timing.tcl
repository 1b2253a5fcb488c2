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
# end their enable paths there. Local clock gates use the same cell, so the
# regional gates are found by instance path, gate k for partition k.
if {![info exists ::env(GATE_PATTERN)] || $::env(GATE_PATTERN) eq ""} {
    puts "ERROR: GATE_PATTERN is not set"
    exit 1
}
set gates {}
for {set k 0} {$k < [llength $partitions]} {incr k} {
    set path [format $::env(GATE_PATTERN) $k]
    set gate [get_cells -quiet $path]
    if {[llength $gate] != 1} {
        puts "ERROR: no regional gate $path in $::env(TOP)"
        exit 1
    }
    lappend gates $gate
}

set cells [dict create top $gates]
foreach inst $partitions {
    dict set cells $inst {}
}
set top_registers {}
foreach inst [all_registers -cells] {
    if {[is_spare [get_full_name $inst]]} {
        continue
    }
    set level [level_of [get_full_name $inst]]
    dict lappend cells $level $inst
    if {$level eq "top"} {
        lappend top_registers $inst
    }
}
set inputs  [all_inputs]
set outputs [all_outputs]

# ---------------------------------------------------------------------------
# Worst path of each class
# ---------------------------------------------------------------------------

# The worst path over several searches, each a list of options of
# find_timing_paths. A search frees the paths of the one before, so each
# is read into plain values at once.
proc worst_of {class searches} {
    foreach {check delay} {setup max hold min} {
        set found {}
        foreach search $searches {
            set ends [find_timing_paths {*}$search -path_delay $delay -group_path_count 1 -sort_by_slack]
            if {[llength $ends] == 0} {
                continue
            }
            set end [lindex $ends 0]
            if {$found eq "" || [$end slack] < [lindex $found 0]} {
                set found [list [$end slack] [get_full_name [$end pin]] \
                               [get_full_name [[[$end path] start_path] pin]]]
            }
        }
        if {$found eq ""} {
            puts $::result [join [list $class $check none - -] \t]
            continue
        }
        lassign $found slack endpoint start
        puts $::result [join [list $class $check [ns $slack] $endpoint $start] \t]
    }
}

proc worst {class from to} {
    worst_of $class [list [list -from $from -to $to]]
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
foreach gate [lmap inst $gates {get_full_name $inst}] {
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

# ---------------------------------------------------------------------------
# Port groups
# ---------------------------------------------------------------------------

# Top ports by the group their name gives, the formatter outputs by domain
set port_groups [dict create]
foreach port [concat $inputs $outputs] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[regexp {^fmt(\d+)_} $name -> domain]} {
        if {$direction eq "output"} {
            set group "formatter outputs fmt$domain"
        } else {
            set group "formatter inputs"
        }
    } elseif {[regexp {^(host|sync|scan)_} $name -> prefix]} {
        set group [dict get {host "host link" sync "sync bus" scan scan} $prefix]
    } else {
        continue
    }
    dict lappend port_groups $group $direction $port
}

# Paths leave a group's inputs and end at its outputs.
proc port_searches {group} {
    set searches {}
    if {![dict exists $::port_groups $group]} {
        return $searches
    }
    set by_direction [dict create]
    foreach {direction port} [dict get $::port_groups $group] {
        dict lappend by_direction $direction $port
    }
    foreach {direction option} {input -from output -to} {
        if {[dict exists $by_direction $direction]} {
            lappend searches [list $option [dict get $by_direction $direction]]
        }
    }
    return $searches
}

set formatter_outputs [lsort -dictionary [lsearch -all -inline [dict keys $port_groups] "formatter outputs *"]]
foreach group [concat $formatter_outputs {"formatter inputs" "host link" "sync bus"}] {
    worst_of "group $group" [port_searches $group]
}

worst "group partition taps" $top_registers $others
worst "group captures" $others $top_registers
worst_of "group scan" [port_searches scan]

# ---------------------------------------------------------------------------
# Clock arrival at the formatter output registers
# ---------------------------------------------------------------------------

# The clk_seq pins of the registers that drive each partition's formatter
# outputs
set formatter_clocks [dict create]
foreach inst $partitions {
    set ports [get_pins -quiet [list $inst/fmt_pin_code* $inst/fmt_tset* $inst/fmt_valid]]
    set starts {}
    if {[llength $ports] > 0} {
        set starts [get_fanin -to $ports -flat -startpoints_only]
    }
    set clock_pins {}
    foreach start $starts {
        if {[level_of [get_full_name $start]] ne $inst} {
            continue
        }
        set cell [get_cells -quiet -of_objects $start]
        foreach pin [concat $start [get_pins -quiet -of_objects $cell]] {
            if {[get_property $pin is_register_clock]
                && [lmap clock [get_property $pin clocks] {get_full_name $clock}] eq "clk_seq"} {
                lappend clock_pins [get_full_name $pin]
            }
        }
    }
    dict set formatter_clocks $inst [lsort -unique $clock_pins]
}

proc late_arrivals {pins} {
    return [lmap name $pins {get_property [get_pins $name] arrival_max_rise}]
}

proc spread_of {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [lmap value [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]] {format %.4f $value}]
}

# Late arrivals from the clock port, first with the derates in force and
# then without them, since the arrival cap leaves OCV to a budget of its
# own. Nothing is timed after the derates are cleared.
set derated [dict create]
dict for {inst pins} $formatter_clocks {
    dict set derated $inst [late_arrivals $pins]
}
foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $kind
    set_timing_derate -late 1.0 $kind
}

puts $result "# formatter output registers"
puts $result [join {partition registers min_ns mean_ns max_ns derated_min_ns derated_mean_ns derated_max_ns latest_pin} \t]
dict for {inst pins} $formatter_clocks {
    if {[llength $pins] == 0} {
        puts $result [join [list $inst 0 - - - - - - -] \t]
        continue
    }
    set arrivals [late_arrivals $pins]
    set latest [lindex $pins 0]
    set latest_ns [lindex $arrivals 0]
    foreach pin $pins arrival $arrivals {
        if {$arrival > $latest_ns} {
            set latest $pin
            set latest_ns $arrival
        }
    }
    puts $result [join [list $inst [llength $pins] {*}[spread_of $arrivals] \
                            {*}[spread_of [dict get $derated $inst]] $latest] \t]
}

puts $result "# end"
close $result
