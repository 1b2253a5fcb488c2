# ===========================================================================
# Makefile : Olesno-SEQ build, level by level
# ===========================================================================

include tools/tools.mk
include flow/flow.mk

.PHONY: ci
ci:
	scripts/ci.sh
