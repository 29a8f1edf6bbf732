# FOUR-STATE RESET CHECK
# Icarus keeps X where Verilator picks a value, so an unreset control flop shows at the ports.
# RESET_XCHECK_SWAP takes pairs ORIGINAL=COPY and builds with COPY in place of the RTL file.

RESET_XCHECK_MAKE  := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
RESET_XCHECK_BUILD ?= build/reset_xcheck
RESET_XCHECK_OUT   ?= $(RESET_XCHECK_BUILD)/good
RESET_XCHECK_SWAP  ?=
RESET_XCHECK_LIMIT ?= 300
RESET_XCHECK_RTL   := $(shell sed -n '/"files"/,/\]/s/^ *"\(rtl\/[^"]*\)".*/\1/p' designs/ni_top.json)
RESET_XCHECK_FILES  = $(foreach file,$(RESET_XCHECK_RTL),$(or $(patsubst $(file)=%,%,$(filter $(file)=%,$(RESET_XCHECK_SWAP))),$(file))) \
                      $(wildcard sim/macros/*.sv) $(wildcard sim/cells/*.sv) tb/reset_xcheck/ni_reset_xcheck_tb.sv

.PHONY: reset-xcheck reset-xcheck-bad

reset-xcheck:
	@test -n "$(RESET_XCHECK_RTL)" || { echo "reset-xcheck: no RTL files read from designs/ni_top.json"; exit 1; }
	@for pair in $(RESET_XCHECK_SWAP); do \
	  case " $(RESET_XCHECK_RTL) " in *" $${pair%%=*} "*) ;; *) echo "reset-xcheck: $${pair%%=*} is not an RTL file"; exit 1;; esac; \
	  test -f "$${pair#*=}" || { echo "reset-xcheck: $${pair#*=} is missing"; exit 1; }; \
	done
	@mkdir -p $(RESET_XCHECK_OUT)
	@rm -f $(RESET_XCHECK_OUT)/sim.vvp $(RESET_XCHECK_OUT)/run.log
	@iverilog -g2012 -o $(RESET_XCHECK_OUT)/sim.vvp -s ni_reset_xcheck_tb $(RESET_XCHECK_FILES) \
	  > $(RESET_XCHECK_OUT)/build.log 2>&1 || { grep -v 'sorry: constant selects\|cannot be synthesized' \
	  $(RESET_XCHECK_OUT)/build.log | head -20; echo "reset-xcheck: FAIL, Icarus did not build the design"; exit 1; }
	@start=$$(date +%s); \
	timeout $(RESET_XCHECK_LIMIT) vvp -n $(RESET_XCHECK_OUT)/sim.vvp > $(RESET_XCHECK_OUT)/run.log 2>&1; rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -v '^FAIL\|^ERROR\|^ *Time: \|\$$finish called' $(RESET_XCHECK_OUT)/run.log | tail -20; \
	grep -m 10 '^FAIL\|^ERROR\|^FATAL' $(RESET_XCHECK_OUT)/run.log; \
	if [ $$rc -eq 124 ]; then echo "reset-xcheck: FAIL, over $(RESET_XCHECK_LIMIT) s"; exit 1; fi; \
	if [ $$rc -ne 0 ]; then echo "reset-xcheck: FAIL, vvp exit code $$rc"; exit 1; fi; \
	if grep -q '^ERROR\|^FATAL\|^FAIL' $(RESET_XCHECK_OUT)/run.log; then \
	  echo "reset-xcheck: FAIL in $$seconds s, see $(RESET_XCHECK_OUT)/run.log"; exit 1; fi; \
	if [ "$$(grep -v '\$$finish called' $(RESET_XCHECK_OUT)/run.log | tail -1)" != "RESET XCHECK PASS" ]; then \
	  echo "reset-xcheck: FAIL, no pass line"; exit 1; fi; \
	echo "reset-xcheck: PASS in $$seconds s"

# BROKEN VARIANTS
# Each script removes one reset from a build copy of one RTL file, and the check must fail
# with the line named here.
RESET_XCHECK_BROKEN := skid_count_reset inject_valid_reset

reset_xcheck_file_skid_count_reset   := rtl/ni_send_queue.sv
reset_xcheck_expect_skid_count_reset := FAIL unknown core0_dsc_post_ready
reset_xcheck_file_inject_valid_reset   := rtl/ni_top_merge.sv
reset_xcheck_expect_inject_valid_reset := FAIL rt_inj_valid never low during the mesh reset

reset-xcheck-bad: $(RESET_XCHECK_BROKEN:%=reset-xcheck-broken-%)

reset-xcheck-broken-%:
	@mkdir -p $(RESET_XCHECK_BUILD)/broken_$*
	@original=$(reset_xcheck_file_$*); copy=$(RESET_XCHECK_BUILD)/broken_$*/$$(basename $$original); \
	test -n "$$original" || { echo "reset-xcheck-bad $*: no RTL file named for the case"; exit 1; }; \
	sed -f tests/cases/reset_xcheck_$*.sed $$original > $$copy || exit 1; \
	if cmp -s $$original $$copy; then echo "reset-xcheck-bad $*: FAIL, the script changes nothing"; exit 1; fi; \
	$(RESET_XCHECK_MAKE) reset-xcheck RESET_XCHECK_OUT=$(RESET_XCHECK_BUILD)/broken_$* \
	  RESET_XCHECK_SWAP="$$original=$$copy $(RESET_XCHECK_SWAP)" > $(RESET_XCHECK_BUILD)/broken_$*/make.log 2>&1; rc=$$?; \
	if [ $$rc -eq 0 ]; then echo "reset-xcheck-bad $*: FAIL, the check passed"; exit 1; fi; \
	if ! grep -qs '^$(reset_xcheck_expect_$*)' $(RESET_XCHECK_BUILD)/broken_$*/run.log; then \
	  echo "reset-xcheck-bad $*: FAIL, no line \"$(reset_xcheck_expect_$*)\""; tail -5 $(RESET_XCHECK_BUILD)/broken_$*/make.log; exit 1; fi; \
	echo "reset-xcheck-bad $*: fails as expected ($$(grep -m 1 '^$(reset_xcheck_expect_$*)' $(RESET_XCHECK_BUILD)/broken_$*/run.log))"
