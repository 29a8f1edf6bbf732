# FLAT FIGURES
FIGURES_MAKEFILE := $(lastword $(MAKEFILE_LIST))
FIGURES_MAKE     := $(MAKE) --no-print-directory -f $(FIGURES_MAKEFILE)
FIGURES_DIR      := scripts/figures
FIGURES_BUILD    := build/figures
FIGURES_OUT      ?= $(FIGURES_BUILD)
FIGURES_THREADS  ?= 4
FIGURES_STA       = sta -no_init -no_splash -threads $(FIGURES_THREADS) -exit
FIGURES_OPENROAD  = openroad -exit -no_init -threads $(FIGURES_THREADS)

# INPUTS
FIGURES_SLICE_OUT ?= build/signoff/ni_slice
FIGURES_TOP_OUT   ?= build/signoff/ni_top
FIGURES_SLICE_DB  ?= build/flow/ni_slice/final.odb
FIGURES_TOP_DB    ?= build/flow/ni_top/final.odb
FIGURES_MACROS    := fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64
FIGURES_MODE_SDC   = $(shell python3 -c "import tomllib; print(' '.join(next((m['sdc'] for m in \
  tomllib.load(open('signoff/ni_top.toml', 'rb'))['mode'] if m['name'] == '$(1)'), [])))")
FIGURES_SDC_func  ?= $(call FIGURES_MODE_SDC,func)
FIGURES_SDC_shift ?= $(call FIGURES_MODE_SDC,shift)
FIGURES_EXTRA_SDC ?=

# SETTINGS
FIGURES_CLOCKS            ?= propagated
FIGURES_FLAT_RUNS         ?= func:ss func:ff shift:ss shift:ff
FIGURES_CLOCK_CORNERS     ?= ss tt ff
# Flat timing fails on negative slack: the slices' views hide what a slow input edge costs inside
# them, and sign-off times the top by those views.
FIGURES_STRICT            ?= 1
FIGURES_MIN_ANNOTATED     ?= 99
FIGURES_PATHS             ?= 1000
FIGURES_REPORTED_PATHS    ?= 10
FIGURES_INSERTION_CAP_PS  ?= 590
FIGURES_SKEW_CAP_PS       ?= 100
FIGURES_TOP_BUDGET_PS     ?= 280
FIGURES_SLICE_BUDGET_PS   ?= 250
FIGURES_SLVT_CAP          ?= 32
FIGURES_GAP_LIMIT_UM      ?= 12
FIGURES_UTILIZATION_LIMIT ?= 50

FIGURES_ENV = FIGURES_LIBERTY=$(FIGURES_LIBERTY) FIGURES_MACROS="$(FIGURES_MACROS)" \
  FIGURES_SLICE_OUT=$(FIGURES_SLICE_OUT) FIGURES_TOP_OUT=$(FIGURES_TOP_OUT) FIGURES_CLOCKS=$(FIGURES_CLOCKS) \
  FIGURES_MIN_ANNOTATED=$(FIGURES_MIN_ANNOTATED)

# RUN-TIME LIBERTY
# Flop and clock-gate views as sign-off reads them. A gate held open by SE passes no rising edge in
# OpenSTA while its falling arc keeps a when condition, so the condition is dropped from that arc.
FIGURES_LIBERTY  := $(FIGURES_BUILD)/liberty
FIGURES_SEQ_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,$(FIGURES_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(FIGURES_LIBERTY)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@sed '/timing_type : combinational_fall;/{n;/^ *when : "(ENA) + (!ENA \* SE)";$$/d}' $< > $@.tmp
	@! cmp -s $< $@.tmp || { echo "figures: $< has no clock-gate condition to remove"; exit 1; }
	@mv $@.tmp $@

# The top flow's flat slack (flow/flow.mk) reads the same run-time views.
$(TOP_FLAT_SLACK): $(FIGURES_SEQ_LIBS)

# A run passes only when its script exits 0 and prints its summary line.
# $(1) script, $(2) log, $(3) summary prefix, $(4) settings
define figures_run
  rm -f $(basename $(2)).summary $(basename $(2)).rpt; \
  env $(FIGURES_ENV) $(4) $(1) > $(2) 2>&1; status=$$?; \
  grep -h '^$(3) \|^BROKEN ' $(2) $(basename $(2)).summary 2>/dev/null | sort -u; \
  if [ $$status -ne 0 ]; then grep -m 3 '^FIGURES FAIL\|^Error' $(2) || tail -3 $(2); failed=1; \
  elif ! grep -q '^$(3) ' $(2); then echo "$(2): no summary line"; failed=1; fi
endef

.PHONY: flat-timing clock-tree vt-share partitions figures

figures: flat-timing clock-tree vt-share partitions

# FLAT TIMING
# One session for each mode and corner: setup at ss, hold at ff. FIGURES_STRICT=1 fails on negative slack.
flat-timing: $(FIGURES_SEQ_LIBS)
	@mkdir -p $(FIGURES_OUT)/flat_timing
	@failed=0; \
	for run in $(FIGURES_FLAT_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  case $$mode in func) sdc="$(FIGURES_SDC_func)";; shift) sdc="$(FIGURES_SDC_shift)";; *) sdc="";; esac; \
	  if [ -z "$$sdc" ]; then echo "flat-timing: no SDC files for mode $$mode"; failed=1; continue; fi; \
	  $(call figures_run,$(FIGURES_STA) $(FIGURES_DIR)/flat_timing.tcl,$(FIGURES_OUT)/flat_timing/$${mode}_$$corner.log,flat-timing,\
	    FIGURES_MODE=$$mode FIGURES_CORNER=$$corner FIGURES_SDC="$$sdc $(FIGURES_EXTRA_SDC)" \
	    FIGURES_REPORT=$(FIGURES_OUT)/flat_timing/$${mode}_$$corner.rpt FIGURES_PATHS=$(FIGURES_PATHS) \
	    FIGURES_REPORTED_PATHS=$(FIGURES_REPORTED_PATHS) FIGURES_FAIL_ON_VIOLATION=$(FIGURES_STRICT)); \
	done; \
	exit $$failed

