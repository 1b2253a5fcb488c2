# ===========================================================================
# scan_replace.tcl : every flop becomes its scan twin
# ===========================================================================

source flow/load.tcl

# ---------------------------------------------------------------------------
# Scan enable net
# ---------------------------------------------------------------------------

set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------

# The twins have more pins than the plain flops, so each flop is made anew
# under its own name with the same connections. SCD takes the flop's own Q
# until the chains are stitched by location after the first global
# placement, so that it is neither open nor an unconstrained endpoint.
# Spare cells keep their tied pins.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name] || [string match $spare_prefix* [$inst getName]]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    set q [$twin findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set q_net [odb::dbNet_create $block ${name}_q]
        $q connect $q_net
    }
    [$twin findITerm SCD] connect [$q getNet]
    incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [string match sg13g2_df* [[$inst getMaster] getName]]} {
        incr remaining
    }
}

set log [open $reports/scan_replace.txt w]
puts $log "flops swapped      $swapped"
puts $log "plain flops left   $remaining"
close $log
if {$remaining > 0} {
    error "$remaining flops have no scan twin"
}

save_stage scan_replaced
