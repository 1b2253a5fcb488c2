# ===========================================================================
# power_units.tcl : workload power of each cell, with group and unit
# ===========================================================================

proc fail {message} {
    puts "power_units: FAIL  $message"
    exit 1
}

# Names lose the DEF's escapes, as in the activity file.
proc plain {name} {
    return [string map {\\ {}} $name]
}

foreach name {LEVEL LAYOUT SPEF ACTIVITY SDC CELL_LIB CELLS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach {what file} [list layout $::env(LAYOUT) parasitics $::env(SPEF) "activity file" $::env(ACTIVITY) \
                         constraints $::env(SDC) Liberty $::env(CELL_LIB)] {
    if {![file isfile $file]} {
        fail "missing $what $file"
    }
}
set macro_libs [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : {}}]
set partition  [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : {}}]
foreach lib $macro_libs {
    if {![file isfile $lib]} {
        fail "missing Liberty $lib"
    }
}
set out_dir [file dirname $::env(CELLS)]
file mkdir $out_dir

# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

# A macro's clock-to-output arcs are read as combinational. The timer drops
# the activity set on a pin that its propagation from the inputs never
# reaches, and a memory or partition view has no register model to start it
# from, so the cells behind their outputs would draw nothing. The copies
# stay in the output folder.
set libs [list $::env(CELL_LIB)]
file mkdir $out_dir/liberty
foreach lib $macro_libs {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text
    set copy $out_dir/liberty/[file tail $lib]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    lappend libs $copy
}

# Cells whose Liberty carries leakage or internal power
set powered {}
foreach lib $libs {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set starts [regexp -all -indices -inline {\mcell\s*\(\s*"?([A-Za-z0-9_$]+)"?\s*\)} $text]
    lappend starts [list [string length $text] 0] {0 -1}
    foreach {whole name} [lrange $starts 0 end-2] {next -} [lrange $starts 2 end] {
        set body [string range $text [lindex $whole 1] [lindex $next 0]]
        if {[regexp {cell_leakage_power|leakage_power\s*\(|internal_power\s*\(} $body]} {
            dict set powered [string range $text {*}$name] 1
        }
    }
}

foreach lib $libs {
    read_liberty $lib
}

# ---------------------------------------------------------------------------
# Layout and parasitics
# ---------------------------------------------------------------------------

if {[file extension $::env(LAYOUT)] eq ".odb"} {
    read_db $::env(LAYOUT)
} else {
    foreach name {TECH_LEF CELL_LEF} {
        if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
            fail "a DEF layout needs $name"
        }
    }
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}] {
        read_lef $lef
    }
    read_def $::env(LAYOUT)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no design in $::env(LAYOUT)"
}
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Every cell with signal pins needs Liberty power. A partition's view has
# none because its copies draw the power of the partition's own run.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set unpowered {}
foreach name [lsort [dict keys $masters]] {
    set signals 0
    foreach mterm [[dict get $masters $name] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals > 0 && $name ne $partition && ![dict exists $powered $name]} {
        lappend unpowered $name
    }
}
if {[llength $unpowered] > 0} {
    fail "cells without Liberty power ([llength $unpowered]): [join [lrange $unpowered 0 9] {, }]"
}

