# ===========================================================================
# masks.mk : layer compare of two GDS files, masks to remake
# ===========================================================================

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

# MASKS_BASE_GDS, the release's GDS, comes on the command line. The GDS
# is taken as it lies, without a rule that would rebuild it.
GDS_COMPARE      = $(or $(PYTHON_EXE),python3) scripts/gds_compare
MASKS_THREADS    = 4
MASKS_TIME_LIMIT = 3600
MASKS_NEW_GDS   ?= $(B)/olesno_seq/final/olesno_seq.gds
MASKS_OUT        = $(B)/eco

# $(call gds_compare_run,MODE,REPORT): the compare of the two files, its
# report kept and shown, with the compare's exit status. Each run writes
# a file of its own and moves it into place whole, since two runs at once
# into one report interleave their lines.
define gds_compare_run
@test -n "$(MASKS_BASE_GDS)" || { echo "$@: MASKS_BASE_GDS is not set"; exit 1; }
@mkdir -p $(MASKS_OUT)
$(GDS_COMPARE) --$(1) --threads $(MASKS_THREADS) --time-limit $(MASKS_TIME_LIMIT) \
    $(MASKS_BASE_GDS) $(MASKS_NEW_GDS) > $(2).$$$$ 2>&1; \
    status=$$?; cat $(2).$$$$; mv -f $(2).$$$$ $(2); \
    test $$status -le 2 || echo "$@: the compare was stopped (exit $$status)"; exit $$status
endef

# ---------------------------------------------------------------------------
# Real use
# ---------------------------------------------------------------------------

# masks passes when no base layer differs and lists the metal and via
# layers to remake; masks-identical passes only on no difference at all.
.PHONY: masks masks-identical
masks:
	$(call gds_compare_run,masks,$(MASKS_OUT)/masks.txt)

masks-identical:
	$(call gds_compare_run,identical,$(MASKS_OUT)/masks_identical.txt)

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------

# Pairs drawn from the kit's cells against old.gds. Each case must end in
# its exit status and verdict line: 0 for a pass, 1 for a difference and
# 2 for a compare that cannot run. The same case differs from old.gds in
# its bytes only, and the unnamed case adds a shape on Metal1's layer
# number with a datatype that the kit's layer file does not name.
GDS_CASE_OUT = $(B)/gds_compare/case
GDS_CASE_GDS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
comma       := ,

# $(call gds_case,NAME,MODE,NEW FILE,EXIT,VERDICT PATTERN)
gds_case = $(GDS_COMPARE) --$(2) --threads $(MASKS_THREADS) --time-limit 120 \
               $(GDS_CASE_OUT)/old.gds $(GDS_CASE_OUT)/$(3).gds > $(GDS_CASE_OUT)/$(1).txt 2>&1; \
           status=$$?; verdict=$$(tail -n 1 $(GDS_CASE_OUT)/$(1).txt); \
           if test $$status -eq $(4) && echo "$$verdict" | grep -Eq '$(5)'; then \
               printf 'test-gds-compare: %-16s exit %s as planned: %s\n' $(1) $$status "$$verdict"; \
           else \
               failed=$$((failed + 1)); \
               printf 'test-gds-compare: %-16s exit %s, %s planned: %s\n' $(1) $$status $(4) "$$verdict"; \
           fi;

.PHONY: test-gds-compare
test-gds-compare:
	@rm -rf $(GDS_CASE_OUT)
	$(or $(PYTHON_EXE),python3) tests/cases/gds_compare/gds_cases.py $(GDS_CASE_GDS) $(GDS_CASE_OUT)
	@! cmp -s $(GDS_CASE_OUT)/old.gds $(GDS_CASE_OUT)/same.gds \
	    || { echo "test-gds-compare: same.gds is old.gds byte for byte"; exit 1; }
	@failed=0; \
	$(call gds_case,identical,identical,same,0,^gds_compare PASS identical gds_case: 13 layers$(comma) no difference) \
	$(call gds_case,moved,masks,moved,1,^gds_compare FAIL masks gds_case: [0-9]+ base layers differ: Activ.drawing$(comma) GatPoly.drawing) \
	$(call gds_case,wired,masks,wired,0,^gds_compare PASS masks gds_case: no base layer differs$(comma) 2 metal and via layers changed: Via1.drawing$(comma) Metal2.drawing;) \
	$(call gds_case,wired_identical,identical,wired,1,^gds_compare FAIL identical gds_case: 2 layers differ: Via1.drawing$(comma) Metal2.drawing$$) \
	$(call gds_case,relabelled,identical,relabelled,1,^gds_compare FAIL identical gds_case: 1 layer differs: Metal2.text$$) \
	$(call gds_case,unnamed,masks,unnamed,1,^gds_compare FAIL masks gds_case: 1 base layer differs: unnamed 8/99$$) \
	$(call gds_case,renamed,masks,renamed,2,^gds_compare FAIL masks: cannot compare: top cells differ) \
	$(call gds_case,truncated,masks,truncated,2,^gds_compare FAIL masks: cannot compare: .*truncated.gds cannot be read) \
	$(call gds_case,abstract,masks,abstract,2,^gds_compare FAIL masks: cannot compare: .*abstract.gds holds no Activ.drawing) \
	test $$failed -eq 0 || { echo "test-gds-compare: $$failed cases did not end as planned"; exit 1; }
