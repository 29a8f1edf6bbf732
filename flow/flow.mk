FLOW_DIR     := flow
FLOW_BUILD   := build/flow
FLOW_THREADS := 4
OPENROAD     := openroad -exit -no_init -threads $(FLOW_THREADS)

KIT_MACROS := fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64

# SLICE SETTINGS
# Leaves of at most eight sinks, and clock gates kept at the depth of the free branches. Each clock gate
# is copied for every 24 of its registers (GATE_GROUP), which took the slowest register from 419 to
# 382 ps at SS after the tree (runs/clock_trees.rst).
SLICE_CTS_ARGS     := -sink_clustering_size 8 -balance_levels
# Clock nets route on M4 to M6: on M2 and M3 the 120 fF leaf net of dsc_cpl_data took about 100 ps of
# wire and missed hold by 19.3 ps at FF (run slice-t10); on M4 to M6 hold met by 3.7 ps (run slice-t11).
# The global router holds only the tree's inner nets to this range. Leaf nets, which drive registers,
# take the signal range, and some went round a macro column on M2 and M3 (run slice-r8).
SLICE_CLOCK_LAYERS := M4-M6
# Repair on global routes bounds slew at 260 ps: at the 320 ps limit, 47 pins went over it after
# routing, up to 428.8 ps (run slice-r7).
SLICE_GR_MAX_SLEW_PS ?= 260
# The global-route stage lists clock nets whose guides run more than this over their box
# (flow/scripts/clock_detours.tcl).
SLICE_CLOCK_DETOUR_UM ?= 30
# Global-route capacity held back on M2 up to the signal layer: one fraction, or layer and fraction
# pairs. Every slice run of runs/runs.csv that reached global route used 0.25 on every layer. The
# trials of runs/sixteenth_pass.rst hold M2 and M3 back further, to take load off the layers where
# the detailed router spends its time.
SLICE_LAYER_ADJUSTMENT ?= 0.25
# The detailed route runs in two stages, each leaving a database (flow/scripts/detail_route.tcl):
# the router's iterations 0 to SLICE_DR_EARLY_ITER (its -droute_end_iter), then the rest up to
# DR_END_ITER from that database, so that a route stopped in its second stage goes on from the
# first stage's database. The slice
# routes its clock nets under the default rule (DR_CLOCK_NDR=0, flow/scripts/detail_route.tcl).
SLICE_DR_EARLY_ITER ?= 3
SLICE_OUT          := $(FLOW_BUILD)/ni_slice
SLICE_DESIGN_JSON  ?= designs/ni_slice.json
SLICE_SDC          := constraints/ni_slice_func.sdc constraints/ni_slice_ports.sdc
SLICE_ENV = LEVEL=ni_slice OUT=$(SLICE_OUT) FLOW_DIR=$(FLOW_DIR) THREADS=$(FLOW_THREADS) TMPDIR=/tmp \
  DESIGN_JSON=$(SLICE_DESIGN_JSON) BLACKBOXES="" CLOCK_PERIOD_PS=888.9 \
  MACROS="$(KIT_MACROS)" KIT_MACROS="$(KIT_MACROS)" SDC_FILES="$(SLICE_SDC)" \
  SLICE_WIDTH=155.52 SLICE_HEIGHT=146.88 SEND_QUEUE_MATCH="u_send.*" \
  TOP_LAYER=M6 SIGNAL_LAYER=M6 TOP_ACCESS="M6 64.8" PLACE_DENSITY=0.60 PLACE_ARGS="-timing_driven -routability_driven" \
  REPAIR_TIMING=1 CONGESTION=1 CONGESTION_ITERATIONS=$(CONGESTION_ITERATIONS) SCAN_CHAINS="clk 2 0" LAYER_ADJUSTMENT="$(SLICE_LAYER_ADJUSTMENT)" GR_ITERATIONS=30 GR_ALLOW_CONGESTION=0 GR_REPAIR=1 ECO_ROUTE=$(ECO_ROUTE) \
  DR_END_ITER=64 DR_CLOCK_NDR=0 GATE_GROUP=24 CTS_ARGS="$(SLICE_CTS_ARGS)" CLOCK_LAYERS=$(SLICE_CLOCK_LAYERS) \
  GR_MAX_SLEW_PS=$(SLICE_GR_MAX_SLEW_PS) LATE_INPUTS=mwr_ready CLOCK_DETOUR_UM=$(SLICE_CLOCK_DETOUR_UM) \
  ECO_CLOCK_SLEW_PS=$(ECO_CLOCK_SLEW_PS) ECO_SPLIT_CLOCK_PS="$(SLICE_ECO_SPLIT_CLOCK_PS)" ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS)

