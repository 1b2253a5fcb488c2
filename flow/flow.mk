# ===========================================================================
# flow.mk : stages of both levels, redone when their inputs change
# ===========================================================================

B        = build
KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2

# Sign-off reads the platform's views, whose via rules differ from the
# kit's, so the flow takes them too and the kit's only where the platform
# has none.
view     = $(firstword $(wildcard $(PLATFORM)/$(1)) $(KIT)/$(2))
TECH_LEF = $(call view,lef/sg13g2_tech.lef,sg13g2_stdcell/lef/sg13g2_tech.lef)
CELL_LEF = $(call view,lef/sg13g2_stdcell.lef,sg13g2_stdcell/lef/sg13g2_stdcell.lef)
SRAM_1P  = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_2P  = RM_IHPSG13_2P_256x32_c2_bm_bist
sram_lef = $(call view,lef/$(1).lef,sg13g2_sram/lef/$(1).lef)
sram_gds = $(call view,gds/$(1).gds,sg13g2_sram/gds/$(1).gds)
CELL_GDS = $(call view,gds/sg13g2_stdcell.gds,sg13g2_stdcell/gds/sg13g2_stdcell.gds)

# Liberty by corner: the layout is timed at the slow one, and the partition
# gets a view of each.
CORNERS       = slow typ fast
cells_slow    = slow_1p08V_125C
cells_typ     = typ_1p20V_25C
cells_fast    = fast_1p32V_m40C
srams_slow    = slow_1p08V_125C
srams_typ     = typ_1p20V_25C
srams_fast    = fast_1p32V_m55C
cell_lib_at   = $(call view,lib/sg13g2_stdcell_$(cells_$(1)).lib,sg13g2_stdcell/lib/sg13g2_stdcell_$(cells_$(1)).lib)
sram_lib_at   = $(call view,lib/$(1)_$(srams_$(2)).lib,sg13g2_sram/lib/$(1)_$(srams_$(2)).lib)
STDLIB        = $(call cell_lib_at,slow)
FASTLIB       = $(call cell_lib_at,fast)
sram_lib      = $(call sram_lib_at,$(1),slow)
sram_fast_lib = $(call sram_lib_at,$(1),fast)

LEVELS   = seq_domain olesno_seq
STAGES   = floorplan scan_replaced grid global_placed stitched placed cts resized grouted routed eco final

# From the tree on, both corners are loaded, and after it the constraints
# count port budgets from the tree's mean arrival.
TWO_CORNER_STAGES = trunk cts resized grouted routed eco final
TREE_STAGES       = resized grouted routed eco final

# The GDS is merged by KLayout's Python module.
GDS_RUN  = $(or $(PYTHON_EXE),python3)

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------

# The RTL of each level is the file list of its design description.
DESIGNS        ?= designs
SIGNOFF_CONFIGS ?= signoff
design_files    = $(shell jq -r '.files[]' $(DESIGNS)/$(1).json 2>/dev/null)

seq_domain_RTL       ?= $(call design_files,seq_domain)
seq_domain_LEFS       = $(call sram_lef,$(SRAM_1P)) $(call sram_lef,$(SRAM_2P))
seq_domain_LIBS       = $(call sram_lib,$(SRAM_1P)) $(call sram_lib,$(SRAM_2P))
seq_domain_FAST_LIBS  = $(call sram_fast_lib,$(SRAM_1P)) $(call sram_fast_lib,$(SRAM_2P))
seq_domain_GDS        = $(call sram_gds,$(SRAM_1P)) $(call sram_gds,$(SRAM_2P))
seq_domain_BLACKBOXES =
seq_domain_RESETS     = rst_n
seq_domain_CLOCKS     = clk_seq

