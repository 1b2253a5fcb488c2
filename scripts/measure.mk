# ===========================================================================
# measure.mk : the project's own measures of both levels
# ===========================================================================

# ---------------------------------------------------------------------------
# Tools and settings
# ---------------------------------------------------------------------------

# Each session runs alone with at most this many threads, so run the
# measures without -j.
MEASURE_THREADS ?= 4
TIMING_RUN      ?= sta -no_splash -threads $(MEASURE_THREADS) -exit
LAYOUT_RUN      ?= openroad -no_splash -no_init -threads $(MEASURE_THREADS) -exit
RC_RULES        ?= $(PLATFORM)/rcx_patterns.rules

# The simulator is named in tools/tools.mk. SIM_RUN runs RTL and
# GATE_SIM_RUN a netlist with the kit's cell models, each called as
# $(call SIM_RUN,TOP,FILE_LIST,PLUSARGS) and failing on an error.
SIM_RUN         ?=
GATE_SIM_RUN    ?=

# Sub-makes read the same top makefile as this run.
MEASURE_MAKE      = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

M                 = $(B)/measure
MEASURE_TOP       = olesno_seq
MEASURE_PARTITION = seq_domain
# Regional gate k by instance path, as the top's flow settings give it
MEASURE_GATE_PATTERN = $(shell sed -n 's/^set gate_pattern *{\(.*\)}.*/\1/p' flow/$(MEASURE_TOP).tcl)
SIGNOFF_OUT       = $(B)/signoff

# ---------------------------------------------------------------------------
# Stage measured
# ---------------------------------------------------------------------------

# The latest stage that both levels have reached, unless named. From the
# clock tree on, clocks are propagated and the port budgets follow the tree.
MEASURE_ORDER       ?= final eco routed grouted resized cts placed
MEASURE_TREE_STAGES ?= cts resized grouted routed eco final
both_built    = $(and $(wildcard $(B)/$(MEASURE_PARTITION)/layout/$(1).def),$(wildcard $(B)/$(MEASURE_TOP)/layout/$(1).def))
ifeq ($(origin MEASURE_STAGE),undefined)
MEASURE_STAGE := $(firstword $(foreach stage,$(MEASURE_ORDER),$(if $(call both_built,$(stage)),$(stage))))
endif
measure_tree  = $(if $(filter $(MEASURE_STAGE),$(MEASURE_TREE_STAGES)),1,0)
MS            = $(M)/$(or $(MEASURE_STAGE),none)

# Liberty of a corner: all cells and SRAMs for the flat row and the
# partition, and the partition's view where the top stands alone.
flat_libs     = $(call cell_lib_at,$(1)) $(foreach sram,$(SRAM_1P) $(SRAM_2P),$(call sram_lib_at,$(sram),$(1)))
top_libs      = $(call cell_lib_at,$(1)) $(call sram_lib_at,$(SRAM_1P),$(1)) \
                $(B)/$(MEASURE_PARTITION)/views/$(MEASURE_PARTITION)_$(1).lib
level_libs    = $(if $(filter $(MEASURE_TOP),$(1)),$(call top_libs,$(2)),$(call flat_libs,$(2)))

layout_env    = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) STAGE=$(MEASURE_STAGE) TREE=$(measure_tree)
run_log       = > $(1) 2>&1 || { tail -20 $(1); rm -f $@; exit 1; }

# ---------------------------------------------------------------------------
# Netlists and parasitics of the stage
# ---------------------------------------------------------------------------

define measure_level
$(MS)/$(1).v: $(B)/$(1)/layout/$(MEASURE_STAGE).def scripts/stage_parasitics.tcl scripts/stage_parasitics.sh
	@test -n "$(MEASURE_STAGE)" || { echo "no stage is built for both levels"; exit 1; }
	@mkdir -p $(MS)
	$(layout_env) MACRO_LEFS="$($(1)_LEFS)" CELL_LIB=$(STDLIB) MACRO_LIBS="$($(1)_LIBS)" \
	    RC_RULES=$(RC_RULES) LAYOUT_RUN="$(LAYOUT_RUN)" \
	    scripts/stage_parasitics.sh $(1) $$< $(MS) $(SIGNOFF_OUT)/$(1) $$(call run_log,$(MS)/$(1).parasitics.log)
endef
$(foreach level,$(MEASURE_PARTITION) $(MEASURE_TOP),$(eval $(call measure_level,$(level))))

