# ===========================================================================
# timing_report_flat.tcl : flat timing of the top and its partitions
# ===========================================================================

source scripts/flat_load.tcl

# The loads of the constraints are timed wrongly until the parasitics are
# read again behind them.
read_spef $::env(TOP_SPEF)
set spef_files [list $::env(TOP_SPEF)]
foreach inst $partitions {
    read_spef -path $inst $::env(PARTITION_SPEF)
    lappend spef_files $::env(PARTITION_SPEF)
}

set partition_through 1
source flow/timing_report_checks.tcl
