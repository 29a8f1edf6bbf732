# SCAN SHIFT SIMULATION
# Every chain of a level shifts a pseudo-random sequence at once, and each scan output must return it
# delayed by the chain's length as traced in the netlist. The top runs with the slice netlist under it.
# Verilator is the default simulator. SCAN_SIMULATOR=icarus keeps unknown values visible, but it
# takes about 15 minutes for the slice and is not practical for the top.

SCAN_SLICE_NETLIST ?= build/flow/ni_slice/final.v
SCAN_TOP_NETLIST   ?= build/flow/ni_top/final.v
SCAN_BUILD         ?= build/scan_shift
SCAN_SIMULATOR     ?= verilator
SCAN_THREADS       ?= 4
SCAN_LIMIT         ?= 1200
SCAN_SHIFT         := python3 tb/scan_shift/scan_shift.py --simulator $(SCAN_SIMULATOR) --threads $(SCAN_THREADS) \
                      --limit $(SCAN_LIMIT)
SCAN_SHIFT_SLICE   := $(SCAN_SHIFT) --top ni_slice --chains 2 --netlist
SCAN_SHIFT_TOP     := $(SCAN_SHIFT) --top ni_top --chains 19 --ring-chains 18 --netlist $(SCAN_TOP_NETLIST) --netlist

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-bad

# The levels run one after the other, and the top runs even when the slice fails.
scan-shift:
	@status=0; \
	$(SCAN_SHIFT_SLICE) $(SCAN_SLICE_NETLIST) --out $(SCAN_BUILD)/ni_slice || status=1; \
	$(SCAN_SHIFT_TOP) $(SCAN_SLICE_NETLIST) --out $(SCAN_BUILD)/ni_top || status=1; \
	exit $$status

scan-shift-slice:
	@$(SCAN_SHIFT_SLICE) $(SCAN_SLICE_NETLIST) --out $(SCAN_BUILD)/ni_slice

scan-shift-top:
	@$(SCAN_SHIFT_TOP) $(SCAN_SLICE_NETLIST) --out $(SCAN_BUILD)/ni_top

# BROKEN SLICE NETLISTS
# break_chain.py writes each copy, and the check must fail with every line named here and without
# the absent one. A flop whose scan input is rewired fails the trace, and the simulation finds no
# delay at which that chain repeats its input. A flop whose scan enable is tied low fails the
# simulation alone.
SCAN_BROKEN := si_rewired se_tied_low

scan_shift_chain_si_rewired   := 0
scan_shift_expect_si_rewired  := FAIL trace: chain 0:|FAIL simulation: chain 0 measured -1:
scan_shift_absent_si_rewired  :=
scan_shift_chain_se_tied_low  := 1
scan_shift_expect_se_tied_low := FAIL simulation: chain 1 measured
scan_shift_absent_se_tied_low := FAIL trace

scan-shift-bad: $(SCAN_BROKEN:%=scan-shift-broken-%)

scan-shift-broken-%:
	@mkdir -p $(SCAN_BUILD)/broken_$*
	@test -n "$(scan_shift_chain_$*)" || { echo "scan-shift-bad $*: FAIL, no such case"; exit 1; }
	@python3 tb/scan_shift/break_chain.py --case $* --top ni_slice --chain $(scan_shift_chain_$*) \
	  --netlist $(SCAN_SLICE_NETLIST) --out $(SCAN_BUILD)/broken_$*/ni_slice.v \
	  || { echo "scan-shift-bad $*: FAIL, the broken copy was not written"; exit 1; }
	@if cmp -s $(SCAN_SLICE_NETLIST) $(SCAN_BUILD)/broken_$*/ni_slice.v; then \
	  echo "scan-shift-bad $*: FAIL, the copy is unchanged"; exit 1; fi
	@log=$(SCAN_BUILD)/broken_$*/make.log; \
	$(SCAN_SHIFT_SLICE) $(SCAN_BUILD)/broken_$*/ni_slice.v --out $(SCAN_BUILD)/broken_$* > $$log 2>&1; \
	if [ $$? -eq 0 ]; then echo "scan-shift-bad $*: FAIL, the check passed"; exit 1; fi; \
	expect='$(scan_shift_expect_$*)'; IFS='|'; for line in $$expect; do \
	  if ! grep -q "^$$line" $$log; then echo "scan-shift-bad $*: FAIL, no line \"$$line\""; tail -5 $$log; exit 1; fi; \
	done; \
	if [ -n "$(scan_shift_absent_$*)" ] && grep -q "^$(scan_shift_absent_$*)" $$log; then \
	  echo "scan-shift-bad $*: FAIL, a line \"$(scan_shift_absent_$*)\" that this case must not give"; exit 1; fi; \
	echo "scan-shift-bad $*: fails as expected"; grep '^FAIL' $$log | sed 's/^/  /'