stage_views    = $(MS)/$(MEASURE_PARTITION).v $(MS)/$(MEASURE_TOP).v
MEASURE_LIMITS = signoff/$(MEASURE_TOP).limits.toml

flat_env = TOP=$(MEASURE_TOP) PARTITION=$(MEASURE_PARTITION) STAGE=$(MEASURE_STAGE) TREE=$(measure_tree) \
           LIMITS=$(MEASURE_LIMITS) CORNER=$(1) LIBS="$(call flat_libs,$(1))" GATE_PATTERN='$(MEASURE_GATE_PATTERN)' \
           TOP_NETLIST=$(MS)/$(MEASURE_TOP).v TOP_SPEF=$(MS)/$(MEASURE_TOP).$(1).spef \
           PARTITION_NETLIST=$(MS)/$(MEASURE_PARTITION).v PARTITION_SPEF=$(MS)/$(MEASURE_PARTITION).$(1).spef

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------

define flat_session
$(MS)/flat/$(1)_$(2).tsv: $(stage_views) scripts/flat_timing.tcl scripts/flat_load.tcl scripts/locked_limits $(MEASURE_LIMITS) \
                          constraints/$(MEASURE_TOP).$(1).sdc constraints/$(MEASURE_TOP).ports.sdc
	@mkdir -p $$(@D)
	$(call flat_env,$(2)) MODE=$(1) SDC=constraints/$(MEASURE_TOP).$(1).sdc RESULT=$$@ \
	    $$(TIMING_RUN) scripts/flat_timing.tcl $$(call run_log,$(MS)/flat/$(1)_$(2).log)
endef
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call flat_session,$(mode),$(corner)))))

flat_sessions = $(foreach mode,func shift,$(foreach corner,slow fast,$(MS)/flat/$(mode)_$(corner).tsv))

.PHONY: measure-flat-timing
measure-flat-timing: $(flat_sessions)
	scripts/flat_timing_report $(M)/flat_timing.txt $(flat_sessions)

# ---------------------------------------------------------------------------
# Insertion delay and skew
# ---------------------------------------------------------------------------

define arrival_session
$(MS)/arrivals/$(1).tsv: $(stage_views) scripts/clock_arrivals.tcl scripts/flat_load.tcl scripts/locked_limits $(MEASURE_LIMITS) \
                         constraints/$(MEASURE_TOP).func.sdc constraints/$(MEASURE_TOP).ports.sdc
	@mkdir -p $$(@D)
	$(call flat_env,$(1)) SDC=constraints/$(MEASURE_TOP).func.sdc RESULT=$$@ \
	    $$(TIMING_RUN) scripts/clock_arrivals.tcl $$(call run_log,$(MS)/arrivals/$(1).log)
endef
$(foreach corner,slow fast,$(eval $(call arrival_session,$(corner))))

.PHONY: measure-clock-latency measure-clock-skew
measure-clock-latency: $(MS)/arrivals/slow.tsv
	scripts/clock_latency $(M)/clock_latency.txt $^

measure-clock-skew: $(MS)/arrivals/slow.tsv $(MS)/arrivals/fast.tsv
	scripts/clock_skew $(M)/clock_skew.txt $^

# ---------------------------------------------------------------------------
# Trunk arrivals at the regional gates
# ---------------------------------------------------------------------------

define trunk_session
$(MS)/trunk/$(1).tsv: $(stage_views) scripts/trunk_arrivals.tcl scripts/locked_limits $(MEASURE_LIMITS) \
                      constraints/$(MEASURE_TOP).func.sdc
	@mkdir -p $$(@D)
	$(layout_env) MACRO_LEFS="$($(MEASURE_TOP)_LEFS)" LIBS="$(call top_libs,$(1))" CORNER=$(1) \
	    DEF=$(B)/$(MEASURE_TOP)/layout/$(MEASURE_STAGE).def SPEF=$(MS)/$(MEASURE_TOP).$(1).spef \
	    SDC=constraints/$(MEASURE_TOP).func.sdc LIMITS=$(MEASURE_LIMITS) \
	    GATE_PATTERN='$(MEASURE_GATE_PATTERN)' PARTITION=$(MEASURE_PARTITION) \
	    RESULT=$$@ $$(LAYOUT_RUN) scripts/trunk_arrivals.tcl $$(call run_log,$(MS)/trunk/$(1).log)
endef
$(foreach corner,slow typ fast,$(eval $(call trunk_session,$(corner))))

