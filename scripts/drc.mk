# ===========================================================================
# drc.mk : DRC marker counts of the sign-off runs
# ===========================================================================

# ---------------------------------------------------------------------------
# Runs read
# ---------------------------------------------------------------------------

# The top's extra rules run apart from its main configuration, in the
# folder named here. DRC_RUNS on the command line reads other runs, and
# DRC_WHERE=1 lists every marker in or across an outline.
DRC_MARKERS         = $(or $(PYTHON_EXE),python3) scripts/drc_markers
DRC_RUNS_seq_domain = $(B)/signoff/seq_domain
DRC_RUNS_olesno_seq = $(B)/signoff/olesno_seq $(B)/signoff/olesno_seq_drc

# ---------------------------------------------------------------------------
# Extra rules of the top
# ---------------------------------------------------------------------------

# Sign-off cuts a partition down to a black box only once the partition's
# own run has passed. Started while that run still went (run r20), the
# top's extra rules checked the four partitions whole, with about ten
# times the shapes, and each report ran about eight times as long. So the
# run waits for a partition report that says PASS and is newer than the
# partition's GDS.
DRC_EXTRA_CORES ?= 4

.PHONY: drc-extra-olesno_seq
drc-extra-olesno_seq: $(B)/olesno_seq/final/olesno_seq.gds
	@report=$(B)/signoff/seq_domain/report.json; \
	    $(or $(PYTHON_EXE),python3) -c "import json,sys; sys.exit(json.load(open('$$report'))['verdict'] != 'PASS')" \
	        2>/dev/null && test $$report -nt $(B)/seq_domain/final/seq_domain.gds \
	    || { echo "drc-extra-olesno_seq: $$report is missing, older than the partition's GDS or not PASS"; exit 1; }
	signoff run signoff/olesno_seq_drc.toml --only drc -j $(DRC_EXTRA_CORES) --out $(B)/signoff/olesno_seq_drc

# ---------------------------------------------------------------------------
# Marker counts
# ---------------------------------------------------------------------------

.PHONY: $(foreach level,$(LEVELS),drc-markers-$(level))
$(foreach level,$(LEVELS),drc-markers-$(level)): drc-markers-%:
	$(DRC_MARKERS) $* $(or $(DRC_RUNS),$(DRC_RUNS_$*)) --def $(B)/$*/final/$*.def \
	    --lef "$(CELL_LEF) $($*_LEFS)" $(if $(DRC_WHERE),--where)

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------

# The good case must give its seven markers, and every other case must stop
# the reader with exit 2: a missing folder, a run killed after writing an
# empty report, a deck started without a report, a log with an error, a
# truncated report, a marker without a shape, one in a cell that is placed
# nowhere, a count that differs from the log's and a report without its
# log.
DRC_CASES = tests/cases/drc_markers
DRC_BAD   = missing killed unfinished error truncated unplaced orphan miscount nolog

.PHONY: test-drc-markers
test-drc-markers:
	@$(DRC_MARKERS) drc_case $(DRC_CASES)/good --def $(DRC_CASES)/case.def --lef $(DRC_CASES)/case.lef \
	    | grep -qF 'drc_markers drc_case: 1 reports, 7 markers: 4 inside, 1 across and 2 outside the outlines' \
	    || { echo "test-drc-markers: wrong counts on the good case"; exit 1; }
	@for case in $(DRC_BAD); do \
	    $(DRC_MARKERS) drc_case $(DRC_CASES)/$$case --def $(DRC_CASES)/case.def --lef $(DRC_CASES)/case.lef \
	        > /dev/null 2>&1; status=$$?; \
	    test $$status -eq 2 || { echo "test-drc-markers: exit $$status on case $$case, 2 expected"; exit 1; }; \
	done
	@echo "test-drc-markers: the good case counts right and the $(words $(DRC_BAD)) bad cases stop the reader"

# ---------------------------------------------------------------------------
# Kit deck on the real layout
# ---------------------------------------------------------------------------

# Sign-off checks a copy of the layout in which the SRAMs and partitions are
# black boxes, cut down to part of their shapes. Markers inside those
# outlines can come from the cut, so the kit's own deck reads the level's
# GDS as built, for the tables named here.
KIT_DRC        = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
KIT_DRC_TABLES = nwell metaln

.PHONY: $(foreach level,$(LEVELS),drc-kit-$(level))
$(foreach level,$(LEVELS),drc-kit-$(level)): drc-kit-%: $(B)/$$*/final/$$*.gds
	rm -rf $(B)/drc_kit/$*
	mkdir -p $(B)/drc_kit/$*
	python3 $(KIT_DRC) --path=$< --topcell=$* $(foreach table,$(KIT_DRC_TABLES),--table=$(table)) \
	    --mp=$(THREADS) --run_dir=$(B)/drc_kit/$* > $(B)/drc_kit/$*.log 2>&1 \
	    || { tail -20 $(B)/drc_kit/$*.log; exit 1; }
	@ls $(B)/drc_kit/$*/*.lyrdb > /dev/null || { echo "drc-kit-$*: no report"; exit 1; }
	@for table in $(KIT_DRC_TABLES); do \
	    grep -qs "tables selected: $$table$$" $(B)/drc_kit/$*/*.log \
	        && grep -qs "run for tables '$$table' completed" $(B)/drc_kit/$*/*.log \
	        || { echo "drc-kit-$*: table $$table did not run"; exit 1; }; \
	done
	@for report in $(B)/drc_kit/$*/*.lyrdb; do \
	    echo "$$(basename $$report): $$(grep -c '<item>' $$report) markers"; \
	    grep -o "<category>'[^<]*'</category>" $$report | sort | uniq -c; \
	done | tee $(B)/drc_kit/$*.txt
