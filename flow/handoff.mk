# ===========================================================================
# handoff.mk : hand-off views and timing reports of both levels
# ===========================================================================

H              = $(B)/handoff
T              = $(B)/timing
HANDOFF_MODES  = func shift
HANDOFF_OCV    = 0.95 1.05

# ---------------------------------------------------------------------------
# Libraries by level and corner
# ---------------------------------------------------------------------------

# The top holds one kind of SRAM and the partition, which it reads by its
# own views.
handoff_srams_seq_domain  = $(SRAM_1P) $(SRAM_2P)
handoff_srams_olesno_seq  = $(SRAM_1P)
handoff_blocks_olesno_seq = seq_domain

handoff_macro_libs = $(foreach sram,$(handoff_srams_$(1)),$(call sram_lib_at,$(sram),$(2))) \
                     $(foreach block,$(handoff_blocks_$(1)),$(B)/$(block)/views/$(block)_$(2).lib)
handoff_libs       = $(call cell_lib_at,$(2)) $(call handoff_macro_libs,$(1),$(2))
handoff_block_views = $(foreach block,$(handoff_blocks_$(1)),$(B)/$(block)/views/$(block).lef \
                        $(foreach corner,$(CORNERS),$(B)/$(block)/views/$(block)_$(corner).lib))

handoff_env = LEVEL=$(1) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$($(1)_LEFS)" \
              DATABASE=$(B)/$(1)/layout/final.odb CORNERS="$(CORNERS)"

handoff_run = > $(B)/$(1)/logs/$(2).log 2>&1 || { tail -20 $(B)/$(1)/logs/$(2).log; exit 1; }

# ---------------------------------------------------------------------------
# Views of each level
# ---------------------------------------------------------------------------

# The GDS is the flow's own, the one that sign-off reads. Netlists come
# from a session on the final database, and each mode's constraints from a
# session with every corner loaded.
define handoff_level
$(H)/$(1)/$(1).gds: $(B)/$(1)/final/$(1).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(H)/$(1)/$(1).v $(H)/$(1)/$(1).lvs.v &: $(B)/$(1)/layout/final.odb flow/handoff_netlist.tcl $(call handoff_block_views,$(1))
	@mkdir -p $(H)/$(1) $(B)/$(1)/logs
	$(call handoff_env,$(1)) HANDOFF_DIR=$(H)/$(1) CELL_LIB=$(STDLIB) MACRO_LIBS="$(call handoff_macro_libs,$(1),slow)" \
	    $(PNR_RUN) flow/handoff_netlist.tcl $(call handoff_run,$(1),handoff_netlist)

$(H)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc $(call constraints_of,$(1)) flow/handoff_sdc.tcl \
        $(foreach corner,$(CORNERS),$(H)/$(1)/$(1)_$(corner).spef)
	$(call handoff_env,$(1)) MODE=$$* SDC_FILE=$$< SPEF_DIR=$(H)/$(1) RESULT=$$@ \
	    $(foreach corner,$(CORNERS),LIBS_$(corner)="$(call handoff_libs,$(1),$(corner))") \
	    $(PNR_TIMING_RUN) flow/handoff_sdc.tcl $(call handoff_run,$(1),handoff_sdc_$$*)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Each corner's SPEF is the extraction that the level's sign-off run timed,
# copied unchanged, so the chip is timed with the parasitics that signed the
# block off. Sign-off names its corners after the cells' Liberty. The run
# must have read this very DEF, and a missing run or corner stops the
# hand-off. SIGNOFF_RUN_LEVEL names another run folder than make signoff's.
signoff_run  = $(or $(SIGNOFF_RUN_$(1)),$(SIGNOFF_OUT)/$(1))
signoff_spef = $(call signoff_run,$(1))/parasitics/$(cells_$(2)).spef

