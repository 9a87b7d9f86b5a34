ECO_DIR := build/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/dsb_top.v
ECO_TOP_DIR := $(ECO_DIR)/top
ECO_START := $(TOP_DIR)/6_final.odb
ECO_THRESHOLD := 3
ECO_OLD_THRESHOLD := 2

.PHONY: eco-tree eco-synth eco-top eco-final eco-images eco-flat eco-scan-sim eco-xprop \
  eco-route-check test-depth-eco eco-probes eco-cones-probe

# PATCHED TREE
# The frozen release keeps rtl/ and tb/. The change is a patch, applied here to
# a copy of both.
$(ECO_TREE)/tree.key: FORCE
	$(call write_key,$(RTL_FILES) $(wildcard tb/*) $(ECO_PATCHES),)

$(ECO_TREE)/patched: $(ECO_TREE)/tree.key
	rm -rf $(ECO_TREE)/rtl $(ECO_TREE)/tb
	cp -r rtl tb $(ECO_TREE)/
	for patch_file in $(ECO_PATCHES); do \
	  patch -p1 -s -N --no-backup-if-mismatch -d $(ECO_TREE) < $$patch_file || exit 1; done
	touch $@

eco-tree: $(ECO_TREE)/patched

# SYNTHESIS OF THE PATCHED RTL
# The reference for sign-off's equivalence check. The layout is not made from
# it.
$(ECO_SYNTH_DIR)/synth.key: FORCE $(TOP_BLOCK_LIBS)
	$(call write_key,$(RTL_FILES) eco/rtl.patch $(SYNTH_SCRIPT) flow/kit.tcl constraints/dsb_top.sdc \
	  $(TOP_BLOCK_LIBS),$(SYNTH) $(THREADS))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/synth.key $(ECO_TREE)/patched
	$(call logged,env SYNTH_TOP=dsb_top SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) \
	  SYNTH_SDC=constraints/dsb_top.sdc SYNTH_RTL_DIR=$(ECO_TREE)/rtl \
	  SYNTH_FILES="$(ECO_TREE)/rtl/dsb_pkg.sv $(ECO_TREE)/rtl/dsb_top.sv" SYNTH_BLACKBOXES=dsb_slice \
	  SYNTH_BLOCK_LIBS="$(TOP_BLOCK_LIBS)" SIGNOFF_HOME=$(SIGNOFF_HOME) $(SYNTH_RUN),$(@D)/synth.log)

eco-synth: $(ECO_NETLIST)

# CONES
# Each flag's D cone in the start database's netlist, and the one-pin change
# that moves its threshold.
ECO_LIBS = $(shell echo 'source flow/kit.tcl; puts [kit_cell_libs slow]' | tclsh)

$(ECO_TOP_DIR)/changes.csv $(ECO_TOP_DIR)/cones.txt &: $(ECO_START) eco/cones.py
	@mkdir -p $(ECO_TOP_DIR)
	$(call logged,python3 eco/cones.py --netlist $(TOP_DIR)/6_final.v --def $(TOP_DIR)/6_final.def \
	  --lib $(ECO_LIBS) --jobs $(ROUTE_THREADS) --threshold $(ECO_THRESHOLD) --old-threshold $(ECO_OLD_THRESHOLD) \
	  --out $(ECO_TOP_DIR)/changes.csv --cones $(ECO_TOP_DIR)/cones.txt,$(ECO_TOP_DIR)/logs/cones.log)

# ECO ON THE ROUTED TOP
# The start database is release 1.1's routed top, which make rebuilds from
# the frozen scripts when their inputs change.
ECO_FILES_TOP := eco/cmd_full.tcl flow/common.tcl flow/reports.tcl flow/route_checks.tcl flow/physical.tcl

$(ECO_TOP_DIR)/eco.key: FORCE $(ECO_START) $(ECO_TOP_DIR)/changes.csv
	$(call write_key,$(ECO_START) $(ECO_TOP_DIR)/changes.csv $(TOP_INPUTS) $(TOP_VIEWS) $(ECO_FILES_TOP),$(PNR) \
	  $(ROUTE_THREADS))

$(ECO_TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/6_final.def $(ECO_TOP_DIR)/6_final.v $(ECO_TOP_DIR)/6_final.spef: \
  private THREADS := $(ROUTE_THREADS)
$(ECO_TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/6_final.def $(ECO_TOP_DIR)/6_final.v $(ECO_TOP_DIR)/6_final.spef &: \
  $(ECO_TOP_DIR)/eco.key
	$(call logged,env $(TOP_ENV) RESULTS_DIR=$(ECO_TOP_DIR) ECO_START=$(ECO_START) \
	  ECO_EDITS=$(ECO_TOP_DIR)/changes.csv $(PNR_RUN) eco/cmd_full.tcl,$(ECO_TOP_DIR)/logs/6_final.log)

eco-top: $(ECO_TOP_DIR)/6_final.odb

eco-route-check: $(ECO_TOP_DIR)/6_final.odb
	python3 scripts/check_route.py $(ECO_TOP_DIR)/reports/eco_checks.rpt dsb_top

# GDS
# Streamed from the DEF that the stage wrote before extraction, the same way
# as the start database's.
$(ECO_TOP_DIR)/gds.key: FORCE $(ECO_TOP_DIR)/6_final.def
	$(call write_key,$(ECO_TOP_DIR)/6_final.def flow/stream.py flow/top/block_places.py $(TOP_STREAM_LEFS) \
	  $(TOP_STREAM_CELLS),$(STREAM))

$(ECO_TOP_DIR)/6_final.gds: $(ECO_TOP_DIR)/gds.key
	$(call logged,$(STREAM_RUN) flow/stream.py -rd design=dsb_top -rd def_file=$(ECO_TOP_DIR)/6_final.def \
	  -rd out_file=$@ -rd tech_file=$(KIT_DIR)/KLayout/asap7.lyt -rd 'lef_files=$(TOP_STREAM_LEFS)' \
	  -rd 'cell_gds=$(TOP_STREAM_CELLS)' -rd 'allow_empty=fake.*',$(ECO_TOP_DIR)/logs/6_final_gds.log)
	$(call logged,$(STREAM_RUN) flow/top/block_places.py -rd design=dsb_top -rd gds_file=$@ \
	  -rd def_file=$(ECO_TOP_DIR)/6_final.def -rd block_cells=dsb_slice,$(ECO_TOP_DIR)/logs/6_final_blocks.log)

eco-final: $(ECO_TOP_DIR)/6_final.gds

$(ECO_TOP_DIR)/final.png: $(ECO_TOP_DIR)/6_final.def flow/top/picture.tcl
	$(call logged,env $(TOP_ENV) PICTURE_DEF=$(abspath $(ECO_TOP_DIR)/6_final.def) PICTURE_PNG=$(abspath $@) \
	  PICTURE_WIDTH=2000 $(IMAGE_RUN) flow/top/picture.tcl,$(ECO_TOP_DIR)/logs/final_image.log)

eco-images: $(ECO_TOP_DIR)/final.png

# OWN CHECKS ON THE ECO'S TOP
# The release's rules, pointed at the ECO's netlist and parasitics, each in
# folders of its own.
ECO_CHECK_VARS := TOP_FINAL_NETLIST=$(ECO_TOP_DIR)/6_final.v TOP_FINAL_SPEF=$(ECO_TOP_DIR)/6_final.spef

eco-flat: $(ECO_TOP_DIR)/6_final.v
	$(MAKE) flat-timing flat-check $(ECO_CHECK_VARS) FLAT_DIR=$(ECO_DIR)/flat

eco-scan-sim: $(ECO_TOP_DIR)/6_final.v
	$(MAKE) scan-sim-top $(ECO_CHECK_VARS) SCAN_SIM_DIR=$(ECO_DIR)/scansim

eco-xprop: $(ECO_TOP_DIR)/6_final.v
	$(MAKE) xprop-top $(ECO_CHECK_VARS) XPROP_DIR=$(ECO_DIR)/xprop

# OTHER DEPTHS
# The bench's depth test on the patched copy, with the patched bench.
test-depth-eco: $(ECO_TREE)/patched
	env RTL_DIR=$(ECO_TREE)/rtl BENCH_DIR=$(ECO_TREE)/tb DEPTH_BUILD=build/bench/eco_depth bash tests/depth/run.sh 6 14

# BENCH PROBES
# The locked bench must fail on the ECO's RTL in its cmd_full check, and the
# patched bench on release 1.1's RTL, where a sender two cycles late overfills
# a queue.
eco-probes: $(ECO_TREE)/patched
	bash tests/eco/probes.sh

# The cone evaluation must stop on a cone that does not give the flag it is
# told the cone gives: the start netlist against the threshold of three.
eco-cones-probe: $(ECO_START) eco/cones.py
	@mkdir -p $(ECO_DIR)/probe
	python3 eco/cones.py --netlist $(TOP_DIR)/6_final.v --def $(TOP_DIR)/6_final.def --lib $(ECO_LIBS) --jobs 2 \
	  --queues 2 --threshold 3 --old-threshold 3 --out $(ECO_DIR)/probe/changes.csv --cones $(ECO_DIR)/probe/cones.txt \
	  > $(ECO_DIR)/probe/cones.log; test $$? -eq 1
	grep -q 'FAIL cones: the cone of u_cmd_in.cmd_full\[0\]$$_SDFF_PP0_ does not give the flag at 3 places' \
	  $(ECO_DIR)/probe/cones.log
	@echo "PASS the cone evaluation stops on a cone that does not give the flag at 3 places"
