SHELL := /bin/bash
export TMPDIR := /tmp

include flow/flow.mk

SIGNOFF_THREADS ?= 8
CI_OUT          := build/ci

# CONTINUOUS INTEGRATION
# The bench, coverage and mutants on the RTL through sign-off, the slice through global placement
# with its own checks and bad inputs, and the early constraint checks of both levels. The function
# checks and the flow share no files, so they run side by side.
.PHONY: test ci-function ci-slice-flow
test:
	$(MAKE) -j 2 ci-function ci-slice-flow

ci-function:
	signoff run signoff/ni_top.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ni_top.function
	signoff run signoff/ni_slice.toml -j $(SIGNOFF_THREADS) --only lock,design --out $(CI_OUT)/ni_slice.function

ci-slice-flow:
	$(MAKE) ci-flow
	$(MAKE) flow-cases
	$(MAKE) flat-margin-cases
	$(MAKE) top-synth SLICE_VIEW_STAGE=placed
	signoff run signoff/ni_top.toml -j $(FLOW_THREADS) --early $(TOP_OUT)/synth.v -D slice_views=placed --out $(CI_OUT)/ni_top.early
include tb/unit/unit.mk
include model/model.mk
include tb/tb.mk
include tb/reset_xcheck/reset_xcheck.mk
include tb/scan_shift/scan_shift.mk
include scripts/figures/figures.mk
include eco/revb.mk
include scripts/pin_order.mk
include tb/formal/formal.mk
include eco/revb_flow.mk
include scripts/compare_pins.mk
include scripts/power_sources.mk
include scripts/handoff.mk

# SIGN-OFF
# Both levels from the RTL to GDS, the sign-off command on each, then the project's own checks,
# each of which is also run once on a bad input that must fail.
OWN_CHECKS := scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad figures figures-bad tb_flit_depth pin-order pin-order-bad formal-admit-enable formal-admit-enable-bad formal-write-port formal-write-port-bad power-sources-check power-sources-check-bad

.PHONY: signoff
signoff:
	$(MAKE) slice-gds slice-views top-gds
	OWN_CHECKS="$(OWN_CHECKS)" SIGNOFF_THREADS=$(SIGNOFF_THREADS) scripts/signoff.sh
