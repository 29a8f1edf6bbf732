SHELL := /bin/bash
export TMPDIR := /tmp

include flow/flow.mk

.PHONY: test
test:
	@echo "test target is assembled once the bench and the flow land"
	@false
include tb/unit/unit.mk
include model/model.mk
include tb/tb.mk