# The trunk tables name the build they come from, by default the commit of
# this checkout. make signoff rewrites runs/signoff.csv before the measures
# run, so a change under runs/ does not mark the checkout as changed.
BUILD_COMMIT    := $(shell git rev-parse --short HEAD 2>/dev/null)$(if $(shell git status --porcelain -- . ':!runs' 2>/dev/null),+changes)
MEASURE_COMMIT ?= $(BUILD_COMMIT)
TRUNK_TABLES    = $(M)/trunk/trunk_plan_tables.rst

.PHONY: measure-trunk
measure-trunk: $(foreach corner,slow typ fast,$(MS)/trunk/$(corner).tsv)
	scripts/trunk_report $(M)/trunk_arrivals.txt --tables $(TRUNK_TABLES) \
	    --build "commit $(or $(MEASURE_COMMIT),unknown)" $^

# ---------------------------------------------------------------------------
# Utilization and channels
# ---------------------------------------------------------------------------

# The partition core is sized for 52% from the synthesized area with an
# allowance for the tree and repair, and rounded to rows and sites. One
# point either way (about 2% of the cell area) covers the rounding and the
# error of the allowance; beyond it the outline must be recomputed.
UTILIZATION_PCT  = 52
UTILIZATION_BAND = 1.0
CHANNEL_MAX_UM   = 30

.PHONY: measure-utilization measure-channels
measure-utilization:
	@mkdir -p $(M)
	$(layout_env) MACRO_LEFS="$($(MEASURE_PARTITION)_LEFS)" \
	    DEF=$(B)/$(MEASURE_PARTITION)/layout/$(MEASURE_STAGE).def RESULT=$(M)/partition_utilization.txt \
	    TARGET_PCT=$(UTILIZATION_PCT) TOLERANCE_PCT=$(UTILIZATION_BAND) \
	    $(LAYOUT_RUN) scripts/partition_utilization.tcl > $(M)/partition_utilization.log 2>&1; \
	    status=$$?; tail -1 $(M)/partition_utilization.txt 2>/dev/null || tail -5 $(M)/partition_utilization.log; \
	    exit $$status

measure-channels:
	@mkdir -p $(M)
	$(layout_env) MACRO_LEFS="$($(MEASURE_TOP)_LEFS)" \
	    DEF=$(B)/$(MEASURE_TOP)/layout/$(MEASURE_STAGE).def RESULT=$(M)/partition_channels.txt \
	    PARTITION=$(MEASURE_PARTITION) CHANNEL_MAX_UM=$(CHANNEL_MAX_UM) \
	    $(LAYOUT_RUN) scripts/partition_channels.tcl > $(M)/partition_channels.log 2>&1; \
	    status=$$?; tail -1 $(M)/partition_channels.txt 2>/dev/null || tail -5 $(M)/partition_channels.log; \
	    exit $$status

# ---------------------------------------------------------------------------
# Static IR drop and current density
# ---------------------------------------------------------------------------

# The grid is analysed at the typical corner, the one sign-off takes for
# power, and the top carries each partition at the partition's own power.
GRID_CORNER = typ
GRID_VOLTS  = 1.2

define grid_session
$(MS)/grid/$(1)/nets.txt: $(stage_views) scripts/power_grid.tcl constraints/$(1).func.sdc $(2)
	@mkdir -p $$(@D)
	$(layout_env) LEVEL=$(1) MACRO_LEFS="$($(1)_LEFS)" LIBS="$(call level_libs,$(1),$(GRID_CORNER))" \
	    DEF=$(B)/$(1)/layout/$(MEASURE_STAGE).def SPEF=$(MS)/$(1).$(GRID_CORNER).spef \
	    SDC=constraints/$(1).func.sdc SUPPLY_V=$(GRID_VOLTS) OUT_DIR=$(MS)/grid/$(1) \
	    PARTITION=$(MEASURE_PARTITION) PARTITION_POWER=$(2) \
	    $$(LAYOUT_RUN) scripts/power_grid.tcl $$(call run_log,$(MS)/grid/$(1).log)
endef
$(eval $(call grid_session,$(MEASURE_PARTITION),))
$(eval $(call grid_session,$(MEASURE_TOP),$(MS)/grid/$(MEASURE_PARTITION)/power.txt))
$(MS)/grid/$(MEASURE_PARTITION)/power.txt: $(MS)/grid/$(MEASURE_PARTITION)/nets.txt