olesno_seq_RTL       ?= $(call design_files,olesno_seq)
olesno_seq_LEFS       = $(call sram_lef,$(SRAM_1P)) $(B)/seq_domain/views/seq_domain.lef
olesno_seq_LIBS       = $(call sram_lib,$(SRAM_1P)) $(B)/seq_domain/views/seq_domain_slow.lib
olesno_seq_FAST_LIBS  = $(call sram_fast_lib,$(SRAM_1P)) $(B)/seq_domain/views/seq_domain_fast.lib
olesno_seq_GDS        = $(call sram_gds,$(SRAM_1P)) $(B)/seq_domain/final/seq_domain.gds
olesno_seq_BLACKBOXES = seq_domain
olesno_seq_RESETS     = rst_seq_n rst_host_n rst_sync_n
olesno_seq_CLOCKS     = clk_seq clk_host clk_sync
olesno_seq_VIEWS      = $(B)/seq_domain/views/seq_domain.lef \
                        $(foreach corner,slow typ fast,$(B)/seq_domain/views/seq_domain_$(corner).lib)

# Latches, clock gates, three-state and probe cells stay where the RTL puts
# them. Synthesis leaves scan flops and delay cells to later steps.
DONT_USE       = sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 \
                 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_sdfbbp_1
DONT_USE_SYNTH = $(DONT_USE) sg13g2_sdf* sg13g2_dlygate*

.SECONDEXPANSION:

# ---------------------------------------------------------------------------
# Hash stamps
# ---------------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage is redone for new content and never for a date.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:
.PHONY: FORCE

# Stamps and stage results stay after the run that needed them.
.SECONDARY:

stage_env = LEVEL=$(1) STAGE=$(2) RESULTS_DIR=$(B)/$(1)/layout REPORTS_DIR=$(B)/$(1)/reports \
            TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) CELL_LIB=$(STDLIB) \
            NETLIST=$(B)/$(1)/synth/$(1).v \
            SDC_FILE=constraints/$(1).func.sdc MACRO_LEFS="$($(1)_LEFS)" MACRO_LIBS="$($(1)_LIBS)" \
            DONT_USE="$(DONT_USE)" PNR_HOOK="$(PNR_HOOK)" \
            $(if $(filter $(2),$(TWO_CORNER_STAGES)),FAST_CELL_LIB=$(FASTLIB) FAST_MACRO_LIBS="$($(1)_FAST_LIBS)") \
            $(if $(filter $(2),$(TREE_STAGES)),CLOCK_TREE_BUILT=1)

constraints_of = constraints/$(1).func.sdc constraints/$(1).ports.sdc
common_of      = flow/load.tcl flow/$(1).tcl $(call constraints_of,$(1)) $($(1)_LEFS) $($(1)_LIBS) \
                 $(TECH_LEF) $(CELL_LEF) $(STDLIB) $(if $(filter $(2),$(TWO_CORNER_STAGES)),$(FASTLIB) $($(1)_FAST_LIBS))

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

define synth_rules
$(B)/$(1)/stamps/synth: $$($(1)_RTL) $(call constraints_of,$(1)) $($(1)_LIBS) $(STDLIB) $(TECH_LEF) \
                        tools/synth.tcl tools/tools.mk flow/flow.mk FORCE
	$$(hash_inputs)

$(B)/$(1)/synth/$(1).v: $(B)/$(1)/stamps/synth
	@mkdir -p $(B)/$(1)/synth $(B)/$(1)/reports $(B)/$(1)/logs
	@test -n "$$($(1)_RTL)" || { echo "no RTL files for $(1)"; exit 1; }
	$$(call stage_env,$(1),synth) RESULTS_DIR=$(B)/$(1)/synth DESIGN=$(1) RTL_FILES="$$($(1)_RTL)" DONT_USE="$$(DONT_USE_SYNTH)" \
	    BLACKBOXES="$$($(1)_BLACKBOXES)" RESET_INPUTS="$$($(1)_RESETS)" SYNTH_THREADS=$$(THREADS) \
	    $$(SYNTH_RUN) > $(B)/$(1)/logs/synth.log 2>&1 || { tail -20 $(B)/$(1)/logs/synth.log; exit 1; }
endef

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

# $(1) level, $(2) stage, $(3) script, $(4) input of the stage
define layout_stage
$(B)/$(1)/stamps/$(2): $(B)/$(1)/$(4) $(3) $(call common_of,$(1),$(2)) tools/tools.mk $$(PNR_HOOK) FORCE
	$$(hash_inputs)