define handoff_parasitics
$(call signoff_run,$(1))/report.json $(foreach corner,$(CORNERS),$(call signoff_spef,$(1),$(corner))):
	@echo "ERROR: $$@ is missing. The hand-off takes the parasitics of the sign-off run of $(1) (make signoff)."
	@exit 1

$(foreach corner,$(CORNERS),$(H)/$(1)/$(1)_$(corner).spef) $(H)/$(1)/$(1).parasitics.txt &: \
        $(call signoff_run,$(1))/report.json $(foreach corner,$(CORNERS),$(call signoff_spef,$(1),$(corner))) \
        $(B)/$(1)/final/$(1).def scripts/judged_by_signoff
	@scripts/judged_by_signoff $(B)/$(1)/final/$(1).def $(call signoff_run,$(1)) \
	    || { echo "ERROR: the sign-off run in $(call signoff_run,$(1)) did not read $(B)/$(1)/final/$(1).def"; exit 1; }
	@mkdir -p $(H)/$(1)
	$(foreach corner,$(CORNERS),cp $(call signoff_spef,$(1),$(corner)) $(H)/$(1)/$(1)_$(corner).spef;)
	@{ echo "$(1): parasitics of the sign-off run in $(call signoff_run,$(1)), verdict $$$$(jq -r .verdict $(call signoff_run,$(1))/report.json)," \
	       "which read $(B)/$(1)/final/$(1).def"; \
	   (cd $(H)/$(1) && sha256sum $(foreach corner,$(CORNERS),$(1)_$(corner).spef)); } > $(H)/$(1)/$(1).parasitics.txt
	@cat $(H)/$(1)/$(1).parasitics.txt
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_parasitics,$(level))))

# Make keeps a built copy when its sign-off run is gone, so the hand-off and
# the timing reports check the copies against the run every time.
check_parasitics = scripts/judged_by_signoff $(B)/$(1)/final/$(1).def $(call signoff_run,$(1)) \
                       || { echo "ERROR: no sign-off run in $(call signoff_run,$(1)) read $(B)/$(1)/final/$(1).def"; exit 1; }; \
                   $(foreach corner,$(CORNERS),test -f $(call signoff_spef,$(1),$(corner)) \
                       || { echo "ERROR: $(call signoff_spef,$(1),$(corner)) is missing"; exit 1; }; \
                       cmp -s $(call signoff_spef,$(1),$(corner)) $(H)/$(1)/$(1)_$(corner).spef \
                       || { echo "ERROR: $(H)/$(1)/$(1)_$(corner).spef differs from $(call signoff_spef,$(1),$(corner))"; exit 1; };) \
                   echo "$(1): the SPEF of each corner is that of the sign-off run in $(call signoff_run,$(1))"

# The partition's abstract and timing views are those the top is built
# against.
$(H)/seq_domain/seq_domain.lef: $(B)/seq_domain/views/seq_domain.lef
	@mkdir -p $(@D)
	cp $< $@

$(H)/seq_domain/seq_domain_%.lib: $(B)/seq_domain/views/seq_domain_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The top's views are written as the partition's are: one corner a session,
# from its constraints without the input drivers. A timing model cannot
# hold an exception that names its end, and the router stops on one, so the
# clock crossings lose their bounds here. Their paths are then timed as one
# cycle between the clocks, which can only tighten the model.
$(B)/olesno_seq/handoff/olesno_seq.views.sdc: $(call constraints_of,olesno_seq) flow/handoff.mk
	@mkdir -p $(@D)
	{ sed -e '/^source constraints/d' -e '/-to \[get_clocks/d' constraints/olesno_seq.func.sdc; \
	  sed '/set_driving_cell/d' constraints/olesno_seq.ports.sdc; } > $@

