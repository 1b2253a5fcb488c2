# ===========================================================================
# clock_arrivals.tcl : register clock arrivals of the flat row
# ===========================================================================

set ::env(PROPAGATE) 1
source scripts/flat_load.tcl

set result [open $::env(RESULT) w]
puts $result "# [stage_label], mode func"

# ---------------------------------------------------------------------------
# Every register and SRAM clock pin
# ---------------------------------------------------------------------------

# Arrivals are of the rising edge, late and early, measured from the clock
# port with the derates of the constraints.
set late  [dict create]
set early [dict create]
puts $result [join {pin pin level clock late_ns early_ns} \t]
foreach pin [all_registers -clock_pins] {
    set name   [get_full_name $pin]
    if {[is_spare $name]} {
        continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    if {[llength $clocks] != 1} {
        puts $result [join [list pin $name [level_of $name] "[llength $clocks] clocks" - -] \t]
        continue
    }
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    dict set late  $name $max
    dict set early $name $min
    puts $result [join [list pin $name [level_of $name] $clocks \
                            [format %.4f $max] [format %.4f $min]] \t]
}

# ---------------------------------------------------------------------------
# Paths across a partition boundary
# ---------------------------------------------------------------------------

# Every register behind a boundary pin reaches every register in front of
# it, so the worst pair of a pin is the larger of its two extreme
# differences. Ports of the top have no clock arrival and are left out.
proc clock_pins_of {pins} {
    set found {}
    foreach pin $pins {
        if {[get_property $pin is_register_clock]} {
            lappend found [get_full_name $pin]
            continue
        }
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst eq ""} {
            continue
        }
        foreach other [get_pins -of_objects $inst] {
            if {[get_property $other is_register_clock]} {
                lappend found [get_full_name $other]
            }
        }
    }
    return [lsort -unique $found]
}

proc extremes {names} {
    set low  {}
    set high {}
    foreach name $names {
        if {![dict exists $::late $name]} {
            continue
        }
        set value [dict get $::late $name]
        if {$low eq "" || $value < [lindex $low 1]} {
            set low [list $name $value]
        }
        if {$high eq "" || $value > [lindex $high 1]} {
            set high [list $name $value]
        }
    }
    return [list $low $high]
}

puts $result [join {cross boundary_pin launch launch_ns capture capture_ns skew_ns} \t]
set crossings 0
foreach inst $partitions {
    foreach pin [get_pins $inst/*] {
        set name [get_full_name $pin]
        if {[get_property $pin direction] ni {input output}} {
            continue
        }
        set port [lindex [split $name /] end]
        if {[string match clk_* $port] || [string match scan_* $port]} {
            continue
        }
        set launch  [clock_pins_of [get_fanin -to $pin -flat -startpoints_only]]
        set capture [clock_pins_of [get_fanout -from $pin -flat -endpoints_only]]
        lassign [extremes $launch]  launch_low  launch_high
        lassign [extremes $capture] capture_low capture_high
        if {$launch_low eq "" || $capture_low eq ""} {
            continue
        }
        set ahead  [expr {[lindex $capture_high 1] - [lindex $launch_low 1]}]
        set behind [expr {[lindex $launch_high 1] - [lindex $capture_low 1]}]
        if {abs($ahead) >= abs($behind)} {
            set pair [list {*}$launch_low {*}$capture_high $ahead]
        } else {
            set pair [list {*}$launch_high {*}$capture_low [expr {-$behind}]]
        }
        lassign $pair from from_ns to to_ns skew
        puts $result [join [list cross $name $from [format %.4f $from_ns] \
                                $to [format %.4f $to_ns] [format %.4f $skew]] \t]
        incr crossings
    }
}
puts $result "# [dict size $late] clock pins, $crossings boundary pins with registers on both sides"
close $result