$(B)/$(1)/layout/$(2).odb: $(B)/$(1)/stamps/$(2)
	@mkdir -p $(B)/$(1)/layout $(B)/$(1)/reports $(B)/$(1)/logs
	$$(call stage_env,$(1),$(2)) STAGE_IN=$(if $(filter %.odb,$(4)),$(B)/$(1)/$(4)) \
	    $$(PNR_RUN) $(3) > $(B)/$(1)/logs/$(2).log 2>&1 || { tail -20 $(B)/$(1)/logs/$(2).log; exit 1; }
endef

define level_rules
$(call synth_rules,$(1))
$(call layout_stage,$(1),floorplan,flow/floorplan_$(1).tcl,synth/$(1).v)
$(call layout_stage,$(1),scan_replaced,flow/scan_replace.tcl,layout/floorplan.odb)
$(call layout_stage,$(1),grid,flow/pdn_$(1).tcl,layout/scan_replaced.odb)
$(call layout_stage,$(1),global_placed,flow/global_place.tcl,layout/grid.odb)
$(call layout_stage,$(1),stitched,flow/scan_stitch.tcl,layout/global_placed.odb)
$(call layout_stage,$(1),placed,flow/detail_place.tcl,layout/stitched.odb)
$(call layout_stage,$(1),cts,flow/clock_tree_$(1).tcl,$($(1)_TREE_INPUT))
$(call layout_stage,$(1),resized,flow/resize.tcl,layout/cts.odb)
$(call layout_stage,$(1),grouted,flow/global_route.tcl,layout/resized.odb)
$(call layout_stage,$(1),routed,flow/detail_route.tcl,layout/grouted.odb)
$(call layout_stage,$(1),eco,flow/eco.tcl,layout/routed.odb)
$(call layout_stage,$(1),final,flow/finish.tcl,layout/eco.odb)

$(B)/$(1)/final/$(1).def: $(B)/$(1)/layout/final.odb
	@mkdir -p $$(@D)
	cp $(B)/$(1)/layout/final.def $$@
	cp $(B)/$(1)/layout/final.odb $(B)/$(1)/final/$(1).odb

$(B)/$(1)/stamps/gds: $(B)/$(1)/final/$(1).def flow/stream_gds.py $(CELL_GDS) $$($(1)_GDS) \
                      $(TECH_LEF) $(CELL_LEF) $($(1)_LEFS) FORCE
	$$(hash_inputs)

$(B)/$(1)/final/$(1).gds: $(B)/$(1)/stamps/gds
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$($(1)_LEFS)" \
	    CELL_GDS="$(CELL_GDS) $$($(1)_GDS)" LAYER_MAP=$(PLATFORM)/sg13g2.map \
	    $(GDS_RUN) flow/stream_gds.py $(B)/$(1)/final/$(1).def $$@ \
	    > $(B)/$(1)/logs/gds.log 2>&1 || { tail -20 $(B)/$(1)/logs/gds.log; exit 1; }

.PHONY: $(1)-synth $(foreach stage,$(STAGES),$(1)-$(stage)) $(1)-gds
$(1)-synth: $(B)/$(1)/synth/$(1).v
$(foreach stage,$(STAGES),$(1)-$(stage): $(B)/$(1)/layout/$(stage).odb
)
$(1)-gds: $(B)/$(1)/final/$(1).gds
endef

# Placement draws the reset trees, and the floorplan places the spare cells.
$(foreach level,$(LEVELS),$(B)/$(level)/stamps/placed): flow/reset_tree.tcl
$(foreach level,$(LEVELS),$(B)/$(level)/stamps/floorplan): flow/spare_cells.tcl

# The tree stages and the top's trunk place, copy and report the local
# clock gates.
$(foreach level,$(LEVELS),$(B)/$(level)/stamps/cts) $(B)/olesno_seq/stamps/trunk: flow/gate_subtrees.tcl

# The partition's tree starts from the placement, the top's from its
# trunk, which is drawn first.
seq_domain_TREE_INPUT = layout/placed.odb
olesno_seq_TREE_INPUT = layout/trunk.odb

