# REVISION B
# Revision B's RTL and bench changes are eco/revb.patch on the frozen base. Make copies the
# checkout's tracked files, applies the patch to the copy and works only there, so the base's own
# files and databases stay as they are.

REVB_BUILD   ?= build/revb
REVB_TREE    := $(REVB_BUILD)/tree
REVB_BASE    := $(REVB_BUILD)/base
REVB_PATCH   := eco/revb.patch
REVB_THREADS ?= 3
REVB_SLICE_ENV = LEVEL=ni_slice FLOW_DIR=flow THREADS=1 TMPDIR=/tmp DESIGN_JSON=designs/ni_slice.json \
  BLACKBOXES="" CLOCK_PERIOD_PS=888.9 MACROS="$(KIT_MACROS)" KIT_MACROS="$(KIT_MACROS)"

define revb_copy
	rm -rf $(1)
	mkdir -p $(1)
	git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(1)
endef

.PHONY: revb-tree revb-base revb-bench revb-synth-area

revb-tree:
	$(call revb_copy,$(REVB_TREE))
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(REVB_TREE) < $(REVB_PATCH) > $(REVB_BUILD)/patch.log \
	  || { cat $(REVB_BUILD)/patch.log; echo "eco/revb.patch does not apply to this checkout"; exit 1; }
	@echo "revision-B tree in $(REVB_TREE)"

revb-base:
	$(call revb_copy,$(REVB_BASE))

# BENCH
# Every run of the revision-B top design file on a Verilator build as in tb/tb.mk, then every run of the
# slice's own bench from the slice's sign-off configuration. Sign-off takes at most twelve runs, so the CRC
# cases follow one of them (+crc), and the target fails when no run prints their summary. The worked example
# that both benches type in must be the one that eco/crc32_example.py computes.
REVB_BENCH := $(abspath $(REVB_BUILD)/bench)
REVB_SLICE_BENCH := $(abspath $(REVB_BUILD)/slice_bench)
REVB_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --x-initial unique --x-assign unique -j $(REVB_THREADS) -CFLAGS -O1 -o bench
REVB_JSON_FILES := python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))'
REVB_JSON_RUNS  := python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["bench"]["plusargs"]))'
REVB_SLICE_FILES := python3 -c 'import json, sys, tomllib; d = json.load(open(sys.argv[1])); \
  b = tomllib.load(open(sys.argv[2], "rb"))["extra_bench"][0]; print(" ".join(d["files"] + b["files"]))'
REVB_SLICE_RUNS  := python3 -c 'import sys, tomllib; \
  print("\n".join(tomllib.load(open(sys.argv[1], "rb"))["extra_bench"][0]["plusargs"]))'

