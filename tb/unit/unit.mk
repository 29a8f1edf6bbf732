# UNIT BENCHES
# Designers' benches of single units, built with every RTL file and our own cell and macro models.

UNIT_BUILD    ?= build/unit
UNIT_THREADS  ?= 2
UNIT_BENCHES  := ni_rx_engine_tb ni_send_engine_tb ni_completion_tb ni_top_unit_tb
UNIT_SOURCES  := rtl/ni_pkg.sv rtl/ni_rx_pkg.sv $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)) \
                 $(wildcard sim/macros/*.sv) $(wildcard sim/cells/*.sv)
UNIT_VERILATOR := verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  -j $(UNIT_THREADS) -CFLAGS -O1

.PHONY: unit
unit: $(foreach bench,$(UNIT_BENCHES),$(UNIT_BUILD)/$(bench).pass)

$(UNIT_BUILD)/%.pass: $(UNIT_SOURCES) tb/unit/%.sv
	@mkdir -p $(UNIT_BUILD)/$*
	$(UNIT_VERILATOR) --top-module $* --Mdir $(UNIT_BUILD)/$*/obj -o sim $(UNIT_SOURCES) tb/unit/$*.sv \
	  > $(UNIT_BUILD)/$*/build.log 2>&1 || { tail -20 $(UNIT_BUILD)/$*/build.log; exit 1; }
	$(UNIT_BUILD)/$*/obj/sim +verilator+seed+1 +verilator+rand+reset+2 > $(UNIT_BUILD)/$*/run.log 2>&1; \
	  grep -v '^- ' $(UNIT_BUILD)/$*/run.log | tail -1 | grep -qx 'BENCH PASS' || { tail -20 $(UNIT_BUILD)/$*/run.log; exit 1; }
	@grep -q 'BENCH FAIL\|Assertion failed' $(UNIT_BUILD)/$*/run.log && { echo "$*: failure lines in run.log"; exit 1; } || true
	@echo "$*: BENCH PASS" | tee $@
