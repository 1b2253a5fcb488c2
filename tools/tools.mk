# ===========================================================================
# tools.mk : tool commands and their options
# ===========================================================================

# ---------------------------------------------------------------------------
# Threads
# ---------------------------------------------------------------------------

# One run takes at most 8 threads, or two runs of 4 go side by side.
THREADS        ?= 4

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_RUN       = gatesyn tools/synth.tcl
SYNTH_NETLIST   = synth.v
SYNTH_STAGES    = synth_stages

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------

# Under --no-guess a constraint that matches nothing stops the run, and the
# hook names the checks that end each stage.
PNR_RUN         = laypnr --no-guess -no_splash -no_init -threads $(THREADS) -exit
PNR_HOOK        = tools/stage_checks.tcl

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

EQUIV_RUN       = tools/equiv.sh
EQUIV_BUDGET   ?= 1800
