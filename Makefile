# ===========================================================================
# Makefile : Olesno-SEQ build, level by level
# ===========================================================================

include tools/tools.mk
include flow/flow.mk
include scripts/measure.mk
include scripts/power.mk
include scripts/sizes.mk
include tools/reports.mk
include flow/handoff.mk
include scripts/antenna.mk
include scripts/drc.mk
include scripts/response_compare.mk
include scripts/spare_table.mk
include scripts/extra_runs.mk

.PHONY: ci
ci:
	scripts/ci.sh