revb-bench: revb-tree
	python3 eco/crc32_example.py > $(REVB_BUILD)/crc_example.txt
	for name in FULL SHORT; do \
	  value=$$(awk -v n=$$name '$$2 == tolower(n) { print tolower($$4) }' $(REVB_BUILD)/crc_example.txt | sed 's/^0x//'); \
	  for bench in tb/ni_tb.sv tb/slice/ni_slice_tb.sv; do \
	    grep -Eqi "CRC_EXAMPLE_$$name += 32'h$$value;" $(REVB_TREE)/$$bench \
	      || { echo "CRC_EXAMPLE_$$name in $$bench is not the worked example's 0x$$value"; exit 1; }; \
	  done; \
	done
	rm -rf $(REVB_BENCH)
	mkdir -p $(REVB_BENCH)/runs
	cd $(REVB_TREE) && $(REVB_VERILATOR) --top-module ni_tb --Mdir $(REVB_BENCH)/obj \
	  $$($(REVB_JSON_FILES) designs/ni_top.json) sim/macros/*.sv sim/cells/*.sv \
	  > $(REVB_BENCH)/build.log 2>&1 || { tail -20 $(REVB_BENCH)/build.log; exit 1; }
	cd $(REVB_TREE) && $(REVB_JSON_RUNS) designs/ni_top.json | \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' ',-'); \
	  $(REVB_BENCH)/obj/bench $$args +period_ns=0.8889 > $(REVB_BENCH)/runs/$$name.log 2>&1; \
	  if grep -q '^BENCH PASS' $(REVB_BENCH)/runs/$$name.log && \
	     ! grep -Eq 'BENCH FAIL|%Error|Assertion failed' $(REVB_BENCH)/runs/$$name.log; \
	  then echo "PASS $$args"; else echo "FAIL $$args"; fi; \
	  grep -E '^FIGURE|^crc: ' $(REVB_BENCH)/runs/$$name.log | sed 's/^/  /'; \
	done | tee $(REVB_BENCH)/results.txt
	rm -rf $(REVB_SLICE_BENCH)
	mkdir -p $(REVB_SLICE_BENCH)/runs
	cd $(REVB_TREE) && $(REVB_VERILATOR) --top-module ni_slice_tb --Mdir $(REVB_SLICE_BENCH)/obj \
	  $$($(REVB_SLICE_FILES) designs/ni_slice.json signoff/ni_slice.toml) sim/macros/*.sv sim/cells/*.sv \
	  > $(REVB_SLICE_BENCH)/build.log 2>&1 || { tail -20 $(REVB_SLICE_BENCH)/build.log; exit 1; }
	cd $(REVB_TREE) && $(REVB_SLICE_RUNS) signoff/ni_slice.toml | \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' ',-'); \
	  $(REVB_SLICE_BENCH)/obj/bench $$args +period_ns=0.8889 > $(REVB_SLICE_BENCH)/runs/$$name.log 2>&1; \
	  if grep -q '^BENCH PASS' $(REVB_SLICE_BENCH)/runs/$$name.log && \
	     ! grep -Eq 'BENCH FAIL|%Error|Assertion failed' $(REVB_SLICE_BENCH)/runs/$$name.log; \
	  then echo "PASS slice $$args"; else echo "FAIL slice $$args"; fi; \
	  grep -E '^crc: ' $(REVB_SLICE_BENCH)/runs/$$name.log | sed 's/^/  /'; \
	done | tee -a $(REVB_BENCH)/results.txt
	@! grep -q '^FAIL' $(REVB_BENCH)/results.txt
	@grep -q '^  crc: .* damaged in traffic' $(REVB_BENCH)/results.txt || { echo "no run carried the CRC cases"; exit 1; }
	@grep -q '^  crc: 8 packets damaged' $(REVB_BENCH)/results.txt || { echo "no slice run carried the CRC cases"; exit 1; }

# SYNTHESIS AREA
# The revision-B slice and the base slice through the flow's synthesis script, one yosys each.
REVB_SYNTH_BASE := $(abspath $(REVB_BUILD)/synth_base)
REVB_SYNTH_REVB := $(abspath $(REVB_BUILD)/synth_revb)

revb-synth-area: revb-tree revb-base
	rm -rf $(REVB_SYNTH_BASE) $(REVB_SYNTH_REVB)
	mkdir -p $(REVB_SYNTH_BASE) $(REVB_SYNTH_REVB)
	cd $(REVB_BASE) && env $(REVB_SLICE_ENV) OUT=$(REVB_SYNTH_BASE) yosys -c flow/scripts/synth.tcl \
	  > $(REVB_SYNTH_BASE)/synth.log 2>&1 || { tail -20 $(REVB_SYNTH_BASE)/synth.log; exit 1; }
	cd $(REVB_TREE) && env $(REVB_SLICE_ENV) OUT=$(REVB_SYNTH_REVB) yosys -c flow/scripts/synth.tcl \
	  > $(REVB_SYNTH_REVB)/synth.log 2>&1 || { tail -20 $(REVB_SYNTH_REVB)/synth.log; exit 1; }
	python3 eco/revb_area.py $(REVB_SYNTH_BASE) $(REVB_SYNTH_REVB) | tee $(REVB_BUILD)/area.txt
