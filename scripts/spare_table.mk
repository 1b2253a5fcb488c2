# ===========================================================================
# spare_table.mk : bad inputs of the spare table
# ===========================================================================

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

# Each bad list but empty.tsv is the good one with one fault, and
# missing.tsv does not exist. The three bad DEFs are cut from the case DEF by the test itself.
SPARE_TABLE           = scripts/spare_table
SPARE_TABLE_CASES     = tests/cases/spare_table
SPARE_TABLE_DEF       = $(SPARE_TABLE_CASES)/two_clusters.def
SPARE_TABLE_OUT      ?= $(B)/spare_table
SPARE_TABLE_BAD_LISTS = missing empty header fields number twice joins unknown cell cluster flop net unlisted
SPARE_TABLE_BAD_DEFS  = unread kind nonets

SPARE_TABLE_SAYS_missing  = No such file or directory: '$(SPARE_TABLE_CASES)/missing.tsv'
SPARE_TABLE_SAYS_empty    = empty.tsv has no header line
SPARE_TABLE_SAYS_header   = header.tsv:2: header is not cluster instance cell x_um y_um distance_um joins
SPARE_TABLE_SAYS_fields   = fields.tsv:4: 6 fields, 7 planned
SPARE_TABLE_SAYS_number   = number.tsv:4: x_um '122,880' is not a number
SPARE_TABLE_SAYS_twice    = twice.tsv:6: spare_c01_nor2_0 is listed twice
SPARE_TABLE_SAYS_joins    = joins.tsv:4: spare_c01_mux2_0 joins no net
SPARE_TABLE_SAYS_unknown  = unknown.tsv:6: spare_c01_nand2_3 is not a spare in the DEF
SPARE_TABLE_SAYS_cell     = cell.tsv:4: spare_c01_mux2_0 is a sg13g2_mux2_2 in the list but a sg13g2_mux2_1 in the DEF
SPARE_TABLE_SAYS_cluster  = cluster.tsv:3: spare_c01_nor2_0 is listed in cluster c00
SPARE_TABLE_SAYS_flop     = flop.tsv:6: spare_c00_sdfrbp_0 is not a logic spare
SPARE_TABLE_SAYS_net      = net.tsv:5: spare_c01_nor2_1 is not on net eco_load in the DEF
SPARE_TABLE_SAYS_unlisted = spare_c01_nor2_1 wired to design nets but not in $(SPARE_TABLE_CASES)/unlisted.tsv
SPARE_TABLE_SAYS_unread   = unread.def: spare line not read: - spare_c00_buf_0 sg13g2_buf_4
SPARE_TABLE_SAYS_kind     = kind.def: spare kinds and2 are not known
SPARE_TABLE_SAYS_nonets   = nonets.def has no nets

# $(call spare_table_run,DEF,LIST,OUTPUT): the generator on one case
spare_table_run = $(SPARE_TABLE) spare_case $(1) $(3) --source "the case DEF" \
    --used $(2) --used-source "the case list" --target test-spare-table

# $(call spare_table_rejects,CASE,DEF,LIST): the case must stop the
# generator with exit 1 and its planned message, and write no table.
spare_table_rejects = rm -f $(SPARE_TABLE_OUT)/$(1).rst; \
    $(call spare_table_run,$(2),$(3),$(SPARE_TABLE_OUT)/$(1).rst) > $(SPARE_TABLE_OUT)/$(1).log 2>&1; status=$$?; \
    test $$status -eq 1 && grep -qF "$(SPARE_TABLE_SAYS_$(1))" $(SPARE_TABLE_OUT)/$(1).log \
        && test ! -e $(SPARE_TABLE_OUT)/$(1).rst || { \
        echo "test-spare-table: case $(1) gave exit $$status, not exit 1 with: $(SPARE_TABLE_SAYS_$(1))"; \
        cat $(SPARE_TABLE_OUT)/$(1).log; exit 1; };

# ---------------------------------------------------------------------------
# Test
# ---------------------------------------------------------------------------

# The two good runs must give the expected documents byte for byte, and
# the one with the list must parse without a docutils warning.
.PHONY: test-spare-table
test-spare-table:
	@mkdir -p $(SPARE_TABLE_OUT)
	@rm -f $(SPARE_TABLE_OUT)/positions.rst $(SPARE_TABLE_OUT)/good.rst

	@$(SPARE_TABLE) spare_case $(SPARE_TABLE_DEF) $(SPARE_TABLE_OUT)/positions.rst --source "the case DEF" \
	    --target test-spare-table && cmp -s $(SPARE_TABLE_OUT)/positions.rst $(SPARE_TABLE_CASES)/positions.rst || { \
	    echo "test-spare-table: the table without a list differs from $(SPARE_TABLE_CASES)/positions.rst"; \
	    diff $(SPARE_TABLE_CASES)/positions.rst $(SPARE_TABLE_OUT)/positions.rst; exit 1; }
	@$(call spare_table_run,$(SPARE_TABLE_DEF),$(SPARE_TABLE_CASES)/good.tsv,$(SPARE_TABLE_OUT)/good.rst) \
	    && cmp -s $(SPARE_TABLE_OUT)/good.rst $(SPARE_TABLE_CASES)/good.rst || { \
	    echo "test-spare-table: the table with the good list differs from $(SPARE_TABLE_CASES)/good.rst"; \
	    diff $(SPARE_TABLE_CASES)/good.rst $(SPARE_TABLE_OUT)/good.rst; exit 1; }
	@python3 -c "import docutils.core, sys; docutils.core.publish_doctree(open(sys.argv[1]).read(), \
	    settings_overrides={'report_level': 2, 'halt_level': 2})" $(SPARE_TABLE_OUT)/good.rst || { \
	    echo "test-spare-table: $(SPARE_TABLE_OUT)/good.rst does not parse cleanly"; exit 1; }
	@echo "test-spare-table: both good cases give the expected tables"

	@$(foreach case,$(SPARE_TABLE_BAD_LISTS),$(call spare_table_rejects,$(case),$(SPARE_TABLE_DEF),$(SPARE_TABLE_CASES)/$(case).tsv))
	@sed 's/^\(    - spare_c00_buf_0 sg13g2_buf_4\) + FIXED/\1\n      + FIXED/' $(SPARE_TABLE_DEF) > $(SPARE_TABLE_OUT)/unread.def
	@sed 's/_buf_0/_and2_0/g' $(SPARE_TABLE_DEF) > $(SPARE_TABLE_OUT)/kind.def
	@sed '/^NETS/,/^END NETS/d' $(SPARE_TABLE_DEF) > $(SPARE_TABLE_OUT)/nonets.def
	@$(foreach case,$(SPARE_TABLE_BAD_DEFS),$(call spare_table_rejects,$(case),$(SPARE_TABLE_OUT)/$(case).def,$(SPARE_TABLE_CASES)/good.tsv))
	@echo "test-spare-table: the $(words $(SPARE_TABLE_BAD_LISTS) $(SPARE_TABLE_BAD_DEFS)) bad cases stop the generator with their planned messages"