$(eval $(call layout_stage,olesno_seq,trunk,flow/trunk_olesno_seq.tcl,layout/placed.odb))
.PHONY: olesno_seq-trunk
olesno_seq-trunk: $(B)/olesno_seq/layout/trunk.odb

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ---------------------------------------------------------------------------
# Partition views
# ---------------------------------------------------------------------------

# The views come from the routed partition. CI, which stops at placement,
# takes them from there with VIEW_STAGE=placed.
VIEW_STAGE ?= final

$(B)/seq_domain/stamps/views: $(B)/seq_domain/layout/$(VIEW_STAGE).odb flow/abstract.tcl \
                              $(call common_of,seq_domain) FORCE
	$(hash_inputs)

# The timing model would count the input driver into every arc, so the
# views are written from the constraints without it.
$(B)/seq_domain/views/seq_domain.views.sdc: $(call constraints_of,seq_domain)
	@mkdir -p $(@D)
	{ sed '/^source constraints/d' constraints/seq_domain.func.sdc; \
	  sed '/set_driving_cell/d' constraints/seq_domain.ports.sdc; } > $@

# Each corner's view is written in a session of its own, and the abstract
# with the slow one.
$(B)/seq_domain/views/seq_domain_%.lib: $(B)/seq_domain/stamps/views $(B)/seq_domain/views/seq_domain.views.sdc
	$(call stage_env,seq_domain,abstract) STAGE_IN=$(B)/seq_domain/layout/$(VIEW_STAGE).odb \
	    SDC_FILE=$(B)/seq_domain/views/seq_domain.views.sdc CLOCK_TREE_BUILT=$(if $(filter placed,$(VIEW_STAGE)),0,1) \
	    VIEWS_DIR=$(B)/seq_domain/views CORNER=$* CELL_LIB=$(call cell_lib_at,$*) \
	    MACRO_LIBS="$(foreach sram,$(SRAM_1P) $(SRAM_2P),$(call sram_lib_at,$(sram),$*))" \
	    $(PNR_RUN) flow/abstract.tcl > $(B)/seq_domain/logs/abstract_$*.log 2>&1 \
	    || { tail -20 $(B)/seq_domain/logs/abstract_$*.log; exit 1; }

$(B)/seq_domain/views/seq_domain.lef: $(B)/seq_domain/views/seq_domain_slow.lib
$(B)/seq_domain/views/seq_domain_slow.latency: $(B)/seq_domain/views/seq_domain_slow.lib

# The top's tree balances to the partition's mean clock arrival.
$(B)/olesno_seq/stamps/cts: $(B)/seq_domain/views/seq_domain_slow.latency

.PHONY: seq_domain-views
seq_domain-views: $(foreach corner,$(CORNERS),$(B)/seq_domain/views/seq_domain_$(corner).lib)

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------

# The router draws no pictures, so the open tool draws them from the DEF.
# RUN names the run in runs/runs.csv that a picture comes from.
RUN      ?= unnamed
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -threads $(THREADS) -exit

doc/images/%_placed.png: $(B)/%/layout/placed.odb flow/image.tcl
	@mkdir -p $(B)/$*/images doc/images
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$($*_LEFS)" IMAGE_DEF=$(B)/$*/layout/placed.def IMAGE_WIDTH=480 \
	    IMAGE_FILE=$(B)/$*/images/placed.png $(IMAGE_RUN) flow/image.tcl > $(B)/$*/logs/image.log 2>&1
	convert $(B)/$*/images/placed.png -colors 16 \
	    -set comment "Generated by make images (flow/image.tcl) from run $(RUN), $*, placed" PNG8:$@

# A routed level is drawn whole, wires included, from its final DEF.
doc/images/%_routed.png: $(B)/%/final/$$*.def flow/image.tcl
	@mkdir -p $(B)/$*/images doc/images
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$($*_LEFS)" IMAGE_DEF=$< IMAGE_WIDTH=480 \
	    IMAGE_WIRES=1 IMAGE_FILE=$(B)/$*/images/routed.png $(IMAGE_RUN) flow/image.tcl > $(B)/$*/logs/image_routed.log 2>&1
	convert $(B)/$*/images/routed.png -colors 16 \
	    -set comment "Generated by make images (flow/image.tcl) from run $(RUN), $*, routed" PNG8:$@

