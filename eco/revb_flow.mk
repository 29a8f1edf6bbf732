# REVISION-B LAYOUT
# The slice is built by the flow's own targets inside a patched copy of the checkout, with its build
# folder outside the copy. The floorplan script places the outline, pins, macros and grid from port
# and instance names alone, and the patch changes only RTL, so the copy repeats the base's floorplan.
# revb-slice-floorplan holds the result to the base's final database before placement starts. The
# copy's make reads the flow's rules alone, since this file's rules there would name the same folder.
REVB_FLOW       ?= $(REVB_BUILD)/flow
REVB_FLOW_TREE  := $(REVB_BUILD)/flow_tree
REVB_FLOW_STAMP := $(REVB_BUILD)/flow_tree.stamp
REVB_SLICE_OUT  := $(REVB_FLOW)/ni_slice
REVB_TOP_OUT    := $(REVB_FLOW)/ni_top
REVB_SLICE_VIEW_DIR := $(REVB_SLICE_OUT)/views_final
REVB_SLICE_VIEWS    := $(REVB_SLICE_VIEW_DIR)/ni_slice.lef $(foreach corner,ss tt ff,$(REVB_SLICE_VIEW_DIR)/ni_slice_$(corner).lib)
REVB_TREE_ARGS   = --no-print-directory -C $(REVB_FLOW_TREE) -f flow/flow.mk SHELL=$(SHELL) FLOW_BUILD=$(abspath $(REVB_FLOW))
REVB_OPENROAD    = openroad -exit -no_init -threads 2