$(H)/olesno_seq/olesno_seq_%.lib: $(B)/olesno_seq/layout/final.odb $(B)/olesno_seq/handoff/olesno_seq.views.sdc \
                                  flow/abstract.tcl $(call handoff_block_views,olesno_seq)
	@mkdir -p $(@D)
	$(call stage_env,olesno_seq,abstract) STAGE_IN=$(B)/olesno_seq/layout/final.odb \
	    SDC_FILE=$(B)/olesno_seq/handoff/olesno_seq.views.sdc CLOCK_TREE_BUILT=1 \
	    VIEWS_DIR=$(H)/olesno_seq CORNER=$* CELL_LIB=$(call cell_lib_at,$*) \
	    MACRO_LIBS="$(call handoff_macro_libs,olesno_seq,$*)" \
	    $(PNR_RUN) flow/abstract.tcl $(call handoff_run,olesno_seq,handoff_views_$*)

$(H)/olesno_seq/olesno_seq.lef: $(H)/olesno_seq/olesno_seq_slow.lib

# ---------------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------------

handoff_views = $(H)/$(1)/$(1).gds $(H)/$(1)/$(1).lef $(H)/$(1)/$(1).v $(H)/$(1)/$(1).lvs.v $(H)/$(1)/$(1).parasitics.txt \
                $(foreach corner,$(CORNERS),$(H)/$(1)/$(1)_$(corner).lib $(H)/$(1)/$(1)_$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),$(H)/$(1)/$(1).$(mode).sdc)

# Each level's views are read back before the hand-off counts as built.
check_views = scripts/check_views --level $(1) --lef $(H)/$(1)/$(1).lef --netlist $(H)/$(1)/$(1).v \
                  --lvs-netlist $(H)/$(1)/$(1).lvs.v \
                  --liberty $(foreach corner,$(CORNERS),$(H)/$(1)/$(1)_$(corner).lib) \
                  --sdc $(foreach mode,$(HANDOFF_MODES),$(H)/$(1)/$(1).$(mode).sdc) \
                  $(foreach corner,$(CORNERS),--libs "$(corner):$(call handoff_libs,$(1),$(corner))") \
                  --run "$(PNR_TIMING_RUN)"

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),$(call handoff_views,$(level)))
	@$(foreach level,$(LEVELS),$(call check_parasitics,$(level));)
	@failed=0; \
	$(foreach level,$(LEVELS),$(call check_views,$(level)) > $(H)/$(level)/check_views.txt 2>&1 || failed=1; \
	    cat $(H)/$(level)/check_views.txt;) \
	test $$failed -eq 0

# The check must reject views that disagree: the case holds a LEF with a
# renamed pin and constraints that name a missing port.
CHECK_VIEWS_CASE = tests/cases/check_views

.PHONY: test-check-views
test-check-views:
	@mkdir -p $(B)
	@scripts/check_views --level views_case --lef $(CHECK_VIEWS_CASE)/views_case.lef \
	    --netlist $(CHECK_VIEWS_CASE)/views_case.v --liberty $(CHECK_VIEWS_CASE)/views_case.lib \
	    --sdc $(CHECK_VIEWS_CASE)/views_case.sdc --libs "slow:$(call cell_lib_at,slow)" --libs "fast:$(call cell_lib_at,fast)" --run "$(PNR_TIMING_RUN)" \
	    > $(B)/check_views_good.txt 2>&1 \
	    || { cat $(B)/check_views_good.txt; echo "check_views failed the good case"; exit 1; }
	@if scripts/check_views --level views_case --lef $(CHECK_VIEWS_CASE)/views_case_renamed_pin.lef \
	        --netlist $(CHECK_VIEWS_CASE)/views_case.v --liberty $(CHECK_VIEWS_CASE)/views_case.lib \
	        --sdc $(CHECK_VIEWS_CASE)/views_case_missing_port.sdc --libs "slow:$(call cell_lib_at,slow)" --libs "fast:$(call cell_lib_at,fast)" \
	        --run "$(PNR_TIMING_RUN)" > $(B)/check_views_bad.txt 2>&1; then \
	    cat $(B)/check_views_bad.txt; echo "check_views passed the bad case"; exit 1; fi
	@grep -q '^FAIL  lef ports' $(B)/check_views_bad.txt \
	    || { cat $(B)/check_views_bad.txt; echo "check_views missed the renamed pin"; exit 1; }
	@grep -q '^FAIL  sdc views_case_missing_port slow' $(B)/check_views_bad.txt \
	    || { cat $(B)/check_views_bad.txt; echo "check_views missed the missing port"; exit 1; }
	@grep -c '^FAIL' $(B)/check_views_bad.txt | sed 's/$$/ items failed in the bad case, as planned/'

