# ===========================================================================
# timing_report_level.tcl : timing of one level, mode and corner
# ===========================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)

# The parasitics follow the constraints, whose loads would otherwise be
# timed wrongly until they are read again.
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set spef_files [list $::env(SPEF)]

source flow/timing_report_checks.tcl
