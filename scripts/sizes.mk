# ===========================================================================
# sizes.mk : synthesized cells and registers of each unit
# ===========================================================================

# Each level is synthesized again with its modules kept apart, with the
# libraries, constraints and register rules of its own synthesis, and the
# generator sets those figures beside the level's own netlist.
UNITS          = $(B)/units
UNIT_SYNTH_RUN = tools/synth_units.tcl
UNIT_DELAY     = sg13g2_dlygate*
UNIT_SOURCE    = $(BUILD_COMMIT)

# The stamps hash the inputs without making them, so that a missing
# partition view, level netlist or final layout stops the target instead of
# starting the flow that builds it. The layout's additions are counted on
# the final databases.
unit_inputs = $($(1)_RTL) $(call constraints_of,$(1)) $($(1)_LIBS) $(STDLIB) $(TECH_LEF) $(UNIT_SYNTH_RUN)

define unit_rules
$(UNITS)/stamps/$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(sort $$(call unit_inputs,$(1))) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(UNITS)/$(1)/$(1).v: $(UNITS)/stamps/$(1)
	@mkdir -p $(UNITS)/$(1)
	$$(call stage_env,$(1),synth) RESULTS_DIR=$(UNITS)/$(1) DESIGN=$(1) RTL_FILES="$$($(1)_RTL)" \
	    DONT_USE="$$(DONT_USE_SYNTH)" BLACKBOXES="$$($(1)_BLACKBOXES)" RESET_INPUTS="$$($(1)_RESETS)" \
	    SYNTH_THREADS=$$(THREADS) $(UNIT_SYNTH_RUN) > $(UNITS)/$(1)/synth.log 2>&1 \
	    || { tail -20 $(UNITS)/$(1)/synth.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call unit_rules,$(level))))

.PHONY: unit-sizes
unit-sizes: $(foreach level,$(LEVELS),$(UNITS)/$(level)/$(level).v)
	scripts/unit_sizes --liberty $(STDLIB) --source "$(UNIT_SOURCE)" \
	    $(foreach level,$(LEVELS),--flat $(level)=$(B)/$(level)/synth/$(level).v) \
	    $(foreach level,$(LEVELS),--layout $(level)=$(B)/$(level)/final/$(level).def) --delay '$(UNIT_DELAY)' \
	    $(foreach level,$(LEVELS),$(level)=$(UNITS)/$(level)/$(level).v) > $(UNITS)/unit_sizes.rst
	@cat $(UNITS)/unit_sizes.rst