# ---------------------------------------------------------------------------
# Timing reports
# ---------------------------------------------------------------------------

# Each level, mode and corner is timed in a session of its own on the final
# database, with the stand-alone constraints and that corner's parasitics.
# The router ends a session that finds a pin over its limit with a failing
# status, which the report lists itself, so a session counts as run once it
# has written its summary row, the last thing it writes.
TIMING_PARTITION = seq_domain
TIMING_TOP       = olesno_seq
timing_scripts   = flow/timing_report_checks.tcl

# The platform's copy of the single-port SRAM's Liberty gives A_DOUT a
# max_capacitance of "6.4e-14" in a library whose unit is 1 pF, which every
# load breaks. Sign-off holds those pins at 0.064 pF, the value of the kit's
# own SRAM Liberty, so the reports read the kit's files. They must differ
# from the platform's in that limit alone.
SRAM_DOUT_LIMIT = 0.064
timing_sram_lib = $(KIT)/sg13g2_sram/lib/$(1)_$(srams_$(2)).lib
timing_libs     = $(call cell_lib_at,$(2)) \
                  $(foreach sram,$(handoff_srams_$(1)),$(call timing_sram_lib,$(sram),$(2))) \
                  $(foreach block,$(handoff_blocks_$(1)),$(B)/$(block)/views/$(block)_$(2).lib)
timing_sram_pairs = $(foreach sram,$(SRAM_1P) $(SRAM_2P),$(foreach corner,$(CORNERS),\
                        $(call sram_lib_at,$(sram),$(corner)):$(call timing_sram_lib,$(sram),$(corner))))

