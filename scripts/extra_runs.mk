# ===========================================================================
# extra_runs.mk : HALTED and DCFG runs on release 1.4 and netlists
# ===========================================================================

# The extra bench's runs on the HALTED queue and the DCFG entries must fail
# on release 1.4's RTL (its commit, from the repository's history, with
# ECO 1's patch applied as its build did) and pass on the final netlists
# of both levels. Sign-off runs them on the RTL itself.
EXTRA_RUNS     = halted_queue dcfg_burst
EXTRA_BENCH    = tests/olesno_seq_extra_tb.sv
RELEASE_14     = cec5f1c
R14            = $(B)/release_1.4
FINAL_NETLISTS = $(B)/signoff/seq_domain/layout/final.v $(B)/signoff/olesno_seq/layout/final.v

# ---------------------------------------------------------------------------
# Release 1.4's RTL
# ---------------------------------------------------------------------------

$(R14)/src/rtl.f:
	@rm -rf $(R14)/src
	@mkdir -p $(R14)/src
	git archive $(RELEASE_14) rtl model tb eco designs | tar -x -C $(R14)/src
	cd $(R14)/src && patch -p1 --quiet < eco/eco1.patch
	jq -r '.files[]' $(R14)/src/designs/olesno_seq.json | sed 's|^|$(R14)/src/|' > $@

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# Each run must fail on release 1.4 with its planned fault, so that a run
# that does not compile or does not exist counts as a miss.
EXTRA_FAULT_halted_queue = HALTED words for
EXTRA_FAULT_dcfg_burst   = bursts lost a DCFG write

# $(call extra_run,SIMULATOR,FILE_LIST,RUN,LOG): one run, its exit status
extra_run = $(call $(1),olesno_seq_extra_tb,$(2),+test=$(3)) > $(4) 2>&1
rparen    := )

.PHONY: extra-runs-release-1.4 extra-runs-gate
extra-runs-release-1.4: $(R14)/src/rtl.f
	$(call need_simulator,SIM_RUN)
	@{ echo +define+FUNCTIONAL; printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS); cat $<; echo $(EXTRA_BENCH); } \
	    > $(R14)/files.f
	@failed=0; for run in $(EXTRA_RUNS); do \
	    fault=$$(case $$run in $(foreach run,$(EXTRA_RUNS),$(run)$(rparen) echo "$(EXTRA_FAULT_$(run))";;) esac); \
	    if $(call extra_run,SIM_RUN,$(R14)/files.f,$$run,$(R14)/$$run.log); then \
	        echo "$$run: passed on release 1.4's RTL, planned to fail"; failed=1; \
	    elif [ -z "$$fault" ] || ! grep -qF "$$fault" $(R14)/$$run.log; then \
	        echo "$$run: failed on release 1.4's RTL without its planned fault '$$fault'; first: $$(grep -m1 -i 'error' $(R14)/$$run.log)"; failed=1; \
	    else \
	        echo "$$run: failed on release 1.4's RTL, as planned; first: $$(grep -m1 -i 'error' $(R14)/$$run.log)"; \
	    fi; \
	done; test $$failed -eq 0

extra-runs-gate: $(FINAL_NETLISTS)
	$(call need_simulator,GATE_SIM_RUN)
	@mkdir -p $(B)/extra_runs_gate
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(FINAL_NETLISTS) $(EXTRA_BENCH) > $(B)/extra_runs_gate/files.f
	@failed=0; for run in $(EXTRA_RUNS); do \
	    if $(call extra_run,GATE_SIM_RUN,$(B)/extra_runs_gate/files.f,$$run,$(B)/extra_runs_gate/$$run.log); then \
	        echo "$$run: passed on the final netlists"; \
	    else \
	        echo "$$run: failed on the final netlists; first: $$(grep -m1 -i 'error' $(B)/extra_runs_gate/$$run.log)"; failed=1; \
	    fi; \
	done; test $$failed -eq 0
