# ===========================================================================
# handoff.mk : hand-off views and timing reports of both levels
# ===========================================================================

H              = $(B)/handoff
T              = $(B)/timing
HANDOFF_MODES  = func shift
HANDOFF_RULES  = $(PLATFORM)/rcx_patterns.rules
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

# The GDS is the flow's own, the one that sign-off reads. Netlists and
# parasitics come from one session on the final database, and each mode's
# constraints from a session with every corner loaded.
define handoff_level
$(H)/$(1)/$(1).gds: $(B)/$(1)/final/$(1).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(H)/$(1)/$(1).v $(H)/$(1)/$(1).lvs.v $(foreach corner,$(CORNERS),$(H)/$(1)/$(1)_$(corner).spef) &: \
        $(B)/$(1)/layout/final.odb flow/handoff_netlist.tcl flow/$(1).tcl $(HANDOFF_RULES) $(call handoff_block_views,$(1))
	@mkdir -p $(H)/$(1) $(B)/$(1)/logs
	$(call handoff_env,$(1)) HANDOFF_DIR=$(H)/$(1) WORK_DIR=$(B)/$(1)/handoff \
	    CELL_LIB=$(STDLIB) MACRO_LIBS="$(call handoff_macro_libs,$(1),slow)" RC_RULES=$(HANDOFF_RULES) \
	    $(PNR_RUN) flow/handoff_netlist.tcl $(call handoff_run,$(1),handoff_netlist)

$(H)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc $(call constraints_of,$(1)) flow/handoff_sdc.tcl \
        $(foreach corner,$(CORNERS),$(H)/$(1)/$(1)_$(corner).spef)
	$(call handoff_env,$(1)) MODE=$$* SDC_FILE=$$< SPEF_DIR=$(H)/$(1) RESULT=$$@ \
	    $(foreach corner,$(CORNERS),LIBS_$(corner)="$(call handoff_libs,$(1),$(corner))") \
	    $(PNR_TIMING_RUN) flow/handoff_sdc.tcl $(call handoff_run,$(1),handoff_sdc_$$*)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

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

handoff_views = $(H)/$(1)/$(1).gds $(H)/$(1)/$(1).lef $(H)/$(1)/$(1).v $(H)/$(1)/$(1).lvs.v \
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

define timing_level
$(T)/$(1)/$(2)_$(3).txt: $(H)/$(1)/$(1).$(2).sdc $(H)/$(1)/$(1)_$(3).spef flow/timing_report_level.tcl \
                         $(timing_scripts) $(call handoff_block_views,$(1))
	@mkdir -p $$(@D) $(T)/rows
	@rm -f $(T)/rows/$(1)_$(2)_$(3).tsv
	-$(call handoff_env,$(1)) LIBS="$(call handoff_libs,$(1),$(3))" SDC=$(H)/$(1)/$(1).$(2).sdc \
	    SPEF=$(H)/$(1)/$(1)_$(3).spef PARTITION=$(TIMING_PARTITION) OCV="$(HANDOFF_OCV)" \
	    LABEL="$(1), mode $(2), corner $(3): $(B)/$(1)/layout/final.odb, $(1)_$(3).spef, $(1).$(2).sdc" \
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
                         scripts/flat_load.tcl scripts/locked_limits signoff/$(TIMING_TOP).limits.toml
	@mkdir -p $$(@D) $(T)/rows
	@rm -f $(T)/rows/flat_$(1)_$(2).tsv
	-TOP=$(TIMING_TOP) PARTITION=$(TIMING_PARTITION) STAGE=final TREE=1 MODE=$(1) CORNER=$(2) \
	    LIMITS=signoff/$(TIMING_TOP).limits.toml LIBS="$(call handoff_libs,$(TIMING_PARTITION),$(2))" \
	    TOP_NETLIST=$(H)/$(TIMING_TOP)/$(TIMING_TOP).v TOP_SPEF=$(H)/$(TIMING_TOP)/$(TIMING_TOP)_$(2).spef \
	    PARTITION_NETLIST=$(H)/$(TIMING_PARTITION)/$(TIMING_PARTITION).v \
	    PARTITION_SPEF=$(H)/$(TIMING_PARTITION)/$(TIMING_PARTITION)_$(2).spef \
	    SDC=$(H)/$(TIMING_TOP)/$(TIMING_TOP).$(1).sdc OCV="$(HANDOFF_OCV)" \
	    LABEL="flat $(TIMING_TOP) with its $(TIMING_PARTITION) instances, mode $(1), corner $(2): handoff netlists and parasitics, $(TIMING_TOP).$(1).sdc" \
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

.PHONY: timing-reports
timing-reports: $(T)/summary.txt
	@cat $<
