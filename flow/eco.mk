# ===========================================================================
# eco.mk : metal-only change on the released top level
# ===========================================================================

# ---------------------------------------------------------------------------
# Change and its base
# ---------------------------------------------------------------------------

# ECO 1 is made on release 1.3's final top. The base is built at the
# thread count of its release run, since the router's results follow the
# thread count, and its final DEFs must equal release 1.3's digests.
ECO           = eco1
ECO_DIR       = $(B)/eco
ECO_PATCH     = eco/$(ECO).patch
ECO_CELLS     = eco/$(ECO).tcl
BASE_THREADS  = 12
BASE_DIGESTS  = eco/release_1.3.sha256
BASE_DEFS     = $(B)/seq_domain/final/seq_domain.def $(B)/olesno_seq/final/olesno_seq.def

.PHONY: eco-base eco-start
eco-base:
	$(MAKE) --no-print-directory THREADS=$(BASE_THREADS) $(SIGNOFF_BUILT)

eco-start: $(ECO_DIR)/start.txt
	@tail -1 $<

$(ECO_DIR)/start.txt: $(BASE_DEFS) $(BASE_DIGESTS) scripts/check_start
	@mkdir -p $(@D)
	scripts/check_start $(BASE_DIGESTS) $(BASE_DEFS) > $@ || { cat $@; rm -f $@; exit 1; }

# The start check must reject a DEF that differs from its digest by one
# character, and a list that names a file twice or not at all.
START_CASES = tests/cases/check_start