$(T)/sram_views.txt: $(subst :, ,$(timing_sram_pairs)) flow/handoff.mk
	@mkdir -p $(@D)
	@rm -f $@
	@set -e; for pair in $(timing_sram_pairs); do \
	    flow=$${pair%%:*}; kit=$${pair#*:}; \
	    sed '/max_capacitance/d' $$flow > $@.flow; sed '/max_capacitance/d' $$kit > $@.kit; \
	    cmp -s $@.flow $@.kit || { echo "ERROR: $$kit differs from $$flow beyond max_capacitance" >&2; exit 1; }; \
	    limits=$$(sed -n 's/^[[:space:]]*max_capacitance[[:space:]]*:[[:space:]]*\([^;]*\);.*/\1/p' $$kit | tr -d ' "' | sort -u); \
	    test "$$limits" = "$(SRAM_DOUT_LIMIT)" || { echo "ERROR: $$kit holds max_capacitance '$$limits', not $(SRAM_DOUT_LIMIT)" >&2; exit 1; }; \
	    echo "$$(basename $$kit): max_capacitance $$limits pF, otherwise equal to $$flow"; \
	  done > $@.new; rm -f $@.flow $@.kit; mv $@.new $@
	@cat $@

timing_env = OCV="$(HANDOFF_OCV)" SRAM_DOUT_LIMIT=$(SRAM_DOUT_LIMIT)

define timing_level
$(T)/$(1)/$(2)_$(3).txt: $(H)/$(1)/$(1).$(2).sdc $(H)/$(1)/$(1)_$(3).spef $(H)/$(1)/$(1).parasitics.txt \
                         flow/timing_report_level.tcl $(timing_scripts) $(call handoff_block_views,$(1)) $(T)/sram_views.txt
	@mkdir -p $$(@D) $(T)/rows
	@rm -f $(T)/rows/$(1)_$(2)_$(3).tsv
	-$(call handoff_env,$(1)) LIBS="$(call timing_libs,$(1),$(3))" SDC=$(H)/$(1)/$(1).$(2).sdc \
	    SPEF=$(H)/$(1)/$(1)_$(3).spef PARTITION=$(TIMING_PARTITION) $(timing_env) \
	    LABEL="$(1), mode $(2), corner $(3): $(B)/$(1)/layout/final.odb, $(1)_$(3).spef, $(1).$(2).sdc" \
	    SPEF_SOURCE="$$$$(head -1 $(H)/$(1)/$(1).parasitics.txt)" \
	    RESULT=$$@ ROW=$(T)/rows/$(1)_$(2)_$(3).tsv ROW_NAME="$(1) $(2) $(3)" \
	    $(PNR_TIMING_RUN) flow/timing_report_level.tcl > $(T)/$(1)/$(2)_$(3).log 2>&1
	@test -s $(T)/rows/$(1)_$(2)_$(3).tsv || { tail -20 $(T)/$(1)/$(2)_$(3).log; rm -f $$@; exit 1; }
endef

# The flat row links the top's netlist with the partition's in each of its
# instances, each with its own parasitics, and takes the top's constraints.
define timing_flat
$(T)/flat/$(1)_$(2).txt: $(H)/$(TIMING_TOP)/$(TIMING_TOP).$(1).sdc $(H)/$(TIMING_TOP)/$(TIMING_TOP)_$(2).spef \
                         $(H)/$(TIMING_PARTITION)/$(TIMING_PARTITION)_$(2).spef $(H)/$(TIMING_TOP)/$(TIMING_TOP).v \
                         $(H)/$(TIMING_PARTITION)/$(TIMING_PARTITION).v flow/timing_report_flat.tcl $(timing_scripts) \
                         scripts/flat_load.tcl scripts/locked_limits signoff/$(TIMING_TOP).limits.toml $(T)/sram_views.txt
	@mkdir -p $$(@D) $(T)/rows
	@rm -f $(T)/rows/flat_$(1)_$(2).tsv
	-TOP=$(TIMING_TOP) PARTITION=$(TIMING_PARTITION) STAGE=final TREE=1 MODE=$(1) CORNER=$(2) \
	    LIMITS=signoff/$(TIMING_TOP).limits.toml LIBS="$(call timing_libs,$(TIMING_PARTITION),$(2))" \
	    TOP_NETLIST=$(H)/$(TIMING_TOP)/$(TIMING_TOP).v TOP_SPEF=$(H)/$(TIMING_TOP)/$(TIMING_TOP)_$(2).spef \
	    PARTITION_NETLIST=$(H)/$(TIMING_PARTITION)/$(TIMING_PARTITION).v \
	    PARTITION_SPEF=$(H)/$(TIMING_PARTITION)/$(TIMING_PARTITION)_$(2).spef \
	    SDC=$(H)/$(TIMING_TOP)/$(TIMING_TOP).$(1).sdc $(timing_env) \
	    LABEL="flat $(TIMING_TOP) with its $(TIMING_PARTITION) instances, mode $(1), corner $(2): handoff netlists and parasitics, $(TIMING_TOP).$(1).sdc" \
	    SPEF_SOURCE="sign-off runs $(call signoff_run,$(TIMING_TOP)) and $(call signoff_run,$(TIMING_PARTITION))" \
	    RESULT=$$@ ROW=$(T)/rows/flat_$(1)_$(2).tsv ROW_NAME="flat $(1) $(2)" \
	    $(PNR_TIMING_RUN) flow/timing_report_flat.tcl > $(T)/flat/$(1)_$(2).log 2>&1
	@test -s $(T)/rows/flat_$(1)_$(2).tsv || { tail -20 $(T)/flat/$(1)_$(2).log; rm -f $$@; exit 1; }
endef

timing_names = $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(level)/$(mode)_$(corner)))) \
               $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),flat/$(mode)_$(corner)))

