SHELL := /bin/bash
export TMPDIR := /tmp

include flow/flow.mk

SIGNOFF_THREADS ?= 8
CI_OUT          := build/ci

# CONTINUOUS INTEGRATION
# The bench, coverage and mutants on the RTL through sign-off, the slice through global placement
# with its own checks and bad inputs, and the early constraint checks of both levels.
.PHONY: test
test:
	signoff run signoff/ni_top.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ni_top.function
	signoff run signoff/ni_slice.toml -j $(SIGNOFF_THREADS) --only lock,design --out $(CI_OUT)/ni_slice.function
	$(MAKE) ci-flow
	$(MAKE) flow-cases
	$(MAKE) top-synth SLICE_VIEW_STAGE=placed
	signoff run signoff/ni_top.toml -j $(SIGNOFF_THREADS) --early $(TOP_OUT)/synth.v -D slice_views=placed --out $(CI_OUT)/ni_top.early
include tb/unit/unit.mk
include model/model.mk
include tb/tb.mk
include tb/reset_xcheck/reset_xcheck.mk
