# ===========================================================================
# handoff_netlist.tcl : final netlists and corner parasitics of a level
# ===========================================================================

set level $::env(LEVEL)
set out   $::env(HANDOFF_DIR)
file mkdir $out

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)

# Level settings, for the capacitance scale of sign-off's corners
source flow/$level.tcl

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

write_verilog $out/$level.v
write_verilog -include_pwr_gnd $out/$level.lvs.v

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Sign-off extracts the slow corner with 12% more capacitance than the
# platform's rules give and the fast corner with 12% less (run r09), so
# each corner gets the router's extraction with its capacitance scaled by
# the level's signoff_capacitance. Resistance is left as extracted.
proc scale_last_number {line factor} {
    if {![regexp {^(.*\s)([0-9.eE+-]+)\s*$} $line - head value]} {
        error "no value to scale in SPEF line '$line'"
    }
    return "$head[format %.6g [expr {$value * $factor}]]"
}

proc scale_spef {source target factor} {
    set input  [open $source]
    set output [open $target w]
    set capacitances 0
    while {[gets $input line] >= 0} {
        if {[string index $line 0] eq "*"} {
            set capacitances [string match {\*CAP*} $line]
            if {[string match {\*D_NET *} $line]} {
                set line [scale_last_number $line $factor]
            }
        } elseif {$capacitances && [string trim $line] ne ""} {
            set line [scale_last_number $line $factor]
        }
        puts $output $line
    }
    close $input
    close $output
}

extract_parasitics -ext_model_file $::env(RC_RULES)
set nominal $::env(WORK_DIR)/$level.nominal.spef
file mkdir [file dirname $nominal]
write_spef $nominal

set scale [dict merge {typ 1.0} $signoff_capacitance]
foreach corner $::env(CORNERS) {
    if {![dict exists $scale $corner]} {
        error "no capacitance scale for corner $corner in flow/$level.tcl"
    }
    scale_spef $nominal $out/${level}_$corner.spef [dict get $scale $corner]
    puts "handoff: ${level}_$corner.spef, capacitance x[dict get $scale $corner]"
}
