# ===========================================================================
# Makefile : Olesno-SEQ build, level by level
# ===========================================================================

include tools/tools.mk
include flow/flow.mk
include scripts/measure.mk

.PHONY: ci
ci:
	scripts/ci.sh
