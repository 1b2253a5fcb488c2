# ===========================================================================
# Makefile : Olesno-SEQ build, level by level
# ===========================================================================

include tools/tools.mk
include flow/flow.mk
include scripts/measure.mk
include scripts/sizes.mk

.PHONY: ci
ci:
	scripts/ci.sh