# CLOCK TREE
# Functional mode at every corner. A broken budget fails the target once every corner has run.
clock-tree: $(FIGURES_SEQ_LIBS)
	@mkdir -p $(FIGURES_OUT)/clock_tree
	@failed=0; \
	for corner in $(FIGURES_CLOCK_CORNERS); do \
	  $(call figures_run,$(FIGURES_STA) $(FIGURES_DIR)/clock_tree.tcl,$(FIGURES_OUT)/clock_tree/$$corner.log,clock-tree,\
	    FIGURES_MODE=func FIGURES_CORNER=$$corner FIGURES_SDC="$(FIGURES_SDC_func) $(FIGURES_EXTRA_SDC)" \
	    FIGURES_REPORT=$(FIGURES_OUT)/clock_tree/$$corner.rpt FIGURES_CLOCK_NAMES="clk ring_clk" \
	    FIGURES_INSERTION_CAP_PS=$(FIGURES_INSERTION_CAP_PS) FIGURES_SKEW_CAP_PS=$(FIGURES_SKEW_CAP_PS) \
	    FIGURES_TOP_BUDGET_PS=$(FIGURES_TOP_BUDGET_PS) FIGURES_SLICE_BUDGET_PS=$(FIGURES_SLICE_BUDGET_PS)); \
	done; \
	exit $$failed

# THRESHOLD FLAVOURS
vt-share: $(FIGURES_SEQ_LIBS)
	@mkdir -p $(FIGURES_OUT)/vt_share
	@failed=0; \
	$(call figures_run,$(FIGURES_STA) $(FIGURES_DIR)/vt_share.tcl,$(FIGURES_OUT)/vt_share/vt_share.log,vt-share,\
	  FIGURES_REPORT=$(FIGURES_OUT)/vt_share/vt_share.rpt FIGURES_SLVT_CAP=$(FIGURES_SLVT_CAP)); \
	exit $$failed

# PARTITIONS
partitions:
	@mkdir -p $(FIGURES_OUT)/partitions
	@failed=0; \
	$(call figures_run,$(FIGURES_OPENROAD) $(FIGURES_DIR)/partitions.tcl,$(FIGURES_OUT)/partitions/partitions.log,partitions:,\
	  FIGURES_SLICE_DB=$(FIGURES_SLICE_DB) FIGURES_TOP_DB=$(FIGURES_TOP_DB) FIGURES_REPORT=$(FIGURES_OUT)/partitions/partitions.rpt \
	  FIGURES_GAP_LIMIT_UM=$(FIGURES_GAP_LIMIT_UM) FIGURES_UTILIZATION_LIMIT=$(FIGURES_UTILIZATION_LIMIT)); \
	exit $$failed

# BAD INPUTS
# Each case runs a target on one broken input, which must fail with the line given. Inputs are
# copies of the level folders whose files link to the originals, with one file replaced.
FIGURES_BAD := $(FIGURES_BUILD)/bad

define figures_link_copy
  rm -rf $(2) && mkdir -p $(2)/layout $(2)/parasitics && \
  ln -s $(abspath $(1))/layout/final.v $(2)/layout/final.v && \
  for corner in SS TT FF; do ln -s $(abspath $(1))/parasitics/$$corner.spef $(2)/parasitics/$$corner.spef; done