.PHONY: measure-power-grid
measure-power-grid: $(MS)/grid/$(MEASURE_PARTITION)/nets.txt $(MS)/grid/$(MEASURE_TOP)/nets.txt
	scripts/power_grid_report $(M)/power_grid.txt --tech $(TECH_LEF) \
	    --lef $(CELL_LEF) $(sort $($(MEASURE_PARTITION)_LEFS) $($(MEASURE_TOP)_LEFS)) \
	    $(foreach level,$(MEASURE_PARTITION) $(MEASURE_TOP),--level $(level) \
	        $(B)/$(level)/layout/$(MEASURE_STAGE).def $(MS)/grid/$(level) $(SIGNOFF_OUT)/$(level))

# ---------------------------------------------------------------------------
# Simulations
# ---------------------------------------------------------------------------

CELL_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS = $(foreach model,$(SRAM_1P) $(SRAM_2P) RM_IHPSG13_1P_core_behavioral_bm_bist \
                  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(KIT)/sg13g2_sram/verilog/$(model).v)
bench_files = $(shell jq -r '.bench.files[]' $(DESIGNS)/$(MEASURE_TOP).json 2>/dev/null)

need_simulator = @test -n '$(value $(1))' || { echo "$(1) is not defined: tools/tools.mk names the simulator"; exit 1; }

# Four-state reset run of the top-level RTL. RESET_X_RTL lets the negative
# run swap in a unit of its own.
RESET_X_RTL ?= $($(MEASURE_TOP)_RTL)

.PHONY: measure-reset-x
measure-reset-x:
	$(call need_simulator,SIM_RUN)
	@mkdir -p $(M)/reset_x
	printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(RESET_X_RTL) tests/reset_x_tb.sv \
	    > $(M)/reset_x/files.f
	$(call SIM_RUN,reset_x_tb,$(M)/reset_x/files.f,) > $(M)/reset_x/sim.log 2>&1; \
	    SIM_STATUS=$$? scripts/reset_x $(M)/reset_x.txt $(M)/reset_x/sim.log

# Scan shift through every chain of each level's netlist, the top with its
# partitions' netlists linked in.
scan_netlists_$(MEASURE_PARTITION) = $(MS)/$(MEASURE_PARTITION).v
scan_netlists_$(MEASURE_TOP)       = $(MS)/$(MEASURE_PARTITION).v $(MS)/$(MEASURE_TOP).v
scan_inner_$(MEASURE_TOP)          = $(MS)/$(MEASURE_PARTITION).chains.txt

define scan_level
.PHONY: measure-scan-$(1)
measure-scan-$(1): $(stage_views) tests/scan_shift_tb.sv tests/scan_shift_$(1).sv
	$$(call need_simulator,GATE_SIM_RUN)
	@mkdir -p $(M)/scan
	scripts/scan_shift lengths $(MS)/$(1).chains.txt $$(scan_inner_$(1)) > $(M)/scan/$(1).args
	printf '%s\n' +define+SCAN_CHAINS=$$$$(wc -w < $(M)/scan/$(1).args) $$(CELL_MODELS) $$(SRAM_MODELS) \
	    $$(scan_netlists_$(1)) tests/scan_shift_$(1).sv tests/scan_shift_tb.sv > $(M)/scan/$(1).f
	$$(call GATE_SIM_RUN,scan_shift_tb,$(M)/scan/$(1).f,$$$$(cat $(M)/scan/$(1).args)) > $(M)/scan/$(1).log 2>&1; \
	    SIM_STATUS=$$$$? STAGE=$(MEASURE_STAGE) STAGE_DEF=$(B)/$(1)/layout/$(MEASURE_STAGE).def \
	    STITCHED_DEF=$(B)/$(1)/layout/stitched.def \
	    scripts/scan_shift verdict $(M)/scan_shift_$(1).txt $(M)/scan/$(1).log $(MS)/$(1).chains.txt \
	    $(B)/$(1)/reports/scan_chains.txt
endef
$(foreach level,$(MEASURE_PARTITION) $(MEASURE_TOP),$(eval $(call scan_level,$(level))))

.PHONY: measure-scan
measure-scan: measure-scan-$(MEASURE_PARTITION) measure-scan-$(MEASURE_TOP)

# Halt figure of the testbench's workload run on the RTL.
.PHONY: measure-halt
measure-halt:
	$(call need_simulator,SIM_RUN)
	@mkdir -p $(M)/halt
	printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $($(MEASURE_TOP)_RTL) $(bench_files) \
	    > $(M)/halt/files.f
	$(call SIM_RUN,olesno_seq_tb,$(M)/halt/files.f,+test=workload) > $(M)/halt/workload.log 2>&1; \
	    SIM_STATUS=$$? scripts/halt_latency $(M)/halt_latency.txt $(M)/halt/workload.log