# The clocks are removed before power is found, because the timer gives
# every pin of a clock network its clock's period whatever activity is set
# on it. The regional gate stops clk_seq in a halted domain, so the
# workload's own transitions are the ones that count. The constraints are
# read again for the groups once the power is known.
if {[llength [all_clocks]] > 0} {
    delete_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------

set handle [open $::env(ACTIVITY)]
set text [read $handle]
close $handle

# Every line up to the last entry is an entry or a comment, and each entry
# names its own pin, so a line that the reader would skip or merge stops
# the run.
set lines [split $text \n]
set last [lindex [lsearch -all -regexp $lines {^set "::so::activity\(}] end]
if {$last eq ""} {
    fail "activity file $::env(ACTIVITY) holds no entries"
}
set entry_lines 0
for {set number 0} {$number <= $last} {incr number} {
    set line [lindex $lines $number]
    if {[regexp {^set "::so::activity\(.*\)" \{[^{}]*\}$} $line]} {
        incr entry_lines
    } elseif {[string trim $line] ne "" && ![string match #* [string trim $line]]} {
        fail "activity file $::env(ACTIVITY), line [expr {$number + 1}], is no entry: $line"
    }
}

# The entries are read in a safe interpreter where the design queries find
# nothing, so that a loop in the file that applies them sets nothing there.
set reader [interp create -safe]
$reader eval {
    namespace eval ::so {}
    proc get_pins {args} { return {} }
    proc get_ports {args} { return {} }
}
if {[catch {$reader eval $text} message]} {
    fail "activity file $::env(ACTIVITY) does not read: $message"
}
if {[catch {$reader eval {array get ::so::activity}} entries] || [llength $entries] == 0} {
    fail "activity file $::env(ACTIVITY) holds no entries"
}
interp delete $reader
if {[llength $entries] / 2 != $entry_lines} {
    fail "activity file $::env(ACTIVITY) has $entry_lines entry lines for [expr {[llength $entries] / 2}] pins"
}

set bad {}
set unmatched {}
set applied {}
foreach {name value} $entries {
    if {[llength $value] != 2 || ![string is double -strict [lindex $value 0]]
        || ![string is double -strict [lindex $value 1]]} {
        lappend bad "$name {$value}"
        continue
    }
    lassign $value rate duty
    if {$rate < 0 || $duty < 0 || $duty > 1} {
        lappend bad "$name {$value}"
        continue
    }

    # A name is a port, or an instance and its pin joined by the last dot.
    set dot [string last . $name]
    if {$dot < 0} {
        set path $name
    } else {
        set path "[string range $name 0 [expr {$dot - 1}]]/[string range $name [expr {$dot + 1}] end]"
    }
    set pin [sta::find_pin $path]
    if {$pin eq "NULL" || $pin eq ""} {
        lappend unmatched $name
        continue
    }

    # Entries count transitions per second, the command per nanosecond.
    set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
    lappend applied $name $pin
}
if {[llength $bad] > 0} {
    fail "activity entries that are no rate and duty ([llength $bad]): [join [lrange $bad 0 4] {, }]"
}
if {[llength $unmatched] > 0} {
    fail "activity entries that name no pin or port of $::env(LEVEL) ([llength $unmatched]): [join [lrange $unmatched 0 4] {, }]"
}

set lost {}
foreach {name pin} $applied {
    if {[lindex [get_property $pin activity] 2] ne "user"} {
        lappend lost $name
    }
}
if {[llength $lost] > 0} {
    fail "pins whose activity did not take ([llength $lost]): [join [lrange $lost 0 4] {, }]"
}

# Pins of the design that the workload names
set signal_pins 0
set pins_with 0
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            incr signal_pins
            if {[dict exists $entries $name.[[$iterm getMTerm] getName]]} {
                incr pins_with
            }
        }
    }
}

# ---------------------------------------------------------------------------
# Power of each cell
# ---------------------------------------------------------------------------

set scene [sta::cmd_scene]
set power {}
foreach cell [get_cells *] {
    dict set power [plain [get_full_name $cell]] [sta::instance_power $cell $scene]
}

# ---------------------------------------------------------------------------
# Clock network and registers
# ---------------------------------------------------------------------------

# The macros' arcs are disabled first, or the clock would pass through the
# clock-to-output arcs read as combinational above.
read_sdc $::env(SDC)
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set_disable_timing [get_cells [$inst getName]]
    }
}
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
}
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [plain [get_full_name $cell]] 1
}

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------

set insts {}
set driven_nets {}
set drivers {}
set loads {}
set port_cells {}
foreach inst [$block getInsts] {
    dict set insts [plain [$inst getName]] $inst
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set from {}
    set to {}
    foreach iterm [$net getITerms] {
        set name [plain [[$iterm getInst] getName]]
        if {[$iterm isOutputSignal]} {
            lappend from $name
        } elseif {[$iterm isInputSignal]} {
            lappend to $name
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        foreach name [concat $from $to] {
            dict set port_cells $name 1
        }
    }
    foreach name $from {
        dict lappend driven_nets $name [$net getName]
        dict lappend loads $name {*}$to
    }
    foreach name $to {
        dict lappend drivers $name {*}$from
    }
}

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

# As the timer groups them: macros, then cells whose every output is on a
# clock net (tree buffers and clock gates), then registers.
set group {}
dict for {name inst} $insts {
    set outputs [expr {[dict exists $driven_nets $name] ? [dict get $driven_nets $name] : {}}]
    set clocked [llength $outputs]
    foreach net $outputs {
        if {![dict exists $clock_nets $net]} {
            set clocked 0
        }
    }
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        dict set group $name macro
    } elseif {$clocked} {
        dict set group $name clock
    } elseif {[dict exists $registers $name]} {
        dict set group $name sequential
    } else {
        dict set group $name combinational
    }
}

# ---------------------------------------------------------------------------
# Rows by name
# ---------------------------------------------------------------------------

# A register or memory carries its unit in its name, and a generate index
# folds the copies of a loop into one row. The reset trees are named
# ROOT_tree_N, the spare clusters spare_cN_*, and the cells on a port's
# net are its buffers.
set row {}
set basis {}
set open {}
dict for {name inst} $insts {
    set signals 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {[[$inst getMaster] getName] eq $partition} {
        dict set row $name $name
        dict set basis $name partition
    } elseif {[regexp {^((?:g_\w+\[\d+\]\.)*u_\w+)\.} $name -> unit]} {
        regsub -all {\[\d+\]} $unit {[*]} unit
        dict set row $name $unit
        dict set basis $name name
    } elseif {[dict get $group $name] eq "clock"} {
        dict set row $name "clock tree"
        dict set basis $name clock
    } elseif {[regexp {^\w+_tree_\d+$} $name]} {
        dict set row $name "reset tree"
        dict set basis $name name
    } elseif {[regexp {^spare_c\d+_} $name]} {
        dict set row $name "spare cells"
        dict set basis $name name
    } elseif {$signals == 0} {
        dict set row $name "fill cells"
        dict set basis $name name
    } elseif {[dict exists $port_cells $name]} {
        dict set row $name ports
        dict set basis $name port
    } else {
        dict set open $name 1
    }
}