.PHONY: images
images: $(foreach level,$(LEVELS),doc/images/$(level)_placed.png doc/images/$(level)_routed.png)

# ---------------------------------------------------------------------------
# Floorplan and scan targets
# ---------------------------------------------------------------------------

check_floorplan = scripts/check_floorplan $(1) $(B)/$(1)/layout/$(2).def \
                  --lef "$(CELL_LEF) $($(1)_LEFS)" > $(B)/$(1)/reports/check_floorplan.txt \
                  || { cat $(B)/$(1)/reports/check_floorplan.txt; exit 1; }

.PHONY: $(foreach level,$(LEVELS),$(level)-check)
$(foreach level,$(LEVELS),$(level)-check): %-check: $(B)/%/layout/placed.odb
	$(call check_floorplan,$*,placed)
	@tail -1 $(B)/$*/reports/check_floorplan.txt

# The check must reject a floorplan that breaks its targets.
.PHONY: test-check-floorplan
test-check-floorplan:
	@if scripts/check_floorplan seq_domain tests/cases/check_floorplan/seq_domain_bad.def \
	        --lef "$(CELL_LEF) $(seq_domain_LEFS)" > $(B)/check_floorplan_bad.txt; then \
	    echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@grep -c '^FAIL' $(B)/check_floorplan_bad.txt | sed 's/$$/ targets broken in the bad case, as planned/'
	@scripts/check_floorplan seq_domain tests/cases/check_floorplan/seq_domain_abutted.def \
	    --lef "$(CELL_LEF) $(seq_domain_LEFS)" > $(B)/check_floorplan_abutted.txt || true
	@grep -q '^FAIL  macros u_vector_queue.u_bank0.u_macro and u_vector_queue.u_bank1.u_macro stand 0.00 um apart' \
	    $(B)/check_floorplan_abutted.txt || { echo "check_floorplan passed the abutted SRAM stack"; exit 1; }
	@echo "abutted SRAM stack of release 1.0 rejected, as planned"

# The spare clusters and the chains on a level's final layout, where fill
# and repair stand beside them (Specification section 6.1).
spare_check = scripts/check_floorplan $(1) $(2) --spares --lef "$(CELL_LEF) $(3)"

.PHONY: $(foreach level,$(LEVELS),$(level)-check-spares) test-check-spares
$(foreach level,$(LEVELS),$(level)-check-spares): %-check-spares: $(B)/%/final/$$*.def
	@$(call spare_check,$*,$<,$($*_LEFS)) > $(B)/$*/reports/check_spares.txt \
	    || { grep '^FAIL' $(B)/$*/reports/check_spares.txt; tail -1 $(B)/$*/reports/check_spares.txt; exit 1; }
	@tail -1 $(B)/$*/reports/check_spares.txt

# The check must pass two clusters as the flow draws them and reject every
# bad case with the fault that its DEF names.
SPARE_CASES = tests/cases/check_floorplan
test-check-spares:
	@mkdir -p $(B)/spare_cases
	@[ -f $(SPARE_CASES)/spare_good.def ] && [ -f $(SPARE_CASES)/spare_used_good.def ] \
	    || { echo "the good spare cases are missing"; exit 1; }
	@for case in $(SPARE_CASES)/spare_*.def; do \
	    name=$$(basename $$case .def); \
	    list=$(SPARE_CASES)/$$name.used.tsv; \
	    used=$$([ -f $$list ] && echo "--used $$list"); \
	    expected=$$(sed -n 's/^# Fails with: //p' $$case); \
	    if [ -z "$$expected" ]; then \
	        $(call spare_check,seq_domain,$$case,) --clusters 2 $$used > $(B)/spare_cases/$$name.txt \
	            || { cat $(B)/spare_cases/$$name.txt; echo "the spare check failed the good case $$case"; exit 1; }; \
	        echo "$$name: passed, as planned"; continue; fi; \
	    if $(call spare_check,seq_domain,$$case,) --clusters 2 $$used > $(B)/spare_cases/$$name.txt; then \
	        echo "the spare check passed $$case"; exit 1; fi; \
	    grep -qF "FAIL  $$expected" $(B)/spare_cases/$$name.txt \
	        || { echo "$$name: the spare check failed without the planned fault"; cat $(B)/spare_cases/$$name.txt; exit 1; }; \
	    echo "$$name: rejected, as planned"; \
	done