# ---------------------------------------------------------------------------
# All measures
# ---------------------------------------------------------------------------

MEASURES = flat-timing clock-latency clock-skew trunk utilization channels power-grid \
           reset-x scan halt
MEASURE_RESULTS = flat_timing clock_latency clock_skew trunk_arrivals partition_utilization \
                  partition_channels power_grid reset_x scan_shift_$(MEASURE_PARTITION) \
                  scan_shift_$(MEASURE_TOP) halt_latency

# Every measure runs even when an earlier one misses, and the count of
# misses decides the exit.
.PHONY: measure
measure:
	@failed=0; for name in $(MEASURES); do \
	    $(MEASURE_MAKE) measure-$$name MEASURE_STAGE=$(MEASURE_STAGE) || failed=$$((failed + 1)); \
	done; \
	echo "measure: stage $(MEASURE_STAGE), $$failed of $(words $(MEASURES)) measures missed or could not run"; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Bench against wrong counters
# ---------------------------------------------------------------------------

# The underrun run drives the status counters past 65,535 and reads them
# back. It must fail with a status unit whose counters stop at 16 bits and
# with one whose STATUS words ignore a pending carry.
BENCH_CASES = wide_counters carry_read

.PHONY: test-bench-counters
test-bench-counters:
	$(call need_simulator,SIM_RUN)
	@mkdir -p $(M)/bench_cases
	@for name in $(BENCH_CASES); do \
	    printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) \
	        $(patsubst rtl/seq_status.sv,tests/cases/$$name/seq_status.sv,$($(MEASURE_TOP)_RTL)) \
	        model/seq_model_pkg.sv tb/olesno_seq_tb.sv > $(M)/bench_cases/$$name.f; \
	    if $(call SIM_RUN,olesno_seq_tb,$(M)/bench_cases/$$name.f,+test=underrun) > $(M)/bench_cases/$$name.log 2>&1; then \
	        echo "the bench passed tests/cases/$$name"; exit 1; fi; \
	    grep -c -i 'error' $(M)/bench_cases/$$name.log | sed "s/^/$$name: /; s/$$/ error lines, as planned/"; \
	done

# ---------------------------------------------------------------------------
# Reset tree of the partition
# ---------------------------------------------------------------------------

# Depth, fanout and late arrivals of rst_n at its loads, a figure for the
# run record with no verdict of its own.
.PHONY: report-reset-tree
report-reset-tree: $(MS)/$(MEASURE_PARTITION).v
	NETLIST=$(MS)/$(MEASURE_PARTITION).v SPEF=$(MS)/$(MEASURE_PARTITION).slow.spef \
	    LIBS="$(call flat_libs,slow)" SDC=constraints/$(MEASURE_PARTITION).func.sdc LEVEL=$(MEASURE_PARTITION) \
	    PORT=rst_n RESULT=$(M)/reset_tree.txt $(TIMING_RUN) scripts/reset_tree.tcl \
	    $(call run_log,$(M)/reset_tree.log)
	@cat $(M)/reset_tree.txt

# The misses of the last run become rows of signoff/pending, and a measure
# that is met loses its row.
.PHONY: measure-pending
measure-pending:
	scripts/pending_rows signoff/pending $(foreach name,$(MEASURE_RESULTS),$(M)/$(name).txt)

# ---------------------------------------------------------------------------
# Negative cases
# ---------------------------------------------------------------------------

# Each measure must reject its bad input in tests/cases: the run has to
# end non-zero with a FAIL verdict, not merely stop.
N = $(M)/negative
C = tests/cases
expect_miss = if $(1) > $(N)/$(2).out 2>&1; then echo "$(2): passed a bad input"; exit 1; fi; \
              grep -q '  FAIL  ' $(N)/$(2).out || { echo "$(2): stopped without a verdict"; tail -5 $(N)/$(2).out; exit 1; }; \
              echo "$(2): fails on its bad input, as it must"

