# ===========================================================================
# handoff_netlist.tcl : final netlists of a level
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

write_verilog $out/$level.v
write_verilog -include_pwr_gnd $out/$level.lvs.v
