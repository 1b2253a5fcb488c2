#!/usr/bin/env gatesyn
# ===========================================================================
# synth_units.tcl : synthesis of one level with its units kept apart
# ===========================================================================

set top     $::env(DESIGN)
set results $::env(RESULTS_DIR)

set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

set_dont_use $::env(DONT_USE)
set_tie_cells -per_port

# ---------------------------------------------------------------------------
# Registers and units
# ---------------------------------------------------------------------------

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every module keeps its cells under its own path, while logic is still
# optimised across the borders as in the level's own synthesis.
set_keep_hierarchy -all -across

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

synthesize

report_results    > $results/results.txt
report_cell_usage > $results/cells.txt
write_netlist $results/$top.v
