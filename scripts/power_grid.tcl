# ===========================================================================
# power_grid.tcl : static drop and grid currents of one level
# ===========================================================================

foreach name {LEVEL DEF SPEF SDC LIBS SUPPLY_V OUT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 1
    }
}
foreach file [list $::env(DEF) $::env(SPEF) $::env(SDC)] {
    if {![file exists $file]} {
        puts "ERROR: missing $file"
        exit 1
    }
}
set out $::env(OUT_DIR)
file mkdir $out

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)

set tree [expr {[info exists ::env(TREE)] && $::env(TREE)}]
if {$tree} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Activity is the timer's default on every input, so the power is an
# estimate. A hardened partition draws what its own run found, which its
# timing view does not carry.
set block [ord::get_db_block]
set level_power [lindex [sta::design_power [sta::cmd_scene]] 3]
if {[info exists ::env(PARTITION_POWER)] && $::env(PARTITION_POWER) ne ""} {
    set file [open $::env(PARTITION_POWER)]
    set partition_power [lindex [split [string trim [read $file]]] 0]
    close $file
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
            set_pdnsim_inst_power -inst [$inst getName] -power $partition_power
            set level_power [expr {$level_power + $partition_power}]
        }
    }
}
set file [open $out/power.txt w]
puts $file "$level_power W, $::env(LEVEL), timer default activity"
close $file

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

# Each net is fed at its pins on their highest layer, as at the level's
# boundary.
set nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
        lappend nets [list [$net getName] [$net getSigType]]
    }
}
if {[llength $nets] == 0} {
    puts "ERROR: no supply net in $::env(DEF)"
    exit 1
}

set summary [open $out/nets.txt w]
foreach entry $nets {
    lassign $entry name type
    set volts [expr {$type eq "POWER" ? $::env(SUPPLY_V) : 0.0}]
    set_pdnsim_net_voltage -net $name -voltage $volts
    analyze_power_grid -net $name -source_type STRAPS \
        -voltage_file $out/$name.voltage.csv -enable_em -em_outfile $out/$name.current.csv
    puts $summary "$name $type $volts"
}
close $summary