.PHONY: measure-negative
measure-negative: $(stage_views) test-flat-timing-report
	@mkdir -p $(N)
	@$(call expect_miss,$(call flat_env,slow) MODE=func SDC=$(C)/flat_timing/gate_multicycle.sdc \
	    RESULT=$(N)/flat_timing.tsv $(TIMING_RUN) scripts/flat_timing.tcl > $(N)/flat_timing.log 2>&1 \
	    && scripts/flat_timing_report $(N)/flat_timing.txt $(N)/flat_timing.tsv,flat_timing)
	@$(call expect_miss,scripts/clock_latency $(N)/clock_latency.txt $(C)/clock_latency/late_leaf.tsv,clock_latency)
	@$(call expect_miss,scripts/clock_skew $(N)/clock_skew.txt $(C)/clock_skew/wide_boundary.tsv,clock_skew)
	@$(call expect_miss,scripts/trunk_report $(N)/trunk.txt --tables $(N)/trunk_tables.rst \
	    $(foreach corner,slow typ fast,$(C)/trunk_arrivals/$(corner).tsv),trunk_arrivals)
	@$(call expect_miss,TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(call sram_lef,$(SRAM_1P))" \
	    DEF=$(C)/partition_utilization/sparse_core.def RESULT=$(N)/utilization.txt \
	    TARGET_PCT=$(UTILIZATION_PCT) TOLERANCE_PCT=$(UTILIZATION_BAND) \
	    $(LAYOUT_RUN) scripts/partition_utilization.tcl,partition_utilization)
	@$(call expect_miss,TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(call sram_lef,$(SRAM_1P))" \
	    DEF=$(C)/partition_channels/wide_channel.def RESULT=$(N)/channels.txt \
	    PARTITION=$(SRAM_1P) CHANNEL_MAX_UM=$(CHANNEL_MAX_UM) \
	    $(LAYOUT_RUN) scripts/partition_channels.tcl,partition_channels)
	@$(call expect_miss,scripts/power_grid_report $(N)/power_grid.txt --tech $(TECH_LEF) --lef $(CELL_LEF) \
	    --level thin_rail $(C)/power_grid/thin_rail.def $(C)/power_grid $(N)/no_signoff,power_grid)
	@$(call expect_miss,$(MEASURE_MAKE) measure-reset-x M=$(N) MEASURE_STAGE=$(MEASURE_STAGE) \
	    RESET_X_RTL="$(subst rtl/seq_fmt_qualify.sv,$(C)/reset_x/seq_fmt_qualify.sv,$($(MEASURE_TOP)_RTL))",reset_x)
	@$(call expect_miss,scripts/scan_shift lengths $(C)/scan_shift/short_chain.chains.txt > $(N)/short_chain.args \
	    && printf '%s\n' +define+SCAN_CHAINS=1 $(CELL_MODELS) $(C)/scan_shift/short_chain.v tests/scan_shift_tb.sv \
	        > $(N)/short_chain.f \
	    && { $(call GATE_SIM_RUN,scan_shift_tb,$(N)/short_chain.f,$$(cat $(N)/short_chain.args)) > $(N)/short_chain.log 2>&1; \
	         SIM_STATUS=$$? STAGE=case scripts/scan_shift verdict $(N)/scan_shift.txt $(N)/short_chain.log \
	         $(C)/scan_shift/short_chain.chains.txt; },scan_shift)
	@$(call expect_miss,SIM_STATUS=0 scripts/halt_latency $(N)/halt_latency.txt $(C)/halt_latency/late_halt.log,halt_latency)

# ---------------------------------------------------------------------------
# Flat timing report on written sessions
# ---------------------------------------------------------------------------

# The report alone, with no layout. late_formatter is the func slow session
# of run r20, whose formatter registers miss their clock cap, and
# formatter_met is that session with them 0.45 ns earlier. lost_group loses
# a port group with the cap met, and no_formatter_section has no cap section.
FLAT_BAD_CASES  = lost_group late_formatter no_formatter_section
FLAT_GOOD_CASES = formatter_met

.PHONY: test-flat-timing-report
test-flat-timing-report:
	@mkdir -p $(N)
	@for name in $(FLAT_BAD_CASES); do \
	    $(call expect_miss,scripts/flat_timing_report $(N)/flat_$$name.txt $(C)/flat_timing/$$name.tsv,flat_$$name); \
	done
	@for name in $(FLAT_GOOD_CASES); do \
	    scripts/flat_timing_report $(N)/flat_$$name.txt $(C)/flat_timing/$$name.tsv > $(N)/flat_$$name.out 2>&1 \
	        || { echo "flat_$$name: fails on a good input"; tail -3 $(N)/flat_$$name.out; exit 1; }; \
	    grep -q '  PASS  ' $(N)/flat_$$name.out || { echo "flat_$$name: no PASS verdict"; exit 1; }; \
	    echo "flat_$$name: passes its good input, as it must"; \
	done
