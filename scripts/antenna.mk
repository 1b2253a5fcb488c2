# ===========================================================================
# antenna.mk : strict antenna check of the top's GDS
# ===========================================================================

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

# The GDS is taken as it lies, without a rule that would rebuild it.
ANTENNA_RUN     = $(or $(PYTHON_EXE),python3) scripts/strict_antenna
ANTENNA_THREADS = 4
ANTENNA_TOP     = olesno_seq
ANTENNA_GDS     = $(B)/$(ANTENNA_TOP)/final/$(ANTENNA_TOP).gds
ANTENNA_OUT     = $(B)/antenna

# ---------------------------------------------------------------------------
# Top-level GDS
# ---------------------------------------------------------------------------

.PHONY: antenna-strict
antenna-strict:
	@mkdir -p $(ANTENNA_OUT)
	@sha256sum $(ANTENNA_GDS) | tee $(ANTENNA_OUT)/$(ANTENNA_TOP).gds.sha256
	$(ANTENNA_RUN) --gds $(ANTENNA_GDS) --top $(ANTENNA_TOP) --out $(ANTENNA_OUT) \
	    --threads $(ANTENNA_THREADS) > $(ANTENNA_OUT)/$(ANTENNA_TOP).txt 2>&1; \
	    status=$$?; cat $(ANTENNA_OUT)/$(ANTENNA_TOP).txt; exit $$status

# ---------------------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------------------

# The floating and late gates must fail Ant.b_Metal2 at (0, 0) and (40, 0)
# in bad_gate's own um, and the verdict must be a FAIL on those two with
# exit 1. The marginal gate's six markers stand by the allowance, and the
# protected gate at (120, 0) passes.
ANTENNA_CASE = $(ANTENNA_OUT)/case

.PHONY: test-antenna-strict
test-antenna-strict:
	@mkdir -p $(ANTENNA_CASE)
	$(or $(PYTHON_EXE),python3) tests/cases/strict_antenna/bad_gate.py $(ANTENNA_CASE)
	@$(ANTENNA_RUN) --gds $(ANTENNA_CASE)/bad_gate.gds --top bad_gate --out $(ANTENNA_CASE) \
	    --threads $(ANTENNA_THREADS) > $(ANTENNA_CASE)/bad_gate.txt 2>&1; status=$$?; \
	cat $(ANTENNA_CASE)/bad_gate.txt; \
	test $$status -eq 1 || { echo "test-antenna-strict: exit $$status on the bad input, 1 expected"; exit 1; }; \
	grep -qF 'strict_antenna FAIL bad_gate: 2 gates over the limits (12 markers), 6 markers covered' \
	    $(ANTENNA_CASE)/bad_gate.txt || { echo "test-antenna-strict: no FAIL verdict on 2 gates and 1 allowed"; exit 1; }; \
	for place in '(0.000, 0.000)' '(40.000, 0.000)'; do \
	    grep -qF "  Ant.b_Metal2 bad_gate $$place ratio" $(ANTENNA_CASE)/bad_gate.txt \
	        || { echo "test-antenna-strict: no Ant.b_Metal2 marker at $$place"; exit 1; }; \
	done; \
	! grep -qF '(120.000, 0.000)' $(ANTENNA_CASE)/bad_gate.txt \
	    || { echo "test-antenna-strict: marker on the protected gate"; exit 1; }; \
	echo "test-antenna-strict: the bad input fails, as it must"
