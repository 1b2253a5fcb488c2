# ===========================================================================
# timing_report_checks.tcl : slack, paths and limits of a loaded design
# ===========================================================================

# The caller has loaded the design, parasitics and constraints, and names
# the report (LABEL, RESULT, ROW) and the partition cell (PARTITION).
# partition_through is set where the partitions are linked flat.

set_timing_derate -early [lindex $::env(OCV) 0]
set_timing_derate -late  [lindex $::env(OCV) 1]

set limit $::env(SRAM_DOUT_LIMIT)
set report [open $::env(RESULT) w]
puts $report "# $::env(LABEL)"
puts $report "# Parasitics: $::env(SPEF_SOURCE)"
puts $report "# OCV derates [lindex $::env(OCV) 0] early and [lindex $::env(OCV) 1] late, clocks propagated"
puts $report "# SRAM read data (A_DOUT, B_DOUT): max_capacitance held at $limit pF, the kit's own SRAM Liberty value"
puts $report "# and sign-off's, in place of the 6.4e-14 pF of the platform's single-port copy (section SRAM read data)"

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
# Output budgets
# ---------------------------------------------------------------------------

# An output delay counts from the clock arrival at its -reference_pin.
# Sign-off's timer takes that arrival on the side of the check (late for
# setup, early for hold) with no common-path credit. The router's takes the
# other side and credits the common clock path, which read the top's
# outputs up to 0.19 ns worse in setup than sign-off on the release layout.
# Each such delay is set again from the clock edge, moved by the pin's own
# arrival on each side, and the router's own reading is kept in the report.
section "Output budgets"
set own_setup [worst_slack_of -path_delay max -to [all_outputs]]
set own_hold  [worst_slack_of -path_delay min -to [all_outputs]]

set budgets {}
set source [open $::env(SDC)]
while {[gets $source line] >= 0} {
    if {![string match "set_output_delay *-reference_pin*" $line]} {
        continue
    }
    set pattern {^set_output_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$}
    if {![regexp $pattern $line - delay clock side pin port]} {
        puts "ERROR: output delay not understood: $line"
        exit 1
    }
    dict set budgets $port $side [list $delay $clock $pin]
}
close $source

set arrivals {}
dict for {port sides} $budgets {
    if {[dict size $sides] != 2} {
        puts "ERROR: $port has no -min and -max output delay pair"
        exit 1
    }
    unset_output_delay -clock [get_clocks [lindex [dict get $sides max] 1]] [get_ports $port]
    dict for {side budget} $sides {
        lassign $budget delay clock pin
        if {![dict exists $arrivals $pin]} {
            set reference [get_pins $pin]
            dict set arrivals $pin [list $clock [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
        }
        lassign [dict get $arrivals $pin] - early late
        set arrival [expr {$side eq "max" ? $late : $early}]
        set_output_delay -clock [get_clocks $clock] -$side -add_delay [expr {$delay - $arrival}] [get_ports $port]
    }
}

puts $report [format "%-52s %-9s %9s %9s %7s" reference_pin clock early_ns late_ns outputs]
dict for {pin arrival} $arrivals {
    set count 0
    dict for {port sides} $budgets {
        incr count [expr {[lindex [dict get $sides max] 2] eq $pin}]
    }
    lassign $arrival clock early late
    puts $report [format "%-52s %-9s %9.3f %9.3f %7d" $pin $clock $early $late $count]
}
puts $report ""
puts $report [format "%-52s %9s %9s" "worst output slack" setup_ns hold_ns]
puts $report [format "%-52s %9s %9s" "router's reading of -reference_pin" $own_setup $own_hold]
puts $report [format "%-52s %9s %9s" "sign-off's reading, timed below" \
                  [worst_slack_of -path_delay max -to [all_outputs]] [worst_slack_of -path_delay min -to [all_outputs]]]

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
# Parasitics
# ---------------------------------------------------------------------------

# A driver whose net has no load (an unread SRAM output) is left out of the
# SPEF and is listed apart, as is an output with no net at all (a spare
# cell's). Any other driver without parasitics fails the session, since
# its net would be timed as a bare pin load.
section "Parasitics"
set spef_nets 0
foreach spef $spef_files {
    incr spef_nets [exec grep -c {^\*D_NET} $spef]
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation - unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation - partial]} {
    puts "ERROR: cannot read report_parasitic_annotation"
    exit 1
}

proc driver_loads {name} {
    set escaped [string map {[ \\[ ] \\]} $name]
    set driver [get_pins -quiet $escaped]
    if {[llength $driver] == 0} {
        set driver [get_ports -quiet $escaped]
    }
    if {[llength $driver] != 1} {
        puts "ERROR: driver $name not found"
        exit 1
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] == 0 || $net eq "NULL"} {
        return 0
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    return [expr {[llength $loads] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
}

set unloaded {}
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    if {[driver_loads $name] == 0} {
        lappend unloaded $name
    } else {
        lappend missing $name
    }
}
if {[llength $unloaded] + [llength $missing] != $unannotated + $partial} {
    puts "ERROR: report_parasitic_annotation listed other drivers than it counted"
    exit 1
}
puts $report [format "%-44s %8d" "nets in the SPEF" $spef_nets]
puts $report [format "%-44s %8d" "drivers without parasitics, no load" [llength $unloaded]]
puts $report [format "%-44s %8d" "drivers without parasitics, with loads" [llength $missing]]
puts $report [format "%-44s %8d" "drivers partially annotated" $partial]
foreach name $missing {
    puts $report "unannotated $name"
}
if {[llength $missing] > 0 || $partial > 0} {
    close $report
    puts "ERROR: [llength $missing] loaded and $partial partially annotated drivers have no parasitics"
    exit 1
}

# ---------------------------------------------------------------------------
# SRAM read data
# ---------------------------------------------------------------------------

# Every SRAM output is held to the limit of the kit's Liberty, pin by pin,
# so the limit is seen to be checked whatever the library in use says.
section "SRAM read data"
set dout_pins {}
foreach pin [get_pins -quiet -hierarchical *_DOUT*] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend dout_pins $pin
    }
}
set worst_load 0.0
set worst_pin none
set over {}
foreach pin $dout_pins {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
        continue
    }
    set load [expr {[$net capacitance [sta::cmd_corner] max] * 1e12}]
    if {$load > $worst_load} {
        set worst_load $load
        set worst_pin [get_full_name $pin]
    }
    if {$load > $limit} {
        lappend over [format "%-50s %10.4f" [get_full_name $pin] $load]
    }
}
puts $report [format "%-10s %10s %10s %10s  %s" pins limit_pF worst_pF over worst_pin]
puts $report [format "%-10d %10.4f %10.4f %10d  %s" [llength $dout_pins] $limit $worst_load [llength $over] $worst_pin]
foreach line $over {
    puts $report "over $line"
}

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
