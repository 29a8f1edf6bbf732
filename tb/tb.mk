# FULL RATE AT THE ENDS OF THE FLIT_DEPTH RANGE
# Sign-off builds the bench at the package's FLIT_DEPTH only, so this target rebuilds it at 5 and 8 and
# runs the single-slice test, which fails below one flit per cycle in either direction. The router model
# takes the 5 cycles that the specification allows it in the eject credit loop, so both loops are at their limit.

TB_DEPTHS    ?= 5 8
TB_BUILD     ?= build/tb
TB_JOBS      ?= 2
TB_RTL_FILES ?= rtl/ni_pkg.sv rtl/ni_rx_pkg.sv $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard sim/macros/*.sv)
TB_FILES     := tb/ni_tb_pkg.sv tb/ni_ref_model.sv tb/ni_core_model.sv tb/ni_router_model.sv \
                tb/ni_ring_master.sv tb/ni_tb.sv
TB_VERILATOR := verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
                --x-initial unique --x-assign unique --verilate-jobs 1 -CFLAGS -O1 --top-module ni_tb -o bench
TB_RATES     := $(foreach depth,$(TB_DEPTHS),$(TB_BUILD)/depth$(depth)/rate.txt)

# The depths build side by side, and their compiles share TB_JOBS slots. Most of a build is one
# object, the bench's initial block, which Verilator emits as a single coroutine that no output
# split can divide, so one depth takes as long as that object whatever the job count.
.PHONY: tb_flit_depth
.PRECIOUS: $(TB_BUILD)/depth%/obj/bench
tb_flit_depth:
	@$(MAKE) --no-print-directory -j $(TB_JOBS) $(TB_RATES)
	@cat $(TB_RATES)

$(TB_BUILD)/depth%/obj/bench: $(TB_RTL_FILES) $(TB_FILES) $(wildcard sim/cells/*.sv)
	mkdir -p $(TB_BUILD)/depth$*
	$(TB_VERILATOR) +define+NI_FLIT_DEPTH=$* --Mdir $(TB_BUILD)/depth$*/obj $(TB_RTL_FILES) $(wildcard sim/cells/*.sv) \
	  $(TB_FILES) > $(TB_BUILD)/depth$*/build.log 2>&1 || (tail -20 $(TB_BUILD)/depth$*/build.log; exit 1)
	+$(MAKE) -C $(TB_BUILD)/depth$*/obj -f Vni_tb.mk bench >> $(TB_BUILD)/depth$*/build.log 2>&1 || \
	  (tail -20 $(TB_BUILD)/depth$*/build.log; exit 1)

$(TB_BUILD)/depth%/rate.txt: $(TB_BUILD)/depth%/obj/bench
	$< +verilator+seed+1 +test=single_slice +ej_credit_delay=5 +period_ns=0.8889 > $(TB_BUILD)/depth$*/run.log 2>&1; \
	awk -v depth=$* ' \
	  /^FIGURE slice_(inject|eject)_flits_per_cycle/ { figures++; text = text sprintf("FLIT_DEPTH %s %s %s\n", depth, $$2, $$3); \
	                                                  if ($$3 + 0 < 1.0) low = 1 } \
	  /^BENCH PASS/ { pass = 1 } \
	  /^BENCH FAIL/ { pass = 0 } \
	  END { printf "%s", text; if (figures != 2 || low || !pass) { print "FLIT_DEPTH " depth ": below one flit per cycle or the run failed, see run.log"; exit 1 } }' \
	  $(TB_BUILD)/depth$*/run.log > $@.part && mv $@.part $@ || (cat $@.part; rm -f $@.part; exit 1)