endef

# $(1) case, $(2) expected text, $(3) target and settings
define figures_expect_failure
  rm -rf $(FIGURES_BAD)/$(1) && mkdir -p $(FIGURES_BAD)/$(1)/out; \
  $(FIGURES_MAKE) $(3) FIGURES_OUT=$(FIGURES_BAD)/$(1)/out > $(FIGURES_BAD)/$(1)/make.log 2>&1; status=$$?; \
  found=$$(grep -rh -m 1 -- '$(2)' $(FIGURES_BAD)/$(1)/make.log $(FIGURES_BAD)/$(1)/out | head -1); \
  if [ $$status -eq 0 ]; then echo "$(1): FAIL, the check passed a bad input"; missed=1; \
  elif [ -z "$$found" ]; then echo "$(1): FAIL, it failed without \"$(2)\""; tail -3 $(FIGURES_BAD)/$(1)/make.log; missed=1; \
  else echo "$(1): fails as expected: $$found"; fi
endef

.PHONY: flat-timing-bad clock-tree-bad vt-share-bad partitions-bad figures-bad
figures-bad: flat-timing-bad clock-tree-bad vt-share-bad partitions-bad

# The slice netlist with its first cell renamed to one that no library holds.
define figures_broken_link
  $(call figures_link_copy,$(FIGURES_SLICE_OUT),$(FIGURES_BAD)/inputs/broken_link) && \
  rm $(FIGURES_BAD)/inputs/broken_link/layout/final.v && \
  sed '0,/^ *[A-Za-z0-9]*_ASAP7_75t_[A-Z]* /s/_ASAP7_75t_\([A-Z]*\) /_ASAP7_75t_\1X /' $(FIGURES_SLICE_OUT)/layout/final.v \
    > $(FIGURES_BAD)/inputs/broken_link/layout/final.v && \
  ! cmp -s $(FIGURES_SLICE_OUT)/layout/final.v $(FIGURES_BAD)/inputs/broken_link/layout/final.v
endef

flat-timing-bad: $(FIGURES_SEQ_LIBS)
	@$(figures_broken_link) || { echo "flat-timing-bad: the broken netlist could not be made"; exit 1; }
	@$(call figures_link_copy,$(FIGURES_SLICE_OUT),$(FIGURES_BAD)/inputs/missing_spef)
	@rm $(FIGURES_BAD)/inputs/missing_spef/parasitics/SS.spef
	@$(call figures_link_copy,$(FIGURES_SLICE_OUT),$(FIGURES_BAD)/inputs/few_nets)
	@rm $(FIGURES_BAD)/inputs/few_nets/parasitics/SS.spef
	@awk '/^\*D_NET/ { nets++ } nets <= 500' $(FIGURES_SLICE_OUT)/parasitics/SS.spef > $(FIGURES_BAD)/inputs/few_nets/parasitics/SS.spef
	@: > $(FIGURES_BAD)/inputs/empty.sdc
	@echo "set_clock_uncertainty -setup 2000 [get_clocks clk]" > $(FIGURES_BAD)/inputs/uncertainty.sdc
	@missed=0; \
	$(call figures_expect_failure,flat_missing_spef,FIGURES FAIL missing,\
	  flat-timing FIGURES_FLAT_RUNS=func:ss FIGURES_SLICE_OUT=$(FIGURES_BAD)/inputs/missing_spef); \
	$(call figures_expect_failure,flat_broken_link,FIGURES FAIL ni_top did not link,\
	  flat-timing FIGURES_FLAT_RUNS=func:ss FIGURES_SLICE_OUT=$(FIGURES_BAD)/inputs/broken_link); \
	$(call figures_expect_failure,flat_few_nets,FIGURES FAIL too few nets annotated,\
	  flat-timing FIGURES_FLAT_RUNS=func:ss FIGURES_SLICE_OUT=$(FIGURES_BAD)/inputs/few_nets); \
	$(call figures_expect_failure,flat_no_paths,FIGURES FAIL the setup path report holds no path,\
	  flat-timing FIGURES_FLAT_RUNS=func:ss FIGURES_SDC_func=$(FIGURES_BAD)/inputs/empty.sdc); \
	$(call figures_expect_failure,flat_strict,FIGURES FAIL .* setup endpoints below zero,\
	  flat-timing FIGURES_FLAT_RUNS=func:ss FIGURES_STRICT=1 FIGURES_EXTRA_SDC=$(FIGURES_BAD)/inputs/uncertainty.sdc); \
	exit $$missed

