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

# WRITE PORT
# The write port's register takes mwr_ready in the last gate before each bit (ni_late_select). It must
# be equal, register for register, to the form that loaded the register under one enable built from
# mwr_ready (tb/formal/write_port_enable.sv, the RTL of commit a021544): equiv_simple and equiv_induct
# over the matched registers. The bad input drops !mwr_valid from the not-ready branch, so that a
# stalled port register would be overwritten; it must stay unproven.
FORMAL_WRITE_PORT_COMMON := rtl/ni_pkg.sv rtl/ni_rx_pkg.sv rtl/ni_clock_gate.sv tb/formal/icg_blackbox.sv
define formal_write_port
	@mkdir -p $(FORMAL_BUILD)
	$(2) rtl/ni_rx_write_port.sv > $(FORMAL_BUILD)/$(1)_gate.sv
	yosys -p "read_slang $(FORMAL_WRITE_PORT_COMMON) tb/formal/write_port_enable.sv --top ni_rx_write_port; proc; \
	  rename ni_rx_write_port gold; design -stash gold; \
	  read_slang $(FORMAL_WRITE_PORT_COMMON) sim/cells/AO22x1_ASAP7_75t_L.sv $(FORMAL_BUILD)/$(1)_gate.sv --top ni_rx_write_port; \
	  proc; flatten; rename ni_rx_write_port gate; design -stash gate; \
	  design -copy-from gold -as gold gold; design -copy-from gate -as gate gate; \
	  design -copy-from gate -as ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_R; opt_clean; \
	  equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple -seq 5; equiv_induct -seq 5; equiv_status -assert" \
	  > $(FORMAL_BUILD)/$(1).log 2>&1; echo "exit $$?" >> $(FORMAL_BUILD)/$(1).log
endef

.PHONY: formal-write-port formal-write-port-bad
formal-write-port:
	$(call formal_write_port,write_port,cat)
	@grep -q "^exit 0" $(FORMAL_BUILD)/write_port.log && grep -q "Equivalence successfully proven" $(FORMAL_BUILD)/write_port.log \
	  || { grep -E "ERROR|unproven|exit" $(FORMAL_BUILD)/write_port.log | tail -5; echo "formal-write-port: FAIL"; exit 1; }
	@echo "formal-write-port: $$(grep -o 'Of those cells [0-9]* are proven' $(FORMAL_BUILD)/write_port.log | tail -1) equal to the load-enable form"

formal-write-port-bad:
	$(call formal_write_port,write_port_bad,sed 's/((!mwr_valid \&\& have_beat) || rst)/(have_beat || rst)/')
	@grep -q '(have_beat || rst) ? next_beat : port;' $(FORMAL_BUILD)/write_port_bad_gate.sv && \
	  [ $$(grep -c '(have_beat || rst) ? next_beat : port;' $(FORMAL_BUILD)/write_port_bad_gate.sv) -eq 2 ] \
	  || { echo "formal-write-port-bad: FAIL, the bad input was not made"; exit 1; }
	@if grep -q "Equivalence successfully proven" $(FORMAL_BUILD)/write_port_bad.log; then \
	  echo "formal-write-port-bad: FAIL, the wrong select was proved equal"; exit 1; \
	elif grep -q "unproven" $(FORMAL_BUILD)/write_port_bad.log && grep -q "^exit 1" $(FORMAL_BUILD)/write_port_bad.log; then \
	  echo "formal-write-port-bad: fails as expected, $$(grep -o '[0-9]* unproven' $(FORMAL_BUILD)/write_port_bad.log | tail -1) cells"; \
	else \
	  echo "formal-write-port-bad: FAIL, it failed for another reason"; tail -5 $(FORMAL_BUILD)/write_port_bad.log; exit 1; \
	fi