# TOP SETTINGS
# The top reads the routed slice's views. CI takes views of the placed slice instead (SLICE_VIEW_STAGE=placed).
SLICE_VIEW_STAGE     ?= final
CONGESTION_ITERATIONS ?= 30
# The ECO stage takes clock buffers to SLVT where a pin of the tree reads more than ECO_CLOCK_SLEW_PS
# at TT, 5 ps inside the specification's 60 ps, since the flow's extraction is not sign-off's.
ECO_CLOCK_SLEW_PS ?= 55
# The ECO stage swaps threshold-voltage flavours only (flow/scripts/eco_vt.tcl); with ECO_ROUTE=1 it
# repairs with new cells and reroutes their nets (flow/scripts/eco.tcl says why that stays off).
ECO_ROUTE ?= 0
# After the swaps, the eco_route stage splits clock leaves whose registers read more than
# ECO_SPLIT_CLOCK_PS at TT and, where ECO_REPEAT_SLEW_PS is set, puts a repeater on nets whose far pins
# read more than that at SS; the eco_repeat stage repeats the nets that are still slow on its wires;
# the eco_hold stage then buffers hold endpoints under ECO_HOLD_MARGIN_PS at FF
# (flow/scripts/eco_route.tcl). A stage with nothing to mend copies its database.
# The router's first pass on the slice's routed database marked the tree's non-default-rule wires far
# from any edit and went on over the whole block (trial slice-r11d: 1,895 violations after 26 minutes);
# the route passes now take that rule off before routing (flow/scripts/eco_route.tcl).
SLICE_ECO_SPLIT_CLOCK_PS ?= 58
TOP_ECO_SPLIT_CLOCK_PS   ?= 58
ECO_HOLD_MARGIN_PS ?= 4
SLICE_VIEW_DIR       := $(FLOW_BUILD)/ni_slice/views_$(SLICE_VIEW_STAGE)
TOP_LAYER_ADJUSTMENT ?= 0.15
# The slices' clock pins hang from the H-tree in flow/ni_top/clock_tree.tcl. The top's registers hang
# from taps that are delayed to the slices' insertion delay below their pins, read from the slice's
# clock report, and the tree builder builds only below those taps and the top's clock gates.
TOP_CTS_ARGS   := -sink_clustering_size 8 -balance_levels
# Repair bounds the top's slew at 250 ps, below the 320 ps limit by the 11% that routing added on the
# slice (run slice-r3). At 120 ps it strung about seven buffers on every bit of the eject buses and
# legalization stacked them in the spine's first column (run top-r3).
TOP_MAX_SLEW_PS   ?= 250
# Slow nets that the top's routed ECO repeats: the merge's OR gates drive 157 um up the spine, and 31
# pins read 320.1 to 357.8 ps at SS after the swaps of run top-r10.
TOP_ECO_REPEAT_SLEW_PS ?= 305
# The repeat pass also repeats nets whose only load is a slice's input pin over this slew at SS,
# halfway along their wires. The slice's views are written without driving cells, so they time
# each input at an ideal edge, and the first gate inside a slice pays for a slow one where no view
# shows it: flat timing of run top-r15 missed setup by 53.6 ps at SS on 437 endpoints into the
# slices, the worst behind 207.6 ps at u_slice3/ej_flit[46], where sign-off by the views read
# +1.2 ps. At 100 ps and on every net into a slice, trial top-r16 detoured chain nets through the
# spine and missed by 170.8 ps.
TOP_ECO_MACRO_SLEW_PS ?= 150
# Register clock pins farther than this from their leaf driver get a buffer beside them (run top-r8:
# 146.1 ps of clock slew at TT, 142 um from the driver), and port registers more than
# TOP_PORT_ALIGN_PS before the mean clock arrival get delay buffers (run top-r8: port skew 85.2 ps).
# At 45 um, reg_req_valid[2] and [6], 32.0 and 32.9 um from their driver, kept 74.5 ps of clock slew at
# TT (run top-r9). The buffers hang one level up (CLOCK_REACH_FEED), so that far port registers keep
# their leaf's depth.
TOP_CLOCK_REACH_UM ?= 30
# The tree's inner nets route on M4 to M7. In the signal range, the net from the north half's tap to
# its first tree buffer took 117.4 ps at SS on run top-r10's global routes (about 20 ps by the tree
# stage's M5 estimate), and the top's registers came 100 ps after the slices' registers that the
# taps had been balanced to, so core inputs into the slices missed setup by up to 87.5 ps.
TOP_CLOCK_LAYERS   := M4-M7
TOP_PORT_ALIGN_PS  ?= 20
TOP_PLACE_ARGS    ?= -timing_driven
TOP_PLACE_DENSITY ?= 0.50
# The ECO stages' threshold-voltage pass (flow/scripts/eco_vt.tcl) takes these cells of the top's own
# tree to SLVT: the taps of the north and south bands and the south half, and the delay chain of the
# north half's tap. The core inputs' budget counts from the top's registers, which came about 16 ps
# after the slices' registers at SS on run top-r13 (mean 615.5 ps against the slices' pin arrival
# and the slice clock report's 281.1 ps), and the on-chip-variation derate on the unshared part of
# the two clock paths took the rest: dsc_cpl_ready missed by 2.4 ps at SS. In a timing session on run
# top-r13's final database with sign-off's parasitics, these swaps and the two eject leaves that the
# launch advance takes (see below) moved the top's mean from 615.5 to 607.7 ps, took every setup path
# at SS to +1.3 ps or more, and the worst hold at FF from 5.3 to 3.8 ps. The taps of the south half's
# delay chain stay as built: with them, a path from a slice into the top's registers missed by 2.7 ps.
# ECO_ADVANCE_LAUNCH=1: the threshold-voltage pass clocks the launching register of a path still under
# the setup margin earlier, where its clock path allows (flow/scripts/eco_vt.tcl); on run top-r13 that
# took the two eject leaves into slice 3 (ej_flit[46] -5.6 ps and [40] -3.4 ps at sign-off).
TOP_ECO_TREE_SL ?= clktree_tap_north_band clktree_tap_south_band clktree_tap_south_half clktree_delay_north_half_*
# The top's first route stage ends after the router's iteration 1: its iteration 0 alone took 89
# minutes at 4 threads (run top-r24) and ran past 85 with the tree builder's rule (run top-r23). The
# top routes the tree builder's nets under the default rule and keeps its trunk rule
# (DR_CLOCK_NDR=0, flow/scripts/detail_route.tcl).
TOP_DR_EARLY_ITER ?= 1
TOP_OUT         := $(FLOW_BUILD)/ni_top
TOP_DESIGN_JSON ?= designs/ni_top.json
TOP_SDC         := constraints/ni_top_func.sdc constraints/ni_top_ports.sdc constraints/ni_top_crossings.sdc
TOP_ENV = LEVEL=ni_top OUT=$(TOP_OUT) FLOW_DIR=$(FLOW_DIR) THREADS=$(FLOW_THREADS) TMPDIR=/tmp \
  DESIGN_JSON=$(TOP_DESIGN_JSON) BLACKBOXES="ni_slice" CLOCK_PERIOD_PS=888.9 \
  MACROS="ni_slice" KIT_MACROS="$(KIT_MACROS)" MACRO_LIB_DIR=$(SLICE_VIEW_DIR) SDC_FILES="$(TOP_SDC)" \
  SLICE_WIDTH=155.52 SLICE_HEIGHT=146.88 TOP_LAYER=M7 SIGNAL_LAYER=M7 PLACE_DENSITY=$(TOP_PLACE_DENSITY) PLACE_ARGS="$(TOP_PLACE_ARGS)" REPAIR_TIMING=1 \
  PLACE_REGIONS=$(FLOW_DIR)/ni_top/regions.tcl TOP_CHANNEL=10.8 REPEATERS=$(FLOW_DIR)/ni_top/repeaters.tcl PLACE_WIRE_LAYERS="M6 M7" CTS_ARGS="$(TOP_CTS_ARGS)" \
  CLOCK_HTREE=$(FLOW_DIR)/ni_top/clock_tree.tcl SLICE_CLOCK_REPORT=$(SLICE_CLOCK_REPORT) \
  CONGESTION=0 SCAN_CHAINS="clk 2 16 ring_clk 1 18" SCAN_BY_REGION=1 LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT) GR_ITERATIONS=10 GR_ALLOW_CONGESTION=1 GR_REPAIR=1 ECO_ROUTE=$(ECO_ROUTE) MAX_SLEW_PS=$(TOP_MAX_SLEW_PS) GR_MAX_SLEW_PS=$(TOP_MAX_SLEW_PS) \
  DR_END_ITER=30 DR_CLOCK_NDR=0 DPL_MAX_DISPLACEMENT="3000 600" CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) CLOCK_REACH_UM=$(TOP_CLOCK_REACH_UM) CLOCK_REACH_FEED=1 PORT_ALIGN_PS=$(TOP_PORT_ALIGN_PS) \
  ECO_CLOCK_SLEW_PS=$(ECO_CLOCK_SLEW_PS) ECO_SPLIT_CLOCK_PS=$(TOP_ECO_SPLIT_CLOCK_PS) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) \
  ECO_REPEAT_SLEW_PS=$(TOP_ECO_REPEAT_SLEW_PS) ECO_MACRO_SLEW_PS=$(TOP_ECO_MACRO_SLEW_PS) ECO_TREE_SL="$(TOP_ECO_TREE_SL)" \
  ECO_ADVANCE_LAUNCH=1

KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SLICE_MACRO_LEFS := $(foreach macro,$(KIT_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

# Each stage runs one tool session, logs into logs/ and leaves one database.
define run_stage
	@mkdir -p $(1)/logs
	@echo "$(2): $(4)"
	@start=$$(date +%s); \
	env $(3) $(4) > $(1)/logs/$(2).log 2>&1 || { tail -40 $(1)/logs/$(2).log; exit 1; }; \
	echo "$(2) took $$(( $$(date +%s) - start )) s" | tee -a $(1)/logs/times.txt
endef

# Each level's synthesis follows only the RTL files that its design file lists.
design_files = $(shell sed -n '/"files"/,/\]/{s/^ *"\(rtl\/[^"]*\)".*/\1/p;/\]/q;}' $(1))
SLICE_RTL := $(call design_files,$(SLICE_DESIGN_JSON))
TOP_RTL   := $(call design_files,$(TOP_DESIGN_JSON))

# SLICE STAGES
$(SLICE_OUT)/synth.v: $(SLICE_DESIGN_JSON) $(SLICE_RTL) $(FLOW_DIR)/scripts/synth.tcl $(FLOW_DIR)/scripts/abc.script
	$(call run_stage,$(SLICE_OUT),synth,$(SLICE_ENV),yosys -c $(FLOW_DIR)/scripts/synth.tcl)

$(SLICE_OUT)/floorplan.odb: $(SLICE_OUT)/synth.v $(FLOW_DIR)/ni_slice/floorplan.tcl $(FLOW_DIR)/scripts/setup.tcl $(FLOW_DIR)/scripts/util.tcl $(SLICE_SDC)
	$(call run_stage,$(SLICE_OUT),floorplan,$(SLICE_ENV),$(OPENROAD) $(FLOW_DIR)/ni_slice/floorplan.tcl)

$(SLICE_OUT)/pdn.odb: $(SLICE_OUT)/floorplan.odb $(FLOW_DIR)/ni_slice/pdn.tcl
	$(call run_stage,$(SLICE_OUT),pdn,$(SLICE_ENV),$(OPENROAD) $(FLOW_DIR)/ni_slice/pdn.tcl)

$(SLICE_OUT)/scan.odb: $(SLICE_OUT)/pdn.odb $(FLOW_DIR)/scripts/scan_swap.tcl
	$(call run_stage,$(SLICE_OUT),scan,$(SLICE_ENV),$(OPENROAD) $(FLOW_DIR)/scripts/scan_swap.tcl)

$(SLICE_OUT)/global.odb: $(SLICE_OUT)/scan.odb $(FLOW_DIR)/scripts/global_place.tcl
	$(call run_stage,$(SLICE_OUT),global,$(SLICE_ENV),$(OPENROAD) $(FLOW_DIR)/scripts/global_place.tcl)

$(SLICE_OUT)/placed.odb: $(SLICE_OUT)/global.odb $(FLOW_DIR)/scripts/place.tcl $(FLOW_DIR)/scripts/scan_stitch.tcl
	$(call run_stage,$(SLICE_OUT),place,$(SLICE_ENV),$(OPENROAD) $(FLOW_DIR)/scripts/place.tcl)

$(SLICE_OUT)/reports/placed_metrics.txt: $(SLICE_OUT)/placed.odb $(FLOW_DIR)/scripts/report.tcl
	$(call run_stage,$(SLICE_OUT),report,$(SLICE_ENV),$(OPENROAD) $(FLOW_DIR)/scripts/report.tcl)

$(SLICE_OUT)/placed.png: $(SLICE_OUT)/placed.odb $(FLOW_DIR)/scripts/image.py
	$(call run_stage,$(SLICE_OUT),image,$(SLICE_ENV),$(OPENROAD) $(FLOW_DIR)/scripts/write_def.tcl)
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/image.py $(SLICE_OUT)/placed.def $@ 800 $(KIT_LEFS) $(SLICE_MACRO_LEFS)

.PHONY: slice-synth slice-floorplan slice-place slice-image
slice-synth: $(SLICE_OUT)/synth.v
slice-floorplan: $(SLICE_OUT)/pdn.odb
slice-place: $(SLICE_OUT)/reports/placed_metrics.txt
slice-image: $(SLICE_OUT)/placed.png

# SLICE BACK END
CTS_SCRIPTS := $(FLOW_DIR)/scripts/cts.tcl $(FLOW_DIR)/scripts/clone_gates.tcl $(FLOW_DIR)/scripts/clock_reach.tcl \
  $(FLOW_DIR)/scripts/port_align.tcl

$(SLICE_OUT)/cts.odb: $(SLICE_OUT)/placed.odb $(CTS_SCRIPTS)
	$(call run_stage,$(SLICE_OUT),cts,$(SLICE_ENV),$(OPENROAD) $(FLOW_DIR)/scripts/cts.tcl)

$(SLICE_OUT)/global_route.odb: $(SLICE_OUT)/cts.odb $(FLOW_DIR)/scripts/global_route.tcl $(FLOW_DIR)/scripts/clock_detours.tcl
	$(call run_stage,$(SLICE_OUT),global_route,$(SLICE_ENV),$(OPENROAD) $(FLOW_DIR)/scripts/global_route.tcl)

DETAIL_ROUTE := $(FLOW_DIR)/scripts/detail_route.sh $(OPENROAD) $(FLOW_DIR)/scripts/detail_route.tcl
DETAIL_ROUTE_SCRIPTS := $(FLOW_DIR)/scripts/detail_route.tcl $(FLOW_DIR)/scripts/detail_route.sh

$(SLICE_OUT)/routed_early.odb: $(SLICE_OUT)/global_route.odb $(DETAIL_ROUTE_SCRIPTS)
	$(call run_stage,$(SLICE_OUT),detail_route_early,$(SLICE_ENV) DR_FROM=global_route DR_TO=routed_early DR_ITERS=$(SLICE_DR_EARLY_ITER),$(DETAIL_ROUTE))

$(SLICE_OUT)/routed.odb: $(SLICE_OUT)/routed_early.odb $(DETAIL_ROUTE_SCRIPTS)
	$(call run_stage,$(SLICE_OUT),detail_route,$(SLICE_ENV) DR_FROM=routed_early DR_TO=routed,$(DETAIL_ROUTE))

$(SLICE_OUT)/eco_before.spef: $(SLICE_OUT)/routed.odb $(FLOW_DIR)/scripts/extract.tcl
	$(call run_stage,$(SLICE_OUT),extract,$(SLICE_ENV),$(OPENROAD) $(FLOW_DIR)/scripts/extract.tcl)

$(SLICE_OUT)/eco.odb: $(SLICE_OUT)/routed.odb $(SLICE_OUT)/eco_before.spef $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/eco_vt.tcl $(FLOW_DIR)/scripts/flat_margin.tcl
	$(call run_stage,$(SLICE_OUT),eco,$(SLICE_ENV),$(OPENROAD) $(FLOW_DIR)/scripts/eco.tcl)

$(SLICE_OUT)/eco_route.odb: $(SLICE_OUT)/eco.odb $(SLICE_OUT)/eco_before.spef $(FLOW_DIR)/scripts/eco_route.tcl $(FLOW_DIR)/scripts/eco_route.sh
	$(call run_stage,$(SLICE_OUT),eco_route,$(SLICE_ENV) ECO_PASS=route,$(FLOW_DIR)/scripts/eco_route.sh $(OPENROAD) $(FLOW_DIR)/scripts/eco_route.tcl)

$(SLICE_OUT)/eco_route.spef: $(SLICE_OUT)/eco_route.odb $(FLOW_DIR)/scripts/extract.tcl
	$(call run_stage,$(SLICE_OUT),extract_eco_route,$(SLICE_ENV) EXTRACT_STAGE=eco_route EXTRACT_SPEF=eco_route,$(OPENROAD) $(FLOW_DIR)/scripts/extract.tcl)

$(SLICE_OUT)/eco_repeat.odb: $(SLICE_OUT)/eco_route.odb $(SLICE_OUT)/eco_route.spef $(FLOW_DIR)/scripts/eco_route.tcl $(FLOW_DIR)/scripts/eco_route.sh
	$(call run_stage,$(SLICE_OUT),eco_repeat,$(SLICE_ENV) ECO_PASS=repeat,$(FLOW_DIR)/scripts/eco_route.sh $(OPENROAD) $(FLOW_DIR)/scripts/eco_route.tcl)

$(SLICE_OUT)/eco_repeat.spef: $(SLICE_OUT)/eco_repeat.odb $(FLOW_DIR)/scripts/extract.tcl
	$(call run_stage,$(SLICE_OUT),extract_eco_repeat,$(SLICE_ENV) EXTRACT_STAGE=eco_repeat EXTRACT_SPEF=eco_repeat,$(OPENROAD) $(FLOW_DIR)/scripts/extract.tcl)

$(SLICE_OUT)/eco_hold.odb: $(SLICE_OUT)/eco_repeat.odb $(SLICE_OUT)/eco_repeat.spef $(FLOW_DIR)/scripts/eco_route.tcl $(FLOW_DIR)/scripts/eco_route.sh $(FLOW_DIR)/scripts/eco_vt.tcl $(FLOW_DIR)/scripts/flat_margin.tcl
	$(call run_stage,$(SLICE_OUT),eco_hold,$(SLICE_ENV) ECO_PASS=hold,$(FLOW_DIR)/scripts/eco_route.sh $(OPENROAD) $(FLOW_DIR)/scripts/eco_route.tcl)

$(SLICE_OUT)/final.odb: $(SLICE_OUT)/eco_hold.odb $(FLOW_DIR)/scripts/final.tcl
	$(call run_stage,$(SLICE_OUT),final,$(SLICE_ENV),$(OPENROAD) $(FLOW_DIR)/scripts/final.tcl)

$(SLICE_OUT)/final.gds: $(SLICE_OUT)/final.odb $(FLOW_DIR)/scripts/gds.sh
	$(call run_stage,$(SLICE_OUT),gds,$(SLICE_ENV) GDS_MACRO_LEFS="$(SLICE_MACRO_LEFS)" GDS_MACROS="",$(FLOW_DIR)/scripts/gds.sh)

.PHONY: slice-cts slice-route slice-final slice-gds
slice-cts: $(SLICE_OUT)/cts.odb
slice-route: $(SLICE_OUT)/routed.odb
slice-final: $(SLICE_OUT)/final.odb
slice-gds: $(SLICE_OUT)/final.gds

# CLOCK REPORT
# Insertion delay below the slice's clock pin at SS, which the top's tree balances its registers to.
$(SLICE_OUT)/reports/clock_%_ss.txt: $(SLICE_OUT)/%.odb $(FLOW_DIR)/scripts/clock_report.tcl
	$(call run_stage,$(SLICE_OUT),clock_report_$*,$(SLICE_ENV) REPORT_CORNER=ss REPORT_STAGE=$*,$(OPENROAD) $(FLOW_DIR)/scripts/clock_report.tcl)

# SLICE VIEWS
# The slice's abstract and timing models for the top, one session a corner.
SLICE_VIEW_DB := $(SLICE_OUT)/$(SLICE_VIEW_STAGE).odb

$(SLICE_VIEW_DIR)/ni_slice_ss.lib $(SLICE_VIEW_DIR)/ni_slice.lef &: $(SLICE_VIEW_DB) $(FLOW_DIR)/scripts/views.tcl
	$(call run_stage,$(SLICE_OUT),views_ss,$(SLICE_ENV) VIEW_CORNER=ss VIEW_STAGE=$(SLICE_VIEW_STAGE) VIEW_DIR=$(SLICE_VIEW_DIR),$(OPENROAD) $(FLOW_DIR)/scripts/views.tcl)

$(SLICE_VIEW_DIR)/ni_slice_%.lib: $(SLICE_VIEW_DB) $(FLOW_DIR)/scripts/views.tcl
	$(call run_stage,$(SLICE_OUT),views_$*,$(SLICE_ENV) VIEW_CORNER=$* VIEW_STAGE=$(SLICE_VIEW_STAGE) VIEW_DIR=$(SLICE_VIEW_DIR),$(OPENROAD) $(FLOW_DIR)/scripts/views.tcl)

SLICE_VIEWS := $(SLICE_VIEW_DIR)/ni_slice.lef $(foreach corner,ss tt ff,$(SLICE_VIEW_DIR)/ni_slice_$(corner).lib)

# TOP STAGES
$(TOP_OUT)/synth.v: $(TOP_DESIGN_JSON) $(TOP_RTL) $(FLOW_DIR)/scripts/synth.tcl $(SLICE_VIEWS)
	$(call run_stage,$(TOP_OUT),synth,$(TOP_ENV),yosys -c $(FLOW_DIR)/scripts/synth.tcl)

$(TOP_OUT)/floorplan.odb: $(TOP_OUT)/synth.v $(FLOW_DIR)/ni_top/floorplan.tcl $(FLOW_DIR)/scripts/setup.tcl $(FLOW_DIR)/scripts/util.tcl $(TOP_SDC)
	$(call run_stage,$(TOP_OUT),floorplan,$(TOP_ENV),$(OPENROAD) $(FLOW_DIR)/ni_top/floorplan.tcl)

$(TOP_OUT)/pdn.odb: $(TOP_OUT)/floorplan.odb $(FLOW_DIR)/ni_top/pdn.tcl
	$(call run_stage,$(TOP_OUT),pdn,$(TOP_ENV),$(OPENROAD) $(FLOW_DIR)/ni_top/pdn.tcl)

$(TOP_OUT)/scan.odb: $(TOP_OUT)/pdn.odb $(FLOW_DIR)/scripts/scan_swap.tcl
	$(call run_stage,$(TOP_OUT),scan,$(TOP_ENV),$(OPENROAD) $(FLOW_DIR)/scripts/scan_swap.tcl)

$(TOP_OUT)/global.odb: $(TOP_OUT)/scan.odb $(FLOW_DIR)/scripts/global_place.tcl $(FLOW_DIR)/ni_top/regions.tcl
	$(call run_stage,$(TOP_OUT),global,$(TOP_ENV),$(OPENROAD) $(FLOW_DIR)/scripts/global_place.tcl)

$(TOP_OUT)/placed.odb: $(TOP_OUT)/global.odb $(FLOW_DIR)/scripts/place.tcl $(FLOW_DIR)/scripts/scan_stitch.tcl $(FLOW_DIR)/ni_top/repeaters.tcl
	$(call run_stage,$(TOP_OUT),place,$(TOP_ENV),$(OPENROAD) $(FLOW_DIR)/scripts/place.tcl)

$(TOP_OUT)/reports/placed_metrics.txt: $(TOP_OUT)/placed.odb $(FLOW_DIR)/scripts/report.tcl
	$(call run_stage,$(TOP_OUT),report,$(TOP_ENV),$(OPENROAD) $(FLOW_DIR)/scripts/report.tcl)

$(TOP_OUT)/placed.png: $(TOP_OUT)/placed.odb $(FLOW_DIR)/scripts/image.py
	$(call run_stage,$(TOP_OUT),image,$(TOP_ENV),$(OPENROAD) $(FLOW_DIR)/scripts/write_def.tcl)
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/image.py $(TOP_OUT)/placed.def $@ 400 $(KIT_LEFS) $(SLICE_VIEW_DIR)/ni_slice.lef

# TOP BACK END
SLICE_CLOCK_REPORT := $(SLICE_OUT)/reports/clock_$(SLICE_VIEW_STAGE)_ss.txt

$(TOP_OUT)/cts.odb: $(TOP_OUT)/placed.odb $(CTS_SCRIPTS) $(FLOW_DIR)/ni_top/clock_tree.tcl $(SLICE_CLOCK_REPORT)
	$(call run_stage,$(TOP_OUT),cts,$(TOP_ENV),$(OPENROAD) $(FLOW_DIR)/scripts/cts.tcl)

$(TOP_OUT)/global_route.odb: $(TOP_OUT)/cts.odb $(FLOW_DIR)/scripts/global_route.tcl
	$(call run_stage,$(TOP_OUT),global_route,$(TOP_ENV),$(OPENROAD) $(FLOW_DIR)/scripts/global_route.tcl)

$(TOP_OUT)/routed_early.odb: $(TOP_OUT)/global_route.odb $(DETAIL_ROUTE_SCRIPTS)
	$(call run_stage,$(TOP_OUT),detail_route_early,$(TOP_ENV) DR_FROM=global_route DR_TO=routed_early DR_ITERS=$(TOP_DR_EARLY_ITER),$(DETAIL_ROUTE))

$(TOP_OUT)/routed.odb: $(TOP_OUT)/routed_early.odb $(DETAIL_ROUTE_SCRIPTS)
	$(call run_stage,$(TOP_OUT),detail_route,$(TOP_ENV) DR_FROM=routed_early DR_TO=routed,$(DETAIL_ROUTE))

$(TOP_OUT)/eco_before.spef: $(TOP_OUT)/routed.odb $(FLOW_DIR)/scripts/extract.tcl
	$(call run_stage,$(TOP_OUT),extract,$(TOP_ENV),$(OPENROAD) $(FLOW_DIR)/scripts/extract.tcl)

$(TOP_OUT)/eco.odb: $(TOP_OUT)/routed.odb $(TOP_OUT)/eco_before.spef $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/eco_vt.tcl $(FLOW_DIR)/scripts/flat_margin.tcl
	$(call run_stage,$(TOP_OUT),eco,$(TOP_ENV),$(OPENROAD) $(FLOW_DIR)/scripts/eco.tcl)

$(TOP_OUT)/eco_route.odb: $(TOP_OUT)/eco.odb $(TOP_OUT)/eco_before.spef $(FLOW_DIR)/scripts/eco_route.tcl $(FLOW_DIR)/scripts/eco_route.sh
	$(call run_stage,$(TOP_OUT),eco_route,$(TOP_ENV) ECO_PASS=route,$(FLOW_DIR)/scripts/eco_route.sh $(OPENROAD) $(FLOW_DIR)/scripts/eco_route.tcl)

$(TOP_OUT)/eco_route.spef: $(TOP_OUT)/eco_route.odb $(FLOW_DIR)/scripts/extract.tcl
	$(call run_stage,$(TOP_OUT),extract_eco_route,$(TOP_ENV) EXTRACT_STAGE=eco_route EXTRACT_SPEF=eco_route,$(OPENROAD) $(FLOW_DIR)/scripts/extract.tcl)

$(TOP_OUT)/eco_repeat.odb: $(TOP_OUT)/eco_route.odb $(TOP_OUT)/eco_route.spef $(FLOW_DIR)/scripts/eco_route.tcl $(FLOW_DIR)/scripts/eco_route.sh
	$(call run_stage,$(TOP_OUT),eco_repeat,$(TOP_ENV) ECO_PASS=repeat,$(FLOW_DIR)/scripts/eco_route.sh $(OPENROAD) $(FLOW_DIR)/scripts/eco_route.tcl)

$(TOP_OUT)/eco_repeat.spef: $(TOP_OUT)/eco_repeat.odb $(FLOW_DIR)/scripts/extract.tcl
	$(call run_stage,$(TOP_OUT),extract_eco_repeat,$(TOP_ENV) EXTRACT_STAGE=eco_repeat EXTRACT_SPEF=eco_repeat,$(OPENROAD) $(FLOW_DIR)/scripts/extract.tcl)

# FLAT SLACK
# The top's hold pass aims at flat timing: the repeat pass's layout is timed flat with the final
# slice's netlist and parasitics (flow/scripts/flat_slack.tcl, one corner a session: setup at SS in
# func mode, hold at FF in func and shift mode), and each endpoint whose flat slack lies under the
# top's own keeps the difference as extra margin in the hold pass (flow/scripts/flat_margin.tcl).
# On runs slice-r13 and top-r17 the views read +0.1 ps of setup and +4.1 ps of hold at sign-off,
# flat timing -48.4 and -20.9 ps.
TOP_FLAT_RUNS  := func_ss func_ff shift_ff
TOP_FLAT_SLACK := $(foreach run,$(TOP_FLAT_RUNS),$(TOP_OUT)/flat_$(run).txt)
TOP_FLAT_SDC_func  := $(TOP_SDC)
TOP_FLAT_SDC_shift := constraints/ni_top_shift.sdc constraints/ni_top_ports.sdc constraints/ni_top_crossings.sdc
TOP_FLAT_ENV = ECO_FLAT_SLACK="$(foreach run,$(TOP_FLAT_RUNS),$(if $(filter %_ss,$(run)),max,min):$(TOP_OUT)/flat_$(run).txt)"
flat_word = $(word $(1),$(subst _, ,$(2)))

$(TOP_OUT)/eco_repeat_timing.v: $(TOP_OUT)/eco_repeat.odb $(FLOW_DIR)/scripts/netlist.tcl
	$(call run_stage,$(TOP_OUT),netlist_eco_repeat,$(TOP_ENV) NETLIST_STAGE=eco_repeat,$(OPENROAD) $(FLOW_DIR)/scripts/netlist.tcl)

$(SLICE_OUT)/final_timing.v: $(SLICE_OUT)/final.odb $(FLOW_DIR)/scripts/netlist.tcl
	$(call run_stage,$(SLICE_OUT),netlist_final,$(SLICE_ENV) NETLIST_STAGE=final,$(OPENROAD) $(FLOW_DIR)/scripts/netlist.tcl)

$(TOP_OUT)/flat_%.txt: $(TOP_OUT)/eco_repeat_timing.v $(TOP_OUT)/eco_repeat.spef $(SLICE_OUT)/final_timing.v $(SLICE_OUT)/final.odb \
    $(FLOW_DIR)/scripts/flat_slack.tcl scripts/figures/flat_design.tcl $(TOP_FLAT_SDC_func) $(TOP_FLAT_SDC_shift)
	$(call run_stage,$(TOP_OUT),flat_$*,FLAT_DESIGN_TCL=scripts/figures/flat_design.tcl FLAT_MODE=$(call flat_word,1,$*) \
	  FLAT_CORNER=$(call flat_word,2,$*) FLAT_SDC="$(TOP_FLAT_SDC_$(call flat_word,1,$*))" FLAT_OUT=$@ \
	  FLAT_SLICE_NETLIST=$(SLICE_OUT)/final_timing.v FLAT_SLICE_SPEF=$(SLICE_OUT)/final.spef \
	  FLAT_TOP_NETLIST=$(TOP_OUT)/eco_repeat_timing.v FLAT_TOP_SPEF=$(TOP_OUT)/eco_repeat.spef \
	  FIGURES_LIBERTY=$(FIGURES_LIBERTY) FIGURES_MACROS="$(KIT_MACROS)" FIGURES_MIN_ANNOTATED=99 FIGURES_CLOCKS=propagated,\
	  sta -no_init -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/scripts/flat_slack.tcl)

$(TOP_OUT)/eco_hold.odb: $(TOP_OUT)/eco_repeat.odb $(TOP_OUT)/eco_repeat.spef $(FLOW_DIR)/scripts/eco_route.tcl $(FLOW_DIR)/scripts/eco_route.sh $(FLOW_DIR)/scripts/eco_vt.tcl \
    $(FLOW_DIR)/scripts/flat_margin.tcl $(TOP_FLAT_SLACK)
	$(call run_stage,$(TOP_OUT),eco_hold,$(TOP_ENV) $(TOP_FLAT_ENV) ECO_PASS=hold,$(FLOW_DIR)/scripts/eco_route.sh $(OPENROAD) $(FLOW_DIR)/scripts/eco_route.tcl)

$(TOP_OUT)/final.odb: $(TOP_OUT)/eco_hold.odb $(FLOW_DIR)/scripts/final.tcl
	$(call run_stage,$(TOP_OUT),final,$(TOP_ENV),$(OPENROAD) $(FLOW_DIR)/scripts/final.tcl)

$(TOP_OUT)/final.gds: $(TOP_OUT)/final.odb $(SLICE_OUT)/final.gds $(FLOW_DIR)/scripts/gds.sh
	$(call run_stage,$(TOP_OUT),gds,$(TOP_ENV) GDS_MACRO_LEFS="$(SLICE_VIEW_DIR)/ni_slice.lef" GDS_MACROS="$(SLICE_OUT)/final.gds",$(FLOW_DIR)/scripts/gds.sh)

.PHONY: top-cts top-route top-final top-gds
top-cts: $(TOP_OUT)/cts.odb
top-route: $(TOP_OUT)/routed.odb
top-final: $(TOP_OUT)/final.odb
top-gds: $(TOP_OUT)/final.gds

.PHONY: top-image
top-image: $(TOP_OUT)/placed.png

.PHONY: top-congestion
top-congestion: $(TOP_OUT)/placed.odb
	$(call run_stage,$(TOP_OUT),congestion,$(TOP_ENV) CONGESTION=1 CONGESTION_ITERATIONS=$(CONGESTION_ITERATIONS),$(OPENROAD) $(FLOW_DIR)/scripts/report.tcl)

.PHONY: slice-views top-synth top-floorplan top-place
slice-views: $(SLICE_VIEWS)
top-synth: $(TOP_OUT)/synth.v
top-floorplan: $(TOP_OUT)/pdn.odb
top-place: $(TOP_OUT)/reports/placed_metrics.txt

# CI CHECKS
# The slice through global placement, held to its constraints, macros, supply, floorplan and scan targets.
.PHONY: ci-flow slice-checks
ci-flow: slice-place slice-checks

slice-checks: $(SLICE_OUT)/placed.odb
	env $(SLICE_ENV) CHECK_DB=$< $(OPENROAD) $(FLOW_DIR)/scripts/ci_checks.tcl > $(SLICE_OUT)/logs/ci_checks.log 2>&1 \
	  || { grep -E "CHECK" $(SLICE_OUT)/logs/ci_checks.log; exit 1; }
	env $(SLICE_ENV) CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl > $(SLICE_OUT)/logs/check_floorplan.log 2>&1 \
	  || { grep -E "CHECK|chain|utilization" $(SLICE_OUT)/logs/check_floorplan.log; exit 1; }
	grep -E "CHECK|chain|utilization" $(SLICE_OUT)/logs/ci_checks.log $(SLICE_OUT)/logs/check_floorplan.log
	signoff run signoff/ni_slice.toml -j $(FLOW_THREADS) --early $< --out build/signoff/ni_slice.early

.PHONY: top-checks
top-checks: $(TOP_OUT)/placed.odb
	env $(TOP_ENV) CHECK_DB=$< $(OPENROAD) $(FLOW_DIR)/scripts/ci_checks.tcl > $(TOP_OUT)/logs/ci_checks.log 2>&1 \
	  || { grep -E "CHECK" $(TOP_OUT)/logs/ci_checks.log; exit 1; }
	env $(TOP_ENV) CHECK_DB=$< SLICE_CHAIN_LENGTH=$$(awk '/^chain/ {print $$4}' $(SLICE_OUT)/logs/check_floorplan.log | sort -n | head -1) \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(TOP_OUT)/logs/check_floorplan.log 2>&1 \
	  || { grep -E "CHECK|chain|utilization" $(TOP_OUT)/logs/check_floorplan.log; exit 1; }
	grep -E "CHECK|chain|utilization" $(TOP_OUT)/logs/ci_checks.log $(TOP_OUT)/logs/check_floorplan.log
	signoff run signoff/ni_top.toml -j $(FLOW_THREADS) --early $< --out build/signoff/ni_top.early

# BAD INPUTS
# Each deliberately bad input in tests/cases must make its check fail.
FLOW_CASES := sdc_typo:ci:sdc sdc_no_outputs:ci:constrained macro_overlap:ci:macros supply_open:ci:supply \
  keep_out_intrusion:floorplan:keep_out pin_wrong_side:floorplan:pins pin_above_top_layer:floorplan:layers \
  macro_mirrored:floorplan:orientation chain_broken:floorplan:chains utilization_overfull:floorplan:utilization

.PHONY: flow-cases flat-margin-cases
flow-cases: $(SLICE_OUT)/placed.odb
	env $(SLICE_ENV) $(FLOW_DIR)/scripts/cases.sh $< $(FLOW_CASES)

# The hold pass's flat margins must stop on a figure file that is missing, misnamed or unparsed.
FLAT_MARGIN_CASES := build/flow/cases/flat_margin
flat-margin-cases:
	@mkdir -p $(FLAT_MARGIN_CASES)
	@printf 'u_slice0/reg_req_addr[3] -12.5 extra\n' > $(FLAT_MARGIN_CASES)/unparsed.txt
	@printf '# no endpoint\n' > $(FLAT_MARGIN_CASES)/empty.txt
	@missed=0; \
	for case in "unparsed|max:$(FLAT_MARGIN_CASES)/unparsed.txt|unparsed line" "missing|min:$(FLAT_MARGIN_CASES)/missing.txt|is missing" \
	            "empty|min:$(FLAT_MARGIN_CASES)/empty.txt|holds no endpoint" "side|hold:$(FLAT_MARGIN_CASES)/empty.txt|is not side:file"; do \
	  IFS='|' read -r name setting message <<<"$$case"; \
	  if ECO_FLAT_SLACK="$$setting" $(OPENROAD) $(FLOW_DIR)/scripts/flat_margin.tcl > $(FLAT_MARGIN_CASES)/$$name.log 2>&1; then \
	    echo "flat margin case $$name: a bad input passed"; missed=1; \
	  elif grep -q "$$message" $(FLAT_MARGIN_CASES)/$$name.log; then \
	    echo "flat margin case $$name: failed as expected: $$(grep -m1 -o "$$message.*" $(FLAT_MARGIN_CASES)/$$name.log)"; \
	  else echo "flat margin case $$name: failed without '$$message' (see $(FLAT_MARGIN_CASES)/$$name.log)"; missed=1; fi; \
	done; exit $$missed

# LAYOUT PICTURES
# Each level's final GDS as KLayout draws it (runs/ni_slice_routed.png and runs/ni_top_routed.png are
# copies of these).
$(SLICE_OUT)/final.png: $(SLICE_OUT)/final.gds $(FLOW_DIR)/scripts/layout_image.py
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/layout_image.py $< $@ 800

$(TOP_OUT)/final.png: $(TOP_OUT)/final.gds $(FLOW_DIR)/scripts/layout_image.py
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/layout_image.py $< $@ 500

.PHONY: layout-pictures
layout-pictures: $(SLICE_OUT)/final.png $(TOP_OUT)/final.png
