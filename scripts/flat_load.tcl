# ===========================================================================
# flat_load.tcl : both levels linked flat for one corner
# ===========================================================================

foreach name {TOP PARTITION TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF LIBS SDC LIMITS CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 1
    }
}
foreach file [concat $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(PARTITION_NETLIST) \
                  $::env(PARTITION_SPEF) $::env(LIBS) $::env(SDC) $::env(LIMITS)] {
    if {![file exists $file]} {
        puts "ERROR: missing $file"
        exit 1
    }
}

set corner $::env(CORNER)
set tree   [expr {[info exists ::env(TREE)] && $::env(TREE)}]

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# The partition is linked from its own netlist, never from its timing view,
# so its Liberty is not read.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

set partitions [lsort [lmap inst [get_cells -filter "ref_name == $::env(PARTITION)" *] {get_full_name $inst}]]
if {[llength $partitions] == 0} {
    puts "ERROR: no instance of $::env(PARTITION) in $::env(TOP)"
    exit 1
}

read_spef $::env(TOP_SPEF)
foreach inst $partitions {
    read_spef -path $inst $::env(PARTITION_SPEF)
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Behind a built tree the port budgets count from the mean register arrival,
# which the constraints take once this flag is set.
if {$tree} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$tree || ([info exists ::env(PROPAGATE)] && $::env(PROPAGATE))} {
    set_propagated_clock [all_clocks]
}

# The locked uncertainties and the 5% derates are applied over the
# constraints, so the flat figures never rest on looser ones.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set clocks [lmap clock [all_clocks] {get_full_name $clock}]
if {[catch {exec scripts/locked_limits $::env(LIMITS) $mode $clocks} limits]} {
    puts "ERROR: $limits"
    exit 1
}
eval $limits

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

# The level of a leaf instance: the partition instance that holds it, or
# "top".
proc level_of {name} {
    foreach inst $::partitions {
        if {[string first "$inst/" $name] == 0} {
            return $inst
        }
    }
    return top
}

# Spare cells are tied off and reached by no clock, so register lists
# leave them out. Takes a cell or pin name.
proc is_spare {name} {
    return [regexp {(^|/)spare_c\d+_[^/]+(/[^/]+)?$} $name]
}

proc stage_label {} {
    set label "stage $::env(STAGE), corner $::corner"
    if {$::tree} {
        append label ", propagated clocks"
    } elseif {[info exists ::env(PROPAGATE)] && $::env(PROPAGATE)} {
        append label ", clocks propagated through untreed nets"
    } else {
        append label ", ideal clocks"
    }
    return $label
}
