# ===========================================================================
# synth.tcl : synthesis of one level at the slow corner
# ===========================================================================

set top     $::env(DESIGN)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The standard cells come first because the first library sets the units.
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# Wires come from the LEF, so no wire-load model is taken.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

set_dont_use $::env(DONT_USE)

# Each constant output gets its own tie cell, which scan stitching replaces
# on the scan outputs.
set_tie_cells -per_port

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

# Every register of the RTL keeps its name and polarity, so that the layout
# can be proved against the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------------------
# Design and constraints
# ---------------------------------------------------------------------------

set_reset_inputs $::env(RESET_INPUTS)
foreach box $::env(BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# ---------------------------------------------------------------------------
# Build and write
# ---------------------------------------------------------------------------

synthesize -stages $results/synth_stages

report_results      > $reports/synth_results.txt
report_cell_usage   > $reports/synth_cells.txt
report_design_area  > $reports/synth_area.txt
report_estimate     > $reports/synth_estimate.txt
report_checks -path_count 4 > $reports/synth_paths.txt
write_netlist $results/$top.v
