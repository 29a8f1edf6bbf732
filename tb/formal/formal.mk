# ADMISSION PIPELINE GATE
# The admission pipeline's clock gate takes a shorter enable than the load condition of its
# registers. Every register is cut into a free input, so the proof covers every state, reachable
# or not. The bad input drops the reply-room term, which must give a counterexample.
FORMAL_BUILD := build/formal
FORMAL_ADMIT_FILES := rtl/ni_pkg.sv rtl/ni_rx_pkg.sv rtl/ni_clock_gate.sv rtl/ni_flit_fifo.sv \
  rtl/ni_sram_1rw_256x64.sv sim/macros/fakeram_256x64.sv tb/formal/icg_comb.sv
FORMAL_ADMIT_YOSYS = proc; flatten; memory; opt_clean; expose -evert-dff; opt_clean; \
  sat -prove enable_mismatch 0 -verify -show-ports

define formal_admit
	@mkdir -p $(FORMAL_BUILD)
	python3 tb/formal/admit_enable.py rtl/ni_rx_admit.sv $(FORMAL_BUILD)/$(1).sv $(2) | tee $(FORMAL_BUILD)/$(1).log
	yosys -p "read_slang $(FORMAL_ADMIT_FILES) $(FORMAL_BUILD)/$(1).sv --ignore-assertions --top ni_rx_admit; $(FORMAL_ADMIT_YOSYS)" \
	  >> $(FORMAL_BUILD)/$(1).log 2>&1; echo "exit $$?" >> $(FORMAL_BUILD)/$(1).log
endef

.PHONY: formal-admit-enable formal-admit-enable-bad
formal-admit-enable:
	$(call formal_admit,admit_enable,)
	@grep -q "^exit 0" $(FORMAL_BUILD)/admit_enable.log && grep -q "SUCCESS" $(FORMAL_BUILD)/admit_enable.log \
	  || { grep -E "ERROR|FAIL|exit" $(FORMAL_BUILD)/admit_enable.log; echo "formal-admit-enable: FAIL"; exit 1; }
	@echo "formal-admit-enable: the gate's enable equals its registers' load condition in every state"

formal-admit-enable-bad:
	$(call formal_admit,admit_enable_bad,"command_pending || candidate_valid || (|stage_valid[3:0]) || rst")
	@if grep -q "^exit 0" $(FORMAL_BUILD)/admit_enable_bad.log; then \
	  echo "formal-admit-enable-bad: FAIL, the wrong enable was proved"; exit 1; \
	elif grep -q "proof did fail" $(FORMAL_BUILD)/admit_enable_bad.log; then \
	  echo "formal-admit-enable-bad: fails as expected with a counterexample"; \
	else \
	  echo "formal-admit-enable-bad: FAIL, it failed for another reason"; tail -5 $(FORMAL_BUILD)/admit_enable_bad.log; exit 1; \
	fi
