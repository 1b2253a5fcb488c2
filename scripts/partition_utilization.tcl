# ===========================================================================
# partition_utilization.tcl : cells and macros over the partition core
# ===========================================================================

foreach name {DEF RESULT TARGET_PCT TOLERANCE_PCT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 2
    }
}
if {![file exists $::env(DEF)]} {
    puts "ERROR: missing $::env(DEF)"
    exit 2
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area {box} {
    return [expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu}]
}

# ---------------------------------------------------------------------------
# Areas
# ---------------------------------------------------------------------------

# Fill and decap cells (class CORE SPACER) are left out, as the target
# counts only standard cells and macros.
set cell_area  0.0
set macro_area 0.0
set cells  0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + $size}]
        incr cells
    }
}
set core_area [area [$block getCoreArea]]
if {$core_area <= 0 || $cells == 0} {
    puts "ERROR: no core or no cells in $::env(DEF)"
    exit 2
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

set used   [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target $::env(TARGET_PCT)
set band   $::env(TOLERANCE_PCT)
set stage  "[$block getName], [file tail $::env(DEF)]"

set lines {}
lappend lines "Partition utilization, $stage"
lappend lines ""
lappend lines [format "%-22s %8s %14s" Content Count "Area (um2)"]
lappend lines [format "%-22s %8d %14.0f" "standard cells" $cells $cell_area]
lappend lines [format "%-22s %8d %14.0f" macros $macros $macro_area]
lappend lines [format "%-22s %8s %14.0f" core "" $core_area]
lappend lines [format "%-22s %8s %13.1f%%" utilization "" $used]
lappend lines ""

if {abs($used - $target) > $band} {
    set verdict [format "partition_utilization  FAIL  %.1f%% against %.0f%% +/- %.1f points (%s)" \
                     $used $target $band $stage]
    set status 1
} else {
    set verdict [format "partition_utilization  PASS  %.1f%%, target %.0f%% +/- %.1f points (%s)" \
                     $used $target $band $stage]
    set status 0
}
lappend lines $verdict

set result [open $::env(RESULT) w]
puts $result [join $lines \n]
close $result
puts [join $lines \n]
exit $status