# Positions of the spare clusters for the Integration Notes, from each
# level's placed database. RUN names the run that built it.
SPARE_STAGE ?= placed

.PHONY: spare-table
spare-table: $(foreach level,$(LEVELS),$(B)/$(level)/layout/$(SPARE_STAGE).def)
	@mkdir -p doc/spares
	$(foreach level,$(LEVELS),scripts/spare_table $(level) $(B)/$(level)/layout/$(SPARE_STAGE).def \
	    doc/spares/$(level).rst --source "the $(SPARE_STAGE) database of run $(RUN)" &&) true

# Exactly the four regional gates drive the partitions' clk_seq pins, one
# each and in order. The placed top is checked by olesno_seq-check, and
# this target checks the final one.
GATE_CASES = tests/cases/regional_gates
gate_check = scripts/check_floorplan olesno_seq $(1) --gates --lef "$(CELL_LEF) $(2)"

.PHONY: olesno_seq-check-gates test-check-gates
olesno_seq-check-gates: $(B)/olesno_seq/final/olesno_seq.def
	@$(call gate_check,$<,$(olesno_seq_LEFS)) > $(B)/olesno_seq/reports/check_gates.txt \
	    || { cat $(B)/olesno_seq/reports/check_gates.txt; exit 1; }
	@tail -1 $(B)/olesno_seq/reports/check_gates.txt

# The check must pass the clocks as built and reject every bad case with
# the fault that its DEF names.
test-check-gates:
	@mkdir -p $(B)/gate_cases
	@$(call gate_check,$(GATE_CASES)/good.def,$(GATE_CASES)/seq_domain.lef) > $(B)/gate_cases/good.txt \
	    || { cat $(B)/gate_cases/good.txt; echo "the gate check failed the clocks as built"; exit 1; }
	@for case in $(GATE_CASES)/*.def; do \
	    name=$$(basename $$case .def); \
	    expected=$$(sed -n 's/^# Fails with: //p' $$case); \
	    [ -n "$$expected" ] || continue; \
	    if $(call gate_check,$$case,$(GATE_CASES)/seq_domain.lef) > $(B)/gate_cases/$$name.txt; then \
	        echo "the gate check passed $$case"; exit 1; fi; \
	    grep -qF "FAIL  $$expected" $(B)/gate_cases/$$name.txt \
	        || { echo "$$name: the gate check failed without the planned fault"; cat $(B)/gate_cases/$$name.txt; exit 1; }; \
	    echo "$$name: rejected, as planned"; \
	done

# Least gap between two SRAMs, from the kit's rules and the SRAMs' edge
# shapes (Specification section 6).
.PHONY: sram-gap
sram-gap:
	$(or $(PYTHON_EXE),python3) scripts/sram_gap $(SRAM_1P) $(SRAM_2P)

# ---------------------------------------------------------------------------
# Equivalence of the last netlist of the CI flow
# ---------------------------------------------------------------------------

$(B)/%/stamps/equiv: $(B)/%/layout/stitched.odb $(B)/%/synth/$$*.v $$($$*_RTL) $(EQUIV_RUN) FORCE
	$(hash_inputs)

$(B)/%/equiv/passed: $(B)/%/stamps/equiv
	RTL_FILES="$($*_RTL)" LIBS="$(STDLIB) $($*_LIBS)" CLOCKS="$($*_CLOCKS)" \
	    EQUIV_THREADS=$(THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) \
	    $(EQUIV_RUN) $* $(B)/$*/layout/stitched.v $(B)/$*/synth/$(SYNTH_STAGES) $(B)/$*/equiv \
	    > $(B)/$*/logs/equiv.log 2>&1 || { tail -20 $(B)/$*/logs/equiv.log; exit 1; }
	@touch $@