# ---------------------------------------------------------------------------
# Rows by connection
# ---------------------------------------------------------------------------

# A unit takes a vote for each pin that it holds on the nets. Partition
# copies and the rows of no unit take none, and a tie goes to the unit
# first in name order.
proc unit_of {name} {
    if {[dict exists $::basis $name] && [dict get $::basis $name] ni {partition clock port none}
        && [dict get $::row $name] ni {"reset tree" "spare cells" "fill cells"}} {
        return [dict get $::row $name]
    }
    return {}
}

proc majority {names} {
    set votes {}
    foreach name $names {
        set unit [unit_of $name]
        if {$unit ne ""} {
            dict incr votes $unit
        }
    }
    set best {}
    set most 0
    foreach unit [lsort [dict keys $votes]] {
        if {[dict get $votes $unit] > $most} {
            set best $unit
            set most [dict get $votes $unit]
        }
    }
    return $best
}

proc neighbours {table name} {
    if {[dict exists $table $name]} {
        return [dict get $table $name]
    }
    return {}
}

# Each open cell is settled after every open cell that it drives, so that
# a cone is settled from its registers back: it joins the unit that most
# of its loads belong to.
proc settle {cells ahead behind how} {
    set waiting {}
    set ready {}
    foreach name [dict keys $cells] {
        set count 0
        foreach other [lsort -unique [neighbours $ahead $name]] {
            if {$other ne $name && [dict exists $cells $other]} {
                incr count
            }
        }
        dict set waiting $name $count
        if {$count == 0} {
            lappend ready $name
        }
    }
    set unsettled {}
    while {[dict size $waiting] > 0} {
        if {[llength $ready] == 0} {
            # a loop of open cells, broken at the first name
            set ready [list [lindex [lsort [dict keys $waiting]] 0]]
        }
        set name [lindex $ready end]
        set ready [lrange $ready 0 end-1]
        if {![dict exists $waiting $name]} {
            continue
        }
        dict unset waiting $name
        set unit [majority [neighbours $ahead $name]]
        if {$unit ne ""} {
            dict set ::row $name $unit
            dict set ::basis $name $how
        } else {
            lappend unsettled $name
        }
        foreach other [lsort -unique [neighbours $behind $name]] {
            if {[dict exists $waiting $other]} {
                dict incr waiting $other -1
                if {[dict get $waiting $other] == 0} {
                    lappend ready $other
                }
            }
        }
    }
    return $unsettled
}

# Cells that reach no unit's register join the unit that drives most of
# their inputs.
set forward_open [settle $open $loads $drivers loads]
set backward_open {}
foreach name $forward_open {
    dict set backward_open $name 1
}
set left {}
foreach name [settle $backward_open $drivers $loads drivers] {
    dict set left $name 1
}

# What is left lies between ports and partition copies, which joins the
# ports' row through its neighbours, or between copies.
set unplaced [dict size $left]
set reach [dict keys $port_cells]
while {[llength $reach] > 0} {
    set next {}
    foreach name $reach {
        foreach other [concat [neighbours $loads $name] [neighbours $drivers $name]] {
            if {[dict exists $left $other]} {
                dict unset left $other
                dict set row $other ports
                dict set basis $other port
                lappend next $other
            }
        }
    }
    set reach $next
}
foreach name [dict keys $left] {
    dict set row $name "repair buffers"
    dict set basis $name none
}

# ---------------------------------------------------------------------------
# Cells table
# ---------------------------------------------------------------------------

set handle [open $::env(CELLS) w]
puts $handle "# level $::env(LEVEL)"
puts $handle "# activity [expr {[llength $applied] / 2}] entries, $pins_with of $signal_pins signal pins"
puts $handle "# attribution [dict size $open] open cells, [expr {[dict size $open] - [llength $forward_open]}] by loads,\
    [expr {[llength $forward_open] - $unplaced}] by drivers, [expr {$unplaced - [dict size $left]}] by ports,\
    [dict size $left] by none"
puts $handle [join {instance cell group row basis internal_w switching_w leakage_w} \t]
foreach name [lsort [dict keys $insts]] {
    if {![dict exists $power $name]} {
        close $handle
        fail "the timer holds no power for $name"
    }
    lassign [dict get $power $name] internal switching leakage
    puts $handle [join [list $name [[[dict get $insts $name] getMaster] getName] [dict get $group $name] \
        [dict get $row $name] [dict get $basis $name] $internal $switching $leakage] \t]
}
close $handle
puts "power_units: [dict size $insts] cells of $::env(LEVEL) written to $::env(CELLS)"