.PHONY: test-check-start
test-check-start:
	@mkdir -p $(B)/start_cases
	@scripts/check_start $(START_CASES)/good.sha256 $(START_CASES)/placed.def > $(B)/start_cases/good.txt \
	    || { cat $(B)/start_cases/good.txt; echo "the start check failed the good case"; exit 1; }
	@echo "good: passed, as planned"
	@sed '0,/PLACED ( \([0-9]*\)0 /s//PLACED ( \11 /' $(START_CASES)/placed.def > $(B)/start_cases/placed.def
	@cmp -s $(B)/start_cases/placed.def $(START_CASES)/placed.def && { echo "the moved cell was not written"; exit 1; } || true
	@for case in moved:$(B)/start_cases/placed.def missing:$(B)/start_cases/absent.def; do \
	    name=$${case%%:*}; \
	    if scripts/check_start $(START_CASES)/good.sha256 $${case#*:} > $(B)/start_cases/$$name.txt 2>&1; then \
	        echo "the start check passed the $$name case"; exit 1; fi; \
	    echo "$$name: rejected, as planned"; \
	done

# ---------------------------------------------------------------------------
# Patched RTL, model and testbench
# ---------------------------------------------------------------------------

# The patch applies to copies, so that rtl/ and tb/ stay release 1.3's.
ECO_SOURCES = $(wildcard rtl/*.sv model/*.sv tb/*.sv tests/*.sv)

$(ECO_DIR)/src/patched: $(ECO_PATCH) $(ECO_SOURCES)
	@rm -rf $(ECO_DIR)/src
	@mkdir -p $(ECO_DIR)/src
	cp -r rtl model tb tests $(ECO_DIR)/src/
	patch -p1 --no-backup-if-mismatch -d $(ECO_DIR)/src < $(ECO_PATCH)
	@touch $@

# The design description of the change names the patched copies, and the
# bench runs the new run beside the locked ones.
$(ECO_DIR)/designs/olesno_seq.json: designs/olesno_seq.json $(ECO_DIR)/src/patched
	@mkdir -p $(@D)
	jq --arg src $(ECO_DIR)/src/ \
	    '.files |= map($$src + .) | .bench.files |= map($$src + .)' $< > $@

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------

# Sign-off proves the change's netlist equal to this synthesis.
ECO_RTL = $(shell jq -r '.files[]' $(ECO_DIR)/designs/olesno_seq.json 2>/dev/null)

$(ECO_DIR)/olesno_seq/stamps/synth: $(ECO_DIR)/designs/olesno_seq.json $(ECO_DIR)/src/patched \
                                    $(call constraints_of,olesno_seq) $(olesno_seq_LIBS) $(STDLIB) $(TECH_LEF) \
                                    tools/synth.tcl tools/tools.mk flow/flow.mk FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^) $(ECO_RTL)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/olesno_seq/synth/olesno_seq.v: $(ECO_DIR)/olesno_seq/stamps/synth
	@mkdir -p $(ECO_DIR)/olesno_seq/synth $(ECO_DIR)/olesno_seq/reports $(ECO_DIR)/olesno_seq/logs
	$(call stage_env,olesno_seq,synth) RESULTS_DIR=$(ECO_DIR)/olesno_seq/synth REPORTS_DIR=$(ECO_DIR)/olesno_seq/reports \
	    DESIGN=olesno_seq RTL_FILES="$(ECO_RTL)" DONT_USE="$(DONT_USE_SYNTH)" \
	    BLACKBOXES="$(olesno_seq_BLACKBOXES)" RESET_INPUTS="$(olesno_seq_RESETS)" SYNTH_THREADS=$(BASE_THREADS) \
	    $(SYNTH_RUN) > $(ECO_DIR)/olesno_seq/logs/synth.log 2>&1 || { tail -20 $(ECO_DIR)/olesno_seq/logs/synth.log; exit 1; }

# ---------------------------------------------------------------------------
# Metal-only stage
# ---------------------------------------------------------------------------

# The stage is held to the checks of a final layout.
ECO_OUT     = $(ECO_DIR)/olesno_seq
ECO_PNR_RUN = $(subst -threads $(THREADS),-threads $(BASE_THREADS),$(PNR_RUN))

$(ECO_OUT)/stamps/$(ECO): $(B)/olesno_seq/layout/final.odb $(ECO_DIR)/start.txt flow/eco_spares.tcl $(ECO_CELLS) \
                          $(call common_of,olesno_seq,final) tools/tools.mk $(PNR_HOOK) FORCE
	$(hash_inputs)

$(ECO_OUT)/layout/$(ECO).odb: $(ECO_OUT)/stamps/$(ECO)
	@mkdir -p $(ECO_OUT)/layout $(ECO_OUT)/reports $(ECO_OUT)/logs
	$(call stage_env,olesno_seq,final) RESULTS_DIR=$(ECO_OUT)/layout REPORTS_DIR=$(ECO_OUT)/reports \
	    STAGE_IN=$(B)/olesno_seq/layout/final.odb ECO_NAME=$(ECO) ECO_CELLS=$(ECO_CELLS) \
	    $(ECO_PNR_RUN) flow/eco_spares.tcl \
	    > $(ECO_OUT)/logs/$(ECO).log 2>&1 || { tail -20 $(ECO_OUT)/logs/$(ECO).log; exit 1; }

# The change's final views sit where sign-off and the measures look for a
# level's, the partition's by link.
$(ECO_OUT)/final/olesno_seq.def: $(ECO_OUT)/layout/$(ECO).odb
	@mkdir -p $(@D)
	cp $(ECO_OUT)/layout/$(ECO).def $@
	cp $(ECO_OUT)/layout/$(ECO).odb $(ECO_OUT)/final/olesno_seq.odb
	cp $(ECO_OUT)/layout/$(ECO).def $(ECO_OUT)/layout/final.def

$(ECO_OUT)/stamps/gds: $(ECO_OUT)/final/olesno_seq.def flow/stream_gds.py $(CELL_GDS) $(olesno_seq_GDS) \
                       $(TECH_LEF) $(CELL_LEF) $(olesno_seq_LEFS) FORCE
	$(hash_inputs)

$(ECO_OUT)/final/olesno_seq.gds: $(ECO_OUT)/stamps/gds
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(olesno_seq_LEFS)" \
	    CELL_GDS="$(CELL_GDS) $(olesno_seq_GDS)" LAYER_MAP=$(PLATFORM)/sg13g2.map \
	    $(GDS_RUN) flow/stream_gds.py $(ECO_OUT)/final/olesno_seq.def $@ \
	    > $(ECO_OUT)/logs/gds.log 2>&1 || { tail -20 $(ECO_OUT)/logs/gds.log; exit 1; }

# Links for the measures, which read a level's files under one build
# folder: the partition and the top's unchanged scan chains stay the base's.
ECO_LINKS = seq_domain/layout/final.def seq_domain/layout/stitched.def seq_domain/reports/scan_chains.txt \
            $(foreach corner,$(CORNERS),seq_domain/views/seq_domain_$(corner).lib) seq_domain/views/seq_domain.lef \
            olesno_seq/layout/stitched.def olesno_seq/reports/scan_chains.txt signoff/seq_domain

# The partition's sign-off folder is linked before its run exists.
$(ECO_DIR)/links: $(ECO_OUT)/final/olesno_seq.def
	@for link in $(ECO_LINKS); do \
	    mkdir -p $(ECO_DIR)/$$(dirname $$link) \
	    && target=$$(realpath -m --relative-to=$(ECO_DIR)/$$(dirname $$link) $(B)/$$link) \
	    && ln -sfn $$target $(ECO_DIR)/$$link || exit 1; \
	done
	@touch $@

.PHONY: $(ECO) $(ECO)-synth
$(ECO): $(ECO_OUT)/final/olesno_seq.gds $(ECO_OUT)/synth/olesno_seq.v $(ECO_DIR)/designs/olesno_seq.json $(ECO_DIR)/links
$(ECO)-synth: $(ECO_OUT)/synth/olesno_seq.v

# ---------------------------------------------------------------------------
# Checks of the changed top
# ---------------------------------------------------------------------------

ECO_SPARES = $(ECO_OUT)/reports/$(ECO)_spares.tsv

.PHONY: $(ECO)-check-spares $(ECO)-check-gates $(ECO)-masks $(ECO)-measure
$(ECO)-check-spares: $(ECO_OUT)/final/olesno_seq.def
	@$(call spare_check,olesno_seq,$<,$(olesno_seq_LEFS)) --used $(ECO_SPARES) > $(ECO_OUT)/reports/check_spares.txt \
	    || { grep '^FAIL' $(ECO_OUT)/reports/check_spares.txt; tail -1 $(ECO_OUT)/reports/check_spares.txt; exit 1; }
	@tail -1 $(ECO_OUT)/reports/check_spares.txt

$(ECO)-check-gates: $(ECO_OUT)/final/olesno_seq.def
	@$(call gate_check,$<,$(olesno_seq_LEFS)) > $(ECO_OUT)/reports/check_gates.txt \
	    || { cat $(ECO_OUT)/reports/check_gates.txt; exit 1; }
	@tail -1 $(ECO_OUT)/reports/check_gates.txt

# The masks that change, and no change on a base layer
$(ECO)-masks: $(ECO_OUT)/final/olesno_seq.gds
	$(MEASURE_MAKE) masks MASKS_BASE_GDS=$(B)/olesno_seq/final/olesno_seq.gds MASKS_NEW_GDS=$<

# Every measure of the changed top with its partitions, from the patched
# RTL and testbench where a measure simulates.
$(ECO)-measure: $(ECO)
	$(MEASURE_MAKE) B=$(ECO_DIR) DESIGNS=$(ECO_DIR)/designs MEASURE_STAGE=final measure

# The change's own run at gate level, on the changed top's netlist as
# sign-off wrote it, with the partitions' netlists linked in.
ECO_RUN        = +test=halt_token
ECO_NETLISTS   = $(B)/signoff/seq_domain/layout/final.v $(ECO_DIR)/signoff/olesno_seq/layout/final.v
ECO_BENCH      = $(ECO_DIR)/src/model/seq_model_pkg.sv $(ECO_DIR)/src/tb/olesno_seq_tb.sv

.PHONY: $(ECO)-gate-sim
$(ECO)-gate-sim: $(ECO_DIR)/src/patched
	$(call need_simulator,GATE_SIM_RUN)
	@mkdir -p $(ECO_DIR)/gate_sim
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(ECO_NETLISTS) $(ECO_BENCH) > $(ECO_DIR)/gate_sim/files.f
	$(call GATE_SIM_RUN,olesno_seq_tb,$(ECO_DIR)/gate_sim/files.f,$(ECO_RUN)) > $(ECO_DIR)/gate_sim/sim.log 2>&1; \
	    status=$$?; grep -E 'PASS|FAIL|ERROR|Error' $(ECO_DIR)/gate_sim/sim.log | tail -3; exit $$status

# ---------------------------------------------------------------------------
# Hand-off of the changed top
# ---------------------------------------------------------------------------

# As the top's own hand-off (flow/handoff.mk), from the change's database
# and its sign-off run. The abstract must equal release 1.3's, since no
# pin, outline or obstruction moves.
H_ECO       = $(ECO_DIR)/handoff/olesno_seq
ECO_DB      = $(ECO_OUT)/layout/$(ECO).odb
ECO_SIGNOFF = $(ECO_DIR)/signoff/olesno_seq
eco_env     = $(call handoff_env,olesno_seq) DATABASE=$(ECO_DB)
eco_run     = > $(ECO_OUT)/logs/$(1).log 2>&1 || { tail -20 $(ECO_OUT)/logs/$(1).log; exit 1; }

$(H_ECO)/olesno_seq.gds: $(ECO_OUT)/final/olesno_seq.gds
	@mkdir -p $(@D)
	cp $< $@

$(H_ECO)/olesno_seq.v $(H_ECO)/olesno_seq.lvs.v &: $(ECO_DB) flow/handoff_netlist.tcl $(call handoff_block_views,olesno_seq)
	@mkdir -p $(H_ECO)
	$(eco_env) HANDOFF_DIR=$(H_ECO) CELL_LIB=$(STDLIB) MACRO_LIBS="$(call handoff_macro_libs,olesno_seq,slow)" \
	    $(PNR_RUN) flow/handoff_netlist.tcl $(call eco_run,handoff_netlist)

$(foreach corner,$(CORNERS),$(H_ECO)/olesno_seq_$(corner).spef) &: $(ECO_OUT)/final/olesno_seq.def scripts/judged_by_signoff
	@scripts/judged_by_signoff $(ECO_OUT)/final/olesno_seq.def $(ECO_SIGNOFF) \
	    || { echo "ERROR: the sign-off run in $(ECO_SIGNOFF) did not read $(ECO_OUT)/final/olesno_seq.def"; exit 1; }
	@mkdir -p $(H_ECO)
	$(foreach corner,$(CORNERS),cp $(ECO_SIGNOFF)/parasitics/$(cells_$(corner)).spef $(H_ECO)/olesno_seq_$(corner).spef;)

$(H_ECO)/olesno_seq.%.sdc: constraints/olesno_seq.%.sdc $(call constraints_of,olesno_seq) flow/handoff_sdc.tcl \
        $(foreach corner,$(CORNERS),$(H_ECO)/olesno_seq_$(corner).spef)
	$(eco_env) MODE=$* SDC_FILE=$< SPEF_DIR=$(H_ECO) RESULT=$@ \
	    $(foreach corner,$(CORNERS),LIBS_$(corner)="$(call handoff_libs,olesno_seq,$(corner))") \
	    $(PNR_TIMING_RUN) flow/handoff_sdc.tcl $(call eco_run,handoff_sdc_$*)

$(H_ECO)/olesno_seq_%.lib: $(ECO_DB) $(B)/olesno_seq/handoff/olesno_seq.views.sdc flow/abstract.tcl \
                           $(call handoff_block_views,olesno_seq)
	@mkdir -p $(@D)
	$(call stage_env,olesno_seq,abstract) STAGE_IN=$(ECO_DB) \
	    SDC_FILE=$(B)/olesno_seq/handoff/olesno_seq.views.sdc CLOCK_TREE_BUILT=1 \
	    VIEWS_DIR=$(H_ECO) CORNER=$* CELL_LIB=$(call cell_lib_at,$*) \
	    MACRO_LIBS="$(call handoff_macro_libs,olesno_seq,$*)" \
	    $(PNR_RUN) flow/abstract.tcl $(call eco_run,handoff_views_$*)

$(H_ECO)/olesno_seq.lef: $(H_ECO)/olesno_seq_slow.lib

ECO_VIEWS = $(patsubst $(H)/olesno_seq/%,$(H_ECO)/%,$(call handoff_views,olesno_seq))

.PHONY: $(ECO)-handoff
$(ECO)-handoff: $(filter-out %.parasitics.txt,$(ECO_VIEWS)) $(H)/olesno_seq/olesno_seq.lef
	cmp $(H_ECO)/olesno_seq.lef $(H)/olesno_seq/olesno_seq.lef \
	    && echo "$(ECO): the abstract equals release 1.3's"
	$(subst $(H)/olesno_seq/,$(H_ECO)/,$(call check_views,olesno_seq)) > $(H_ECO)/check_views.txt 2>&1; \
	    status=$$?; cat $(H_ECO)/check_views.txt; exit $$status

# The top's spare clusters after the change, with the spares in use and
# those left in each cluster, for the Integration Notes. RUN names the run
# that built the change.
.PHONY: $(ECO)-spare-table
$(ECO)-spare-table: $(ECO_OUT)/final/olesno_seq.def
	scripts/spare_table olesno_seq $< doc/spares/olesno_seq_$(ECO).rst \
	    --source "the final database of $(ECO) in run $(RUN)" \
	    --used $(ECO_SPARES) --used-source "the list of spares that the stage used" --target $(ECO)-spare-table

# The change's own run must fail on release 1.3's RTL, which sends no
# command token and lets a burst of host tokens crowd out a halt token.
.PHONY: test-$(ECO)-run
test-$(ECO)-run: $(ECO_DIR)/src/patched
	$(call need_simulator,SIM_RUN)
	@mkdir -p $(ECO_DIR)/base_run
	printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(olesno_seq_RTL) $(ECO_BENCH) > $(ECO_DIR)/base_run/files.f
	@if $(call SIM_RUN,olesno_seq_tb,$(ECO_DIR)/base_run/files.f,$(ECO_RUN)) > $(ECO_DIR)/base_run/sim.log 2>&1; then \
	    echo "the change's run passed on release 1.3's RTL"; exit 1; fi
	@grep -m1 -iE 'error|fail' $(ECO_DIR)/base_run/sim.log | sed 's/^/first failure on release 1.3: /'

# The locked testbench, unpatched, on the patched RTL: it must fail in the
# runs that give HALT commands with SYNC_TX_ON_HALT set, and only there,
# on the halt token that it does not expect.
ECO_LOCKED_FAILS = halt_traffic resume
ECO_LOCKED_RUNS  = $(shell jq -r '.bench.plusargs[] | gsub(" "; ",")' designs/olesno_seq.json)

.PHONY: $(ECO)-locked-runs
$(ECO)-locked-runs: $(ECO_DIR)/designs/olesno_seq.json
	$(call need_simulator,SIM_RUN)
	@mkdir -p $(ECO_DIR)/locked_runs
	@printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(ECO_RTL) $(bench_files) \
	    > $(ECO_DIR)/locked_runs/files.f
	@failed=""; for run in $(ECO_LOCKED_RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); name=$$(echo $$run | sed 's/+test=//; s/,+seed=/_/'); \
	    if $(call SIM_RUN,olesno_seq_tb,$(ECO_DIR)/locked_runs/files.f,$$args) > $(ECO_DIR)/locked_runs/$$name.log 2>&1; then \
	        echo "$$name: passed"; \
	    else \
	        failed="$$failed $$name"; \
	        echo "$$name: failed, first: $$(grep -m1 'ERROR' $(ECO_DIR)/locked_runs/$$name.log)"; \
	    fi; \
	done; \
	test "$$(echo $$failed)" = "$(ECO_LOCKED_FAILS)" \
	    || { echo "the locked testbench failed in '$$(echo $$failed)', planned '$(ECO_LOCKED_FAILS)'"; exit 1; }

# ---------------------------------------------------------------------------
# Decks on the changed top
# ---------------------------------------------------------------------------

# The extra rules and the kit's own tables, as for release 1.3's top
# (scripts/drc.mk), on the change's GDS.
.PHONY: $(ECO)-drc-extra $(ECO)-drc-kit
$(ECO)-drc-extra: $(ECO_OUT)/final/olesno_seq.gds
	@report=$(B)/signoff/seq_domain/report.json; \
	    $(or $(PYTHON_EXE),python3) -c "import json,sys; sys.exit(json.load(open('$$report'))['verdict'] != 'PASS')" \
	        2>/dev/null && test $$report -nt $(B)/seq_domain/final/seq_domain.gds \
	    || { echo "$@: $$report is missing, older than the partition's GDS or not PASS"; exit 1; }
	signoff run signoff/olesno_seq_eco_drc.toml --only drc -j $(DRC_EXTRA_CORES) --out $(ECO_DIR)/signoff/olesno_seq_drc

$(ECO)-drc-kit: $(ECO_OUT)/final/olesno_seq.gds
	rm -rf $(ECO_DIR)/drc_kit/olesno_seq
	mkdir -p $(ECO_DIR)/drc_kit/olesno_seq
	python3 $(KIT_DRC) --path=$< --topcell=olesno_seq $(foreach table,$(KIT_DRC_TABLES),--table=$(table)) \
	    --mp=$(THREADS) --run_dir=$(ECO_DIR)/drc_kit/olesno_seq > $(ECO_DIR)/drc_kit/olesno_seq.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/drc_kit/olesno_seq.log; exit 1; }
	@ls $(ECO_DIR)/drc_kit/olesno_seq/*.lyrdb > /dev/null || { echo "$@: no report"; exit 1; }
	@for table in $(KIT_DRC_TABLES); do \
	    grep -qs "tables selected: $$table$$" $(ECO_DIR)/drc_kit/olesno_seq/*.log \
	        && grep -qs "run for tables '$$table' completed" $(ECO_DIR)/drc_kit/olesno_seq/*.log \
	        || { echo "$@: table $$table did not run"; exit 1; }; \
	done
	@for report in $(ECO_DIR)/drc_kit/olesno_seq/*.lyrdb; do \
	    echo "$$(basename $$report): $$(grep -c '<item>' $$report) markers"; \
	    grep -o "<category>'[^<]*'</category>" $$report | sort | uniq -c; \
	done | tee $(ECO_DIR)/drc_kit/olesno_seq.txt

# The change's start against release 1.3's GDS, layer by layer, with no
# difference at all. RELEASE_GDS names release 1.3's top GDS.
.PHONY: $(ECO)-start-gds
$(ECO)-start-gds: $(B)/olesno_seq/final/olesno_seq.gds
	@test -n "$(RELEASE_GDS)" || { echo "$@: RELEASE_GDS names no GDS of release 1.3"; exit 1; }
	$(MEASURE_MAKE) masks-identical MASKS_BASE_GDS=$(RELEASE_GDS) MASKS_NEW_GDS=$< MASKS_OUT=$(ECO_DIR)/start_gds

# The changed top drawn whole, wires included, as the levels are.
doc/images/olesno_seq_$(ECO)_routed.png: $(ECO_OUT)/final/olesno_seq.def flow/image.tcl
	@mkdir -p $(ECO_OUT)/images doc/images
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(olesno_seq_LEFS)" IMAGE_DEF=$< IMAGE_WIDTH=480 \
	    IMAGE_WIRES=1 IMAGE_FILE=$(ECO_OUT)/images/routed.png $(IMAGE_RUN) flow/image.tcl > $(ECO_OUT)/logs/image_routed.log 2>&1
	convert $(ECO_OUT)/images/routed.png -colors 16 \
	    -set comment "Generated by make doc/images/olesno_seq_$(ECO)_routed.png (flow/image.tcl) from run $(RUN), olesno_seq with $(ECO), routed" \
	    PNG8:$@