# ---------------------------------------------------------------------------
# Early sign-off
# ---------------------------------------------------------------------------

# Each level is judged on the DEF of its scan-stitched placement.
$(B)/%/stamps/early: $(B)/%/layout/stitched.odb $$($$*_VIEWS) $(SIGNOFF_CONFIGS)/%.toml $$(wildcard $(SIGNOFF_CONFIGS)/$$*.design.toml) signoff/%.limits.toml $(DESIGNS)/%.json \
                     $$(call constraints_of,$$*) constraints/%.shift.sdc FORCE
	$(hash_inputs)

$(B)/%/early/passed: $(B)/%/stamps/early
	@mkdir -p $(@D)
	signoff run $(SIGNOFF_CONFIGS)/$*.toml --early $(B)/$*/layout/stitched.def > $(B)/$*/early/signoff.log 2>&1; \
	    status=$$?; tail -1 $(B)/$*/early/signoff.log; test $$status -eq 0
	@grep -Eq '^SIGNOFF (PASS|PARTIAL)' $(B)/$*/early/signoff.log
	@touch $@

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# CI stops at placement, so the top is placed against views of the placed
# partition.
.PHONY: ci-flow ci-floorplan ci-flow-steps ci-floorplan-steps $(foreach level,$(LEVELS),ci-early-$(level))
ci-flow:
	$(MAKE) --no-print-directory VIEW_STAGE=placed ci-flow-steps
ci-floorplan:
	$(MAKE) --no-print-directory VIEW_STAGE=placed ci-floorplan-steps
ci-flow-steps: $(B)/seq_domain/equiv/passed $(B)/seq_domain/early/passed $(B)/olesno_seq/early/passed
ci-floorplan-steps: test-check-floorplan test-check-gates test-check-spares test-check-views test-antenna-strict test-spare-table \
                    $(foreach level,$(LEVELS),$(level)-check)
$(foreach level,$(LEVELS),ci-early-$(level)): ci-early-%: $(B)/%/early/passed

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# Both levels are built to their GDS and views at a fixed thread count,
# since the router's results follow it, then judged whole, the partition
# first and one run at a time. The project's own measurements (the target
# measure of scripts/measure.mk and the runs of scripts/extra_runs.mk)
# follow as MEASUREMENTS, to which other targets may be added. Every step
# runs, and the target fails if any of them failed.
SIGNOFF_THREADS = 12
SIGNOFF_CORES  ?= 8
SIGNOFF_FLAGS  ?= --record
MEASUREMENTS   ?= measure report-reset-tree olesno_seq-check-gates $(foreach level,$(LEVELS),$(level)-check-spares) \
                  extra-runs-release-1.4 extra-runs-gate
SIGNOFF_BUILT   = $(B)/seq_domain/final/seq_domain.gds $(olesno_seq_VIEWS) $(B)/olesno_seq/final/olesno_seq.gds

# The measurements are made through a name of its own, because make -n
# would run every line that names MAKE itself, sign-off runs included.
MEASURE_MAKE   = $(MAKE) --no-print-directory

signoff_level = signoff run $(SIGNOFF_CONFIGS)/$(1).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
                    --out $(B)/signoff/$(1) > $(B)/$(1)/logs/signoff.log 2>&1; \
                echo "$(1): $$(tail -1 $(B)/$(1)/logs/signoff.log)"; \
                grep -q '^SIGNOFF PASS' $(B)/$(1)/logs/signoff.log || touch $(B)/signoff/failed

.PHONY: signoff
signoff:
	@$(MEASURE_MAKE) THREADS=$(SIGNOFF_THREADS) $(SIGNOFF_BUILT)
	@mkdir -p $(B)/signoff
	@rm -f $(B)/signoff/failed
	@$(call signoff_level,seq_domain)
	@$(call signoff_level,olesno_seq)
	@for step in $(MEASUREMENTS); do $(MEASURE_MAKE) $$step || touch $(B)/signoff/failed; done
	@test ! -e $(B)/signoff/failed