# PATCHED COPY
# A patched file takes the time of the newer of the patch and the file that it replaces, so a fresh
# copy of an unchanged checkout leaves the revision-B stages up to date.
REVB_TREE_SOURCES := $(REVB_PATCH) $(wildcard Makefile designs/*.json rtl/*.sv constraints/*.sdc sim/macros/*.sv sim/cells/*.sv \
  flow/flow.mk flow/scripts/* flow/ni_slice/* flow/ni_top/*)

$(REVB_FLOW_STAMP): $(REVB_TREE_SOURCES)
	$(MAKE) --no-print-directory revb-tree REVB_TREE=$(REVB_FLOW_TREE)
	for file in $$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(REVB_PATCH)); do \
	  reference=$(REVB_PATCH); \
	  if [ -e $$file ] && [ $$file -nt $$reference ]; then reference=$$file; fi; \
	  touch -r $$reference $(REVB_FLOW_TREE)/$$file; \
	done
	touch $@

# DESIGN FILES
# Sign-off runs from the checkout's root, so the design files name the patched copy's sources.
REVB_DESIGNS := $(REVB_BUILD)/designs/ni_slice.json $(REVB_BUILD)/designs/ni_top.json
REVB_DESIGN_PATHS := python3 -c 'import json, os, sys; \
  tree = sys.argv[1]; \
  move = lambda v: {k: move(x) for k, x in v.items()} if isinstance(v, dict) else [move(x) for x in v] if isinstance(v, list) \
    else os.path.join(tree, v) if isinstance(v, str) and "/" in v and os.path.exists(os.path.join(tree, v)) else v; \
  print(json.dumps(move(json.load(open(os.path.join(tree, sys.argv[2])))), indent=2))'

$(REVB_BUILD)/designs/%.json: $(REVB_FLOW_STAMP)
	@mkdir -p $(@D)
	$(REVB_DESIGN_PATHS) $(REVB_FLOW_TREE) designs/$*.json > $@.tmp
	mv $@.tmp $@

# SLICE
# The flow's own rules in the copy decide what is rebuilt. Here the stamp stands for all its sources.
REVB_SLICE_REFERENCE ?= $(SLICE_OUT)/final.odb

define revb_floorplan_check
	env PINS_BASE=$(REVB_SLICE_REFERENCE) PINS_OTHER=$(REVB_SLICE_OUT)/pdn.odb $(REVB_OPENROAD) scripts/compare_pins.tcl \
	  > $(REVB_SLICE_OUT)/logs/compare_floorplan.log 2>&1 \
	  || { grep -h "^differs\|^COMPARE PINS" $(REVB_SLICE_OUT)/logs/compare_floorplan.log || tail -3 $(REVB_SLICE_OUT)/logs/compare_floorplan.log; exit 1; }
	grep -h "^COMPARE PINS" $(REVB_SLICE_OUT)/logs/compare_floorplan.log
endef

$(REVB_SLICE_OUT)/final.gds $(REVB_SLICE_VIEWS) &: $(REVB_FLOW_STAMP)
	$(MAKE) $(REVB_TREE_ARGS) slice-floorplan
	$(revb_floorplan_check)
	$(MAKE) $(REVB_TREE_ARGS) slice-gds slice-views

.PHONY: revb-designs revb-slice-floorplan revb-slice-gds revb-top-gds revb-layout revb-signoff revb-vt-share
revb-designs: $(REVB_DESIGNS)

revb-slice-floorplan: $(REVB_FLOW_STAMP)
	$(MAKE) $(REVB_TREE_ARGS) slice-floorplan
	$(revb_floorplan_check)

revb-slice-gds: $(REVB_SLICE_OUT)/final.gds $(REVB_SLICE_VIEWS)

# TOP
# The top's own logic is the same in both revisions, so its layout is the base top's final database.
# The flow's final stage runs again on it with revision B's slice views. Its fill step finds the
# database filled and places nothing. The stream then takes revision B's slice layout into each slice.
REVB_TOP_START ?= $(TOP_OUT)/final.odb
REVB_TOP_SYNTH ?= $(TOP_OUT)/synth.v
REVB_TOP_ENV    = $(TOP_ENV) OUT=$(REVB_TOP_OUT) MACRO_LIB_DIR=$(REVB_SLICE_VIEW_DIR)

$(REVB_TOP_OUT)/eco_hold.odb: $(REVB_TOP_START)
	@mkdir -p $(@D)/reports
	cp $< $@

$(REVB_TOP_OUT)/synth.v: $(REVB_TOP_SYNTH)
	@mkdir -p $(@D)
	cp $< $@

$(REVB_TOP_OUT)/final.odb: $(REVB_TOP_OUT)/eco_hold.odb $(REVB_TOP_OUT)/synth.v $(REVB_SLICE_VIEWS) $(FLOW_DIR)/scripts/final.tcl
	$(call run_stage,$(REVB_TOP_OUT),final,$(REVB_TOP_ENV),$(OPENROAD) $(FLOW_DIR)/scripts/final.tcl)

$(REVB_TOP_OUT)/final.gds: $(REVB_TOP_OUT)/final.odb $(REVB_SLICE_OUT)/final.gds $(FLOW_DIR)/scripts/gds.sh
	$(call run_stage,$(REVB_TOP_OUT),gds,$(REVB_TOP_ENV) GDS_MACRO_LEFS="$(REVB_SLICE_VIEW_DIR)/ni_slice.lef" \
	  GDS_MACROS="$(REVB_SLICE_OUT)/final.gds",$(FLOW_DIR)/scripts/gds.sh)

revb-top-gds: $(REVB_TOP_OUT)/final.gds

revb-layout: revb-top-gds

# SIGN-OFF
# The top's run needs the slice's run under build/signoff/ni_slice_revb (its levels check).
revb-signoff: revb-designs
	signoff run signoff/ni_slice_revb.toml -j $(SIGNOFF_THREADS) -D revb=$(REVB_BUILD) -D base=$(FLOW_BUILD) \
	  --out build/signoff/ni_slice_revb
	signoff run signoff/ni_top_revb.toml -j $(SIGNOFF_THREADS) -D revb=$(REVB_BUILD) -D base=$(FLOW_BUILD) \
	  --out build/signoff/ni_top_revb

revb-vt-share:
	$(MAKE) --no-print-directory vt-share FIGURES_SLICE_OUT=build/signoff/ni_slice_revb \
	  FIGURES_TOP_OUT=build/signoff/ni_top_revb FIGURES_OUT=$(REVB_BUILD)/figures
