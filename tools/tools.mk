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
# Simulation
# ---------------------------------------------------------------------------

# Called as $(call SIM_RUN,TOP,FILE_LIST,PLUSARGS); the simulator runs in
# four states and exits non-zero on an error or a failed assertion.
SIM_RUN         = poppy sim --threads $(THREADS) --top $(1) -f $(2) $(3)
GATE_SIM_RUN    = poppy sim --threads $(THREADS) -nospecify --top $(1) -f $(2) $(3)

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

EQUIV_RUN       = tools/equiv.sh
EQUIV_BUDGET   ?= 1800
