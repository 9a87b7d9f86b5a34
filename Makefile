include tools/tools.mk

THREADS := 4
SIGNOFF_HOME := /opt/signoff
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SYNTH_DIR := build/synth
SLICE_DIR := build/slice
SLICE_NETLIST := $(SYNTH_DIR)/dsb_slice/dsb_slice.v
TOP_NETLIST := $(SYNTH_DIR)/dsb_top/dsb_top.v
RTL_FILES := $(sort $(wildcard rtl/*.sv))
KIT_FILES := flow/kit.tcl flow/common.tcl

.DELETE_ON_ERROR:
.PHONY: FORCE help slice slice-synth slice-floorplan slice-place slice-views slice-images slice-final-image slice-early \
  slice-cts slice-route slice-final top-synth top-early clean-slice ci model test-depth slice-route-check route-check-probe retime frozen-start

help:
	@echo "slice-synth slice-floorplan slice-place slice-views slice-images slice-early slice"
	@echo "slice-cts slice-route slice-final slice-final-image"
	@echo "top-synth, and the top's own stages from flow/top/top.mk"
	@echo "slice-equiv top-equiv slice-equiv-probe top-equiv-probe"
	@echo "top-views handoff handoff-probe signoff"

# CONTENT KEYS
# A stage depends on its key, a hash of its inputs' contents and settings.
# The key file is rewritten only when that hash changes, so a stage is redone
# when its inputs change, not when their dates do. Each call hashes into a
# file of its own, since CI runs several make calls side by side.
define write_key
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; fi
endef

# Runs a command into a log, and shows the log's end if it fails.
define logged
	@mkdir -p $(dir $(2))
	@echo "$(notdir $(2:.log=)): $(2)"
	@/usr/bin/time -f "$(notdir $(2:.log=)) took %e s, %M kB" -o $(2).time $(1) > $(2) 2>&1 \
	  || { tail -30 $(2); exit 1; }
	@cat $(2).time
endef

# SYNTHESIS
# Each level is synthesized from the package and its own file, and finds its
# other modules in rtl/. The top keeps the slice as a block, timed by the
# slice's slow view, which must exist before the top is synthesized. Found
# by wildcard instead, it was missing in a build from nothing, and the next
# make call synthesized and laid out the top again.
TOP_BLOCK_LIBS := $(SLICE_DIR)/dsb_slice_ss.lib

define synthesize
	$(call logged,env SYNTH_TOP=$(1) SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) \
	  SYNTH_SDC=constraints/$(1).sdc SYNTH_RTL_DIR=rtl SYNTH_FILES="rtl/dsb_pkg.sv rtl/$(1).sv" \
	  SYNTH_BLACKBOXES="$(2)" SYNTH_BLOCK_LIBS="$(3)" SIGNOFF_HOME=$(SIGNOFF_HOME) \
	  $(SYNTH_RUN),$(@D)/synth.log)
endef

$(SYNTH_DIR)/dsb_slice/synth.key: FORCE
	$(call write_key,$(RTL_FILES) $(SYNTH_SCRIPT) flow/kit.tcl constraints/dsb_slice.sdc,$(SYNTH) $(THREADS))

$(SLICE_NETLIST): $(SYNTH_DIR)/dsb_slice/synth.key
	$(call synthesize,dsb_slice,,)

$(SYNTH_DIR)/dsb_top/synth.key: FORCE $(TOP_BLOCK_LIBS)
	$(call write_key,$(RTL_FILES) $(SYNTH_SCRIPT) flow/kit.tcl constraints/dsb_top.sdc $(TOP_BLOCK_LIBS),$(SYNTH) $(THREADS))

$(TOP_NETLIST): $(SYNTH_DIR)/dsb_top/synth.key
	$(call synthesize,dsb_top,dsb_slice,$(TOP_BLOCK_LIBS))

slice-synth: $(SLICE_NETLIST)
top-synth: $(TOP_NETLIST)

# SLICE LAYOUT
SLICE_ENV := LEVEL=slice DESIGN=dsb_slice RESULTS_DIR=$(SLICE_DIR) NETLIST=$(SLICE_NETLIST) SDC=constraints/dsb_slice.sdc
SLICE_SETTINGS := flow/slice/settings.tcl
FLOORPLAN_FILES := flow/slice/floorplan.tcl flow/slice/pins.tcl flow/slice/pdn.tcl flow/scan/swap.tcl
PLACE_FILES := flow/slice/place.tcl flow/scan/stitch.tcl
SLICE_VIEWS := $(SLICE_DIR)/dsb_slice.lef $(foreach corner,ss tt ff,$(SLICE_DIR)/dsb_slice_$(corner).lib)

$(SLICE_DIR)/floorplan.key: FORCE $(SLICE_NETLIST)
	$(call write_key,$(SLICE_NETLIST) $(KIT_FILES) $(SLICE_SETTINGS) $(FLOORPLAN_FILES) constraints/dsb_slice.sdc,$(PNR) $(THREADS))

$(SLICE_DIR)/2_floorplan.odb $(SLICE_DIR)/2_floorplan.def &: $(SLICE_DIR)/floorplan.key
	$(call logged,env $(SLICE_ENV) $(PNR_RUN) flow/slice/floorplan.tcl,$(SLICE_DIR)/logs/2_floorplan.log)

$(SLICE_DIR)/place.key: FORCE $(SLICE_DIR)/2_floorplan.odb
	$(call write_key,$(SLICE_DIR)/2_floorplan.odb $(KIT_FILES) $(SLICE_SETTINGS) $(PLACE_FILES) constraints/dsb_slice.sdc,$(PNR) $(THREADS))

$(SLICE_DIR)/3_place.odb $(SLICE_DIR)/3_place.def &: $(SLICE_DIR)/place.key
	$(call logged,env $(SLICE_ENV) $(PNR_RUN) flow/slice/place.tcl,$(SLICE_DIR)/logs/3_place.log)

$(SLICE_DIR)/views.key: FORCE $(SLICE_DIR)/6_final.odb
	$(call write_key,$(SLICE_DIR)/6_final.def $(SLICE_DIR)/6_final.spef $(KIT_FILES) $(SLICE_SETTINGS) flow/slice/views.tcl scripts/budget_view.py constraints/dsb_slice.sdc,$(VIEW) $(THREADS) $(VIEW_BUDGET_MARGIN))

# Each corner's view is written in a session of its own, from the routed
# slice and its extraction. The slow view's inputs then carry their budgets,
# less a margin: with none, the top used up to 678.9 ps of the responses'
# 680 ps in flat timing, 8 ps more than its own view-based timing showed.
VIEW_BUDGET_MARGIN := 20

$(SLICE_VIEWS) &: $(SLICE_DIR)/views.key
	$(call logged,env $(SLICE_ENV) VIEW_CORNER=slow $(VIEW_RUN) flow/slice/views.tcl,$(SLICE_DIR)/logs/views_slow.log)
	python3 scripts/budget_view.py --margin $(VIEW_BUDGET_MARGIN) $(SLICE_DIR)/dsb_slice_ss_model.lib \
	  $(SLICE_DIR)/dsb_slice_ss_input_slack.csv $(SLICE_DIR)/dsb_slice_ss.lib
	$(call logged,env $(SLICE_ENV) VIEW_CORNER=typical $(VIEW_RUN) flow/slice/views.tcl,$(SLICE_DIR)/logs/views_typical.log)
	$(call logged,env $(SLICE_ENV) VIEW_CORNER=fast $(VIEW_RUN) flow/slice/views.tcl,$(SLICE_DIR)/logs/views_fast.log)

# CLOCK TREE, ROUTING AND GDS
# These stages run on their own thread count, which stays pinned so that the
# router's results repeat.
ROUTE_THREADS := 8
CTS_FILES := flow/slice/cts.tcl flow/reports.tcl flow/clock_leaves.tcl
ROUTE_FILES := flow/route.tcl flow/reports.tcl flow/route_checks.tcl flow/vt_cap.tcl
ECO_FILES := flow/eco.tcl flow/reports.tcl flow/route_checks.tcl
FINAL_FILES := flow/final.tcl flow/reports.tcl flow/physical.tcl
KIT_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT_DIR)/lef/fakeregfile_128x64.lef
STREAM_CELLS := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_DIR)/cts.key: FORCE $(SLICE_DIR)/3_place.odb
	$(call write_key,$(SLICE_DIR)/3_place.odb $(KIT_FILES) $(SLICE_SETTINGS) $(CTS_FILES) constraints/dsb_slice.sdc,$(PNR) $(ROUTE_THREADS))

$(SLICE_DIR)/4_cts.odb $(SLICE_DIR)/4_cts.def: private THREADS := $(ROUTE_THREADS)
$(SLICE_DIR)/4_cts.odb $(SLICE_DIR)/4_cts.def &: $(SLICE_DIR)/cts.key
	$(call logged,env $(SLICE_ENV) $(PNR_RUN) flow/slice/cts.tcl,$(SLICE_DIR)/logs/4_cts.log)

$(SLICE_DIR)/route.key: FORCE $(SLICE_DIR)/4_cts.odb
	$(call write_key,$(SLICE_DIR)/4_cts.odb $(KIT_FILES) $(SLICE_SETTINGS) $(ROUTE_FILES) constraints/dsb_slice.sdc,$(PNR) $(ROUTE_THREADS))

$(SLICE_DIR)/5_route.odb $(SLICE_DIR)/5_route.def: private THREADS := $(ROUTE_THREADS)
$(SLICE_DIR)/5_route.odb $(SLICE_DIR)/5_route.def &: $(SLICE_DIR)/route.key
	$(call logged,env $(SLICE_ENV) $(PNR_RUN) flow/route.tcl,$(SLICE_DIR)/logs/5_route.log)

# The ECO stage repairs what extracted timing finds on the routed layout,
# and passes a layout that meets on unchanged.
$(SLICE_DIR)/eco.key: FORCE $(SLICE_DIR)/5_route.odb
	$(call write_key,$(SLICE_DIR)/5_route.odb $(KIT_FILES) $(SLICE_SETTINGS) $(ECO_FILES) constraints/dsb_slice.sdc,$(PNR) $(ROUTE_THREADS))

$(SLICE_DIR)/5_eco.odb $(SLICE_DIR)/5_eco.def: private THREADS := $(ROUTE_THREADS)
$(SLICE_DIR)/5_eco.odb $(SLICE_DIR)/5_eco.def &: $(SLICE_DIR)/eco.key
	$(call logged,env $(SLICE_ENV) $(PNR_RUN) flow/eco.tcl,$(SLICE_DIR)/logs/5_eco.log)

$(SLICE_DIR)/final.key: FORCE $(SLICE_DIR)/5_eco.odb
	$(call write_key,$(SLICE_DIR)/5_eco.odb $(KIT_FILES) $(SLICE_SETTINGS) $(FINAL_FILES) constraints/dsb_slice.sdc,$(PNR) $(ROUTE_THREADS))

$(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.def: private THREADS := $(ROUTE_THREADS)
$(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.def &: $(SLICE_DIR)/final.key
	$(call logged,env $(SLICE_ENV) $(PNR_RUN) flow/final.tcl,$(SLICE_DIR)/logs/6_final.log)

# The register-file macro has no layout, so it stays an empty cell, which
# sign-off reads as a black box.
$(SLICE_DIR)/gds.key: FORCE $(SLICE_DIR)/6_final.def
	$(call write_key,$(SLICE_DIR)/6_final.def flow/stream.py $(STREAM_LEFS) $(STREAM_CELLS),$(STREAM))

$(SLICE_DIR)/6_final.gds: $(SLICE_DIR)/gds.key
	$(call logged,$(STREAM_RUN) flow/stream.py -rd design=dsb_slice -rd def_file=$(SLICE_DIR)/6_final.def \
	  -rd out_file=$@ -rd tech_file=$(KIT_DIR)/KLayout/asap7.lyt -rd 'lef_files=$(STREAM_LEFS)' \
	  -rd 'cell_gds=$(STREAM_CELLS)' -rd 'allow_empty=fake.*',$(SLICE_DIR)/logs/6_final_gds.log)

slice-cts: $(SLICE_DIR)/4_cts.odb
slice-route: $(SLICE_DIR)/5_route.odb
slice-final: $(SLICE_DIR)/6_final.gds

# PICTURES
$(SLICE_DIR)/%_image.key: FORCE $(SLICE_DIR)/%.def
	$(call write_key,$(SLICE_DIR)/$*.def flow/kit.tcl flow/image.tcl,$(IMAGE))

$(SLICE_DIR)/floorplan.png: $(SLICE_DIR)/2_floorplan_image.key
	$(call logged,env IMAGE_DEF=$(SLICE_DIR)/2_floorplan.def IMAGE_FILE=$@ $(IMAGE_RUN) flow/image.tcl,$(SLICE_DIR)/logs/floorplan_image.log)

$(SLICE_DIR)/place.png: $(SLICE_DIR)/3_place_image.key
	$(call logged,env IMAGE_DEF=$(SLICE_DIR)/3_place.def IMAGE_FILE=$@ $(IMAGE_RUN) flow/image.tcl,$(SLICE_DIR)/logs/place_image.log)

$(SLICE_DIR)/final.png: $(SLICE_DIR)/6_final_image.key
	$(call logged,env IMAGE_DEF=$(SLICE_DIR)/6_final.def IMAGE_FILE=$@ $(IMAGE_RUN) flow/image.tcl,$(SLICE_DIR)/logs/final_image.log)

slice-floorplan: $(SLICE_DIR)/2_floorplan.odb
slice-place: $(SLICE_DIR)/3_place.odb
slice-views: $(SLICE_VIEWS)
slice-images: $(SLICE_DIR)/floorplan.png $(SLICE_DIR)/place.png
slice-final-image: $(SLICE_DIR)/final.png
slice: slice-views slice-images

# EARLY SIGN-OFF
slice-early: $(SLICE_DIR)/3_place.def
	$(SIGNOFF) run signoff/dsb_slice.toml -j $(THREADS) --early $< --out build/signoff/slice.early

top-early: build/top/3_place.def
	$(SIGNOFF) run signoff/dsb_top.toml -j $(THREADS) --early $< --out build/signoff/top.early

clean-slice:
	rm -rf $(SLICE_DIR) $(SYNTH_DIR)/dsb_slice

# PROTOCOL MODELS AND OTHER DEPTHS
# The models run outside CI; the bench at depths 6 and 14 runs in it.
model:
	$(MAKE) -C formal model

test-depth:
	bash tests/depth/run.sh 6 14

# ROUTED CHECKS
# The route stage's report is held to zero violations, unrouted nets and
# broken supplies, and the check must fail on a cut net and a violation.
slice-route-check: $(SLICE_DIR)/5_eco.odb
	python3 scripts/check_route.py $(SLICE_DIR)/reports/5_route_checks.rpt dsb_slice
	python3 scripts/check_route.py $(SLICE_DIR)/reports/5_eco_checks.rpt dsb_slice

route-check-probe: $(SLICE_DIR)/6_final.odb
	@mkdir -p build/probe
	env PROBE_ODB=$(SLICE_DIR)/6_final.odb PROBE_DIR=build/probe $(PNR_RUN) tests/cases/route_checks_probe.tcl \
	  > build/probe/route_checks.log 2>&1
	@if python3 scripts/check_route.py build/probe/route_checks.rpt probe --pending /dev/null; then \
	  echo "FAIL the route check passed a design with a cut net and a violation"; exit 1; \
	else echo "PASS the route check fails on a cut net and a violation"; fi

# RETIMING AT ANOTHER PERIOD
# Times routed layouts at RETIME_PERIOD (ps) without laying them out again,
# flat and the slice alone, and sorts the failing endpoints by group. The
# layouts are read as they stand: no stage is a prerequisite.
RETIME_PERIOD := 833
RETIME_DIR := build/retime
RETIME_TOP = $(TOP_DIR)
RETIME_SLICE = $(SLICE_DIR)

retime:
	env PNR_RUN="$(PNR_RUN)" bash scripts/retime.sh $(RETIME_PERIOD) $(RETIME_DIR) $(RETIME_TOP)/6_final.v \
	  $(RETIME_TOP)/6_final.spef $(RETIME_SLICE)/6_final.v $(RETIME_SLICE)/6_final.spef

# START OF THE FROZEN CHECK
# Written once from release 1.2's routed top, built at its commit (44f183c):
#   make frozen-start FROZEN_SOURCE=CHECKOUT/build/eco/top/6_final.def
FROZEN_START := signoff/start/dsb_top_release_1.2.def

frozen-start:
	test -n "$(FROZEN_SOURCE)"
	python3 flow/top/cut_start.py $(FROZEN_SOURCE) $(FROZEN_START) --block dsb_slice --release 1.2 --commit 44f183c

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

-include flow/top/top.mk
-include flow/top/units.mk
include tools/equiv.mk
-include tools/sim.mk
-include flow/flat/flat.mk
include flow/handoff.mk