clock-tree-bad: $(FIGURES_SEQ_LIBS)
	@missed=0; \
	$(call figures_expect_failure,clock_insertion_cap,BROKEN clk insertion .* over 1 ps,\
	  clock-tree FIGURES_CLOCK_CORNERS=tt FIGURES_INSERTION_CAP_PS=1); \
	exit $$missed

vt-share-bad: $(FIGURES_SEQ_LIBS)
	@$(figures_broken_link) || { echo "vt-share-bad: the broken netlist could not be made"; exit 1; }
	@missed=0; \
	$(call figures_expect_failure,vt_broken_link,FIGURES FAIL ni_top did not link,\
	  vt-share FIGURES_SLICE_OUT=$(FIGURES_BAD)/inputs/broken_link); \
	$(call figures_expect_failure,vt_cap,BROKEN ni_slice SLVT .* over -1%,vt-share FIGURES_SLVT_CAP=-1); \
	exit $$missed

partitions-bad:
	@mkdir -p $(FIGURES_BAD)/inputs
	@env MOVE_IN=$(FIGURES_TOP_DB) MOVE_OUT=$(FIGURES_BAD)/inputs/wide_spine.odb MOVE_INSTANCE=u_slice4 MOVE_X_UM=5 \
	  $(FIGURES_OPENROAD) $(FIGURES_DIR)/move_instance.tcl > $(FIGURES_BAD)/inputs/wide_spine.log 2>&1 \
	  || { echo "partitions-bad: the moved slice could not be made"; tail -3 $(FIGURES_BAD)/inputs/wide_spine.log; exit 1; }
	@missed=0; \
	$(call figures_expect_failure,partitions_missing_db,FIGURES FAIL missing,\
	  partitions FIGURES_TOP_DB=$(FIGURES_BAD)/inputs/none.odb); \
	$(call figures_expect_failure,partitions_wide_spine,BROKEN spine between u_slice0 and u_slice4 is .* over 12 um,\
	  partitions FIGURES_TOP_DB=$(FIGURES_BAD)/inputs/wide_spine.odb); \
	exit $$missed

# STAND-INS
# Views of the placed levels with a stock clock tree and estimated parasitics, for trying the scripts
# before routing. The databases are copied first, since the flow may rebuild them meanwhile.
FIGURES_DEV := $(FIGURES_BUILD)/dev
FIGURES_DEV_SETTINGS := FIGURES_SLICE_OUT=$(FIGURES_DEV)/ni_slice FIGURES_TOP_OUT=$(FIGURES_DEV)/ni_top \
  FIGURES_SLICE_DB=$(FIGURES_DEV)/slice_placed.odb FIGURES_TOP_DB=$(FIGURES_DEV)/top_placed.odb

.PHONY: figures-dev figures-dev-run
figures-dev: $(FIGURES_DEV)/ni_slice/layout/final.v $(FIGURES_DEV)/ni_top/layout/final.v

$(FIGURES_DEV)/%_placed.odb: build/flow/ni_%/placed.odb
	@mkdir -p $(@D)
	cp $< $@

$(FIGURES_DEV)/ni_slice/layout/final.v: $(FIGURES_DEV)/slice_placed.odb $(FIGURES_DIR)/dev_views.tcl
	env FLOW_HOME=$(FLOW_HOME) DEV_DB=$< DEV_OUT=$(FIGURES_DEV)/ni_slice \
	  DEV_SDC="constraints/ni_slice_func.sdc" $(FIGURES_OPENROAD) $(FIGURES_DIR)/dev_views.tcl > $(FIGURES_DEV)/ni_slice.log 2>&1 \
	  || { tail -5 $(FIGURES_DEV)/ni_slice.log; exit 1; }

$(FIGURES_DEV)/ni_top/layout/final.v: $(FIGURES_DEV)/top_placed.odb $(FIGURES_DIR)/dev_views.tcl
	env FLOW_HOME=$(FLOW_HOME) DEV_DB=$< DEV_OUT=$(FIGURES_DEV)/ni_top \
	  DEV_SDC="constraints/ni_top_func.sdc" BLOCK_LIB_DIR=build/flow/ni_slice/views \
	  $(FIGURES_OPENROAD) $(FIGURES_DIR)/dev_views.tcl > $(FIGURES_DEV)/ni_top.log 2>&1 \
	  || { tail -5 $(FIGURES_DEV)/ni_top.log; exit 1; }

# Every target and bad case on the stand-ins; -k so that a broken budget does not stop the rest.
figures-dev-run: figures-dev
	$(FIGURES_MAKE) -k figures figures-bad $(FIGURES_DEV_SETTINGS) FIGURES_OUT=$(FIGURES_DEV)/results \
	  FIGURES_BAD=$(FIGURES_DEV)/bad
