# PIN COMPARISON BETWEEN REVISIONS
# Each level's revision-B database must have the base's pins, macro places and outline. The bad
# input is each level's base database with one pin moved by 0.48 um, which must fail.
COMPARE_PINS_DIR      ?= build/compare_pins
COMPARE_PINS_OPENROAD  = openroad -exit -no_init -threads 2
COMPARE_PINS_LEVELS   := ni_slice ni_top

COMPARE_PINS_BASE_ni_slice ?= $(SLICE_OUT)/final.odb
COMPARE_PINS_BASE_ni_top   ?= $(TOP_OUT)/final.odb
COMPARE_PINS_REVB_ni_slice ?= $(REVB_FLOW)/ni_slice/final.odb
COMPARE_PINS_REVB_ni_top   ?= $(REVB_FLOW)/ni_top/final.odb
COMPARE_PINS_MOVED_ni_slice := scan_in[1]
COMPARE_PINS_MOVED_ni_top   := rt_inj_flit[7]

# $(1) base database, $(2) other database, $(3) log
compare_pins_run = env PINS_BASE=$(1) PINS_OTHER=$(2) $(COMPARE_PINS_OPENROAD) scripts/compare_pins.tcl > $(3) 2>&1

.PHONY: compare-pins compare-pins-bad
compare-pins:
	@mkdir -p $(COMPARE_PINS_DIR)
	@failed=0; \
	$(foreach level,$(COMPARE_PINS_LEVELS), \
	  $(call compare_pins_run,$(COMPARE_PINS_BASE_$(level)),$(COMPARE_PINS_REVB_$(level)),$(COMPARE_PINS_DIR)/$(level).log) || failed=1; \
	  grep -h "^differs\|^COMPARE PINS" $(COMPARE_PINS_DIR)/$(level).log || tail -3 $(COMPARE_PINS_DIR)/$(level).log;) \
	exit $$failed

# Each base database passes against itself and fails against its moved-pin copy, on that pin alone.
compare-pins-bad:
	@mkdir -p $(COMPARE_PINS_DIR)
	@missed=0; \
	$(foreach level,$(COMPARE_PINS_LEVELS), \
	  moved=$(COMPARE_PINS_DIR)/$(level)_moved_pin.odb; \
	  env IN=$(COMPARE_PINS_BASE_$(level)) OUT=$$moved PIN='$(COMPARE_PINS_MOVED_$(level))' \
	    $(COMPARE_PINS_OPENROAD) scripts/move_pin.tcl > $(COMPARE_PINS_DIR)/$(level)_moved_pin.log 2>&1 \
	    || { echo "compare-pins-bad: the moved pin of $(level) could not be made"; tail -3 $(COMPARE_PINS_DIR)/$(level)_moved_pin.log; exit 1; }; \
	  if $(call compare_pins_run,$(COMPARE_PINS_BASE_$(level)),$(COMPARE_PINS_BASE_$(level)),$(COMPARE_PINS_DIR)/$(level)_same.log); then \
	    echo "compare-pins-bad: $(level) against itself: $$(grep -h '^COMPARE PINS' $(COMPARE_PINS_DIR)/$(level)_same.log)"; \
	  else \
	    echo "compare-pins-bad: FAIL, $(level) differs from itself"; tail -3 $(COMPARE_PINS_DIR)/$(level)_same.log; missed=1; \
	  fi; \
	  if $(call compare_pins_run,$(COMPARE_PINS_BASE_$(level)),$$moved,$(COMPARE_PINS_DIR)/$(level)_moved_check.log); then \
	    echo "compare-pins-bad: FAIL, the moved pin of $(level) passed"; missed=1; \
	  elif grep -qF 'COMPARE PINS FAIL $(level): 1 differ, such as pin/$(COMPARE_PINS_MOVED_$(level)):' $(COMPARE_PINS_DIR)/$(level)_moved_check.log; then \
	    echo "compare-pins-bad: fails as expected: $$(grep -h '^COMPARE PINS FAIL' $(COMPARE_PINS_DIR)/$(level)_moved_check.log)"; \
	  else \
	    echo "compare-pins-bad: FAIL, $(level) failed for another reason"; tail -3 $(COMPARE_PINS_DIR)/$(level)_moved_check.log; missed=1; \
	  fi;) \
	exit $$missed