$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
    $(eval $(call timing_level,$(level),$(mode),$(corner))))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(eval $(call timing_flat,$(mode),$(corner)))))

$(T)/summary.txt: $(foreach name,$(timing_names),$(T)/$(name).txt)
	{ echo "level mode corner setup_wns_ns setup_tns_ns hold_wns_ns setup_violating hold_violating setup_worst_ns hold_worst_ns"; \
	  $(foreach name,$(timing_names),cat $(T)/rows/$(subst /,_,$(name)).tsv;) } \
	    | awk '{ printf "%-11s %-6s %-7s %13s %13s %12s %16s %15s %15s %14s\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8, $$9, $$10 }' > $@

# Each level's worst slacks are set against the figures of the sign-off run
# whose parasitics they read. The flat rows have no sign-off figure.
SIGNOFF_TOLERANCE_NS = 0.010
level_rows = $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(T)/rows/$(level)_$(mode)_$(corner).tsv)))

$(T)/signoff_compare.txt: $(T)/summary.txt scripts/signoff_compare $(foreach level,$(LEVELS),$(call signoff_run,$(level))/report.json)
	@rm -f $@
	scripts/signoff_compare --tolerance $(SIGNOFF_TOLERANCE_NS) \
	    $(foreach corner,$(CORNERS),--corner $(corner)=$(cells_$(corner))) \
	    $(foreach level,$(LEVELS),--signoff $(level)=$(call signoff_run,$(level))/report.json) \
	    $(level_rows) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

# The comparison must reject a slack 20 ps from sign-off's and a row that
# sign-off has no figure for.
SIGNOFF_COMPARE_CASE = tests/cases/signoff_compare
signoff_compare_case = scripts/signoff_compare --tolerance $(SIGNOFF_TOLERANCE_NS) \
                           $(foreach corner,$(CORNERS),--corner $(corner)=$(cells_$(corner))) \
                           --signoff compare_case=$(SIGNOFF_COMPARE_CASE)/report.json

.PHONY: test-signoff-compare
test-signoff-compare:
	@mkdir -p $(B)
	@$(signoff_compare_case) $(SIGNOFF_COMPARE_CASE)/func_slow.tsv $(SIGNOFF_COMPARE_CASE)/func_fast.tsv \
	    > $(B)/signoff_compare_good.txt 2>&1 \
	    || { cat $(B)/signoff_compare_good.txt; echo "signoff_compare failed the good case"; exit 1; }
	@if $(signoff_compare_case) $(SIGNOFF_COMPARE_CASE)/func_slow.tsv $(SIGNOFF_COMPARE_CASE)/func_fast_off.tsv \
	        $(SIGNOFF_COMPARE_CASE)/func_typ.tsv > $(B)/signoff_compare_bad.txt 2>&1; then \
	    cat $(B)/signoff_compare_bad.txt; echo "signoff_compare passed the bad case"; exit 1; fi
	@grep -q '^compare_case func   fast    setup .* OVER$$' $(B)/signoff_compare_bad.txt \
	    || { cat $(B)/signoff_compare_bad.txt; echo "signoff_compare missed the 20 ps difference"; exit 1; }
	@grep -q '^compare_case func   typ     setup .* no sign-off figure$$' $(B)/signoff_compare_bad.txt \
	    || { cat $(B)/signoff_compare_bad.txt; echo "signoff_compare missed the row without a figure"; exit 1; }
	@tail -1 $(B)/signoff_compare_bad.txt | sed 's/$$/ in the bad case, as planned/'

.PHONY: timing-reports
timing-reports: $(T)/summary.txt $(T)/signoff_compare.txt
	@$(foreach level,$(LEVELS),$(call check_parasitics,$(level));)
	@cat $^
