# ===========================================================================
# timing_report_checks.tcl : slack, paths and limits of a loaded design
# ===========================================================================

# The caller has loaded the design, parasitics and constraints, and names
# the report (LABEL, RESULT, ROW) and the partition cell (PARTITION).
# partition_through is set where the partitions are linked flat.

set_timing_derate -early [lindex $::env(OCV) 0]
set_timing_derate -late  [lindex $::env(OCV) 1]

set report [open $::env(RESULT) w]
puts $report "# $::env(LABEL)"
puts $report "# OCV derates [lindex $::env(OCV) 0] early and [lindex $::env(OCV) 1] late, clocks propagated"

proc ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

proc section {title} {
    puts $::report ""
    puts $::report $title
    puts $::report [string repeat - [string length $title]]
}

# Worst path end of a search, or {} where it finds none.
proc worst_end {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    return [lindex $ends 0]
}

proc worst_slack_of {args} {
    set end [worst_end {*}$args]
    if {$end eq ""} {
        return none
    }
    return [ns [$end slack]]
}

# ---------------------------------------------------------------------------
# Setup and hold
# ---------------------------------------------------------------------------

section "Setup and hold"
puts $report [format "%-6s %10s %10s %10s %12s" check wns_ns tns_ns worst_ns violating]
set row {}
foreach {check delay} {setup max hold min} {
    set worst [worst_slack_of -path_delay $delay]
    set tns [format %.3f [sta::total_negative_slack -$delay]]
    set violating [sta::endpoint_violation_count $delay]
    set wns none
    if {$worst ne "none"} {
        set wns [format %.3f [expr {min(0.0, $worst)}]]
    }
    puts $report [format "%-6s %10s %10s %10s %12d" $check $wns $tns $worst $violating]
    dict set row $check [list $wns $tns $worst $violating]
}

# ---------------------------------------------------------------------------
# Worst slack by clock and by port group
# ---------------------------------------------------------------------------

section "Worst slack per capturing clock"
puts $report [format "%-12s %10s %10s" clock setup_ns hold_ns]
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
    puts $report [format "%-12s %10s %10s" $clock \
                      [worst_slack_of -path_delay max -to [get_clocks $clock]] \
                      [worst_slack_of -path_delay min -to [get_clocks $clock]]]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc ports_of {pattern direction} {
    set found {}
    foreach port [get_ports -quiet $pattern] {
        set name [get_full_name $port]
        if {$name ni $::clock_ports && [get_property $port direction] eq $direction} {
            lappend found $port
        }
    }
    return $found
}

# Inputs are timed from the port and outputs to it, both by setup and by
# hold. The partition group holds the pins of the partition instances
# where the level has them, and otherwise the ports that no named group
# takes.
set port_groups {
    formatter fmt*
    host      host_*
    sync      sync_*
    reset     rst*
    scan      scan_*
}

proc group_slack {delay inputs outputs through} {
    set worst none
    foreach {option objects} [list -from $inputs -to $outputs] {
        if {[llength $objects] == 0} {
            continue
        }
        if {$through} {
            set option -through
        }
        set slack [worst_slack_of -path_delay $delay $option $objects]
        if {$slack ne "none" && ($worst eq "none" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

section "Worst slack per port group"
puts $report [format "%-10s %-16s %7s %8s %10s %10s" group pattern inputs outputs setup_ns hold_ns]
set grouped {}
foreach {group pattern} $port_groups {
    set inputs  [ports_of $pattern input]
    set outputs [ports_of $pattern output]
    lappend grouped {*}[lmap port [concat $inputs $outputs] {get_full_name $port}]
    puts $report [format "%-10s %-16s %7d %8d %10s %10s" $group $pattern [llength $inputs] [llength $outputs] \
                      [group_slack max $inputs $outputs 0] [group_slack min $inputs $outputs 0]]
}

set partitions [get_cells -quiet -filter "ref_name == $::env(PARTITION)" *]
set through [expr {[info exists partition_through] && $partition_through}]
if {[llength $partitions] > 0} {
    set pattern "$::env(PARTITION) pins"
    set inputs  [get_pins -quiet -of_objects $partitions -filter "direction == input"]
    set outputs [get_pins -quiet -of_objects $partitions -filter "direction == output"]
} else {
    set pattern "other ports"
    set inputs  {}
    set outputs {}
    foreach {direction found} {input inputs output outputs} {
        foreach port [ports_of * $direction] {
            if {[get_full_name $port] ni $grouped} {
                lappend $found $port
            }
        }
    }
}
puts $report [format "%-10s %-16s %7d %8d %10s %10s" partition $pattern [llength $inputs] [llength $outputs] \
                  [group_slack max $inputs $outputs $through] [group_slack min $inputs $outputs $through]]

# ---------------------------------------------------------------------------
# Electrical limits
# ---------------------------------------------------------------------------

section "Slew, capacitance and fanout limits"
puts $report [format "%-16s %10s" check violations]
puts $report [format "%-16s %10d" max_slew [sta::max_slew_violation_count]]
puts $report [format "%-16s %10d" max_capacitance [sta::max_capacitance_violation_count]]
puts $report [format "%-16s %10d" max_fanout [sta::max_fanout_violation_count]]
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3}
with_output_to_variable nearest {report_check_types -max_slew -max_capacitance -max_fanout -digits 3}
puts $report ""
puts $report "Worst pin of each limit"
puts $report [string trim $nearest]
if {[string trim $limits] ne ""} {
    puts $report ""
    puts $report "Pins over a limit"
    puts $report [string trim $limits]
}

# ---------------------------------------------------------------------------
# Ten worst paths of each check
# ---------------------------------------------------------------------------

foreach {check delay} {setup max hold min} {
    section "Ten worst $check paths"
    set ends [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    set shown 0
    foreach end $ends {
        if {$shown == 10} {
            break
        }
        incr shown
        with_output_to_variable path {report_checks -path_delay $delay -to [$end pin] -fields {slew capacitance fanout} \
                                          -digits 3 -group_path_count 1 -endpoint_path_count 1}
        puts $report "Path $shown of $check, slack [ns [$end slack]] ns"
        puts $report [string trim $path]
        puts $report ""
    }
    if {$shown == 0} {
        puts $report "no constrained $check path"
    }
}
close $report

set out [open $::env(ROW) w]
puts $out [join [concat [split $::env(ROW_NAME)] [lrange [dict get $row setup] 0 1] [lindex [dict get $row hold] 0] \
                     [lindex [dict get $row setup] 3] [lindex [dict get $row hold] 3] \
                     [lindex [dict get $row setup] 2] [lindex [dict get $row hold] 2]] \t]
close $out
