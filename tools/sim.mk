# GATE-LEVEL SIMULATION
# Scan shift through every chain, and a four-state run from power-up, on the
# netlists from layout. The top runs with each slice from the slice's own
# final netlist. Cells take the kit's models, except the clock gate, which
# takes the bench's model.
SLICE_FINAL_NETLIST ?= build/slice/6_final.v
TOP_FINAL_NETLIST ?= build/top/6_final.v
SCAN_SIM_DIR := build/scansim
XPROP_DIR := build/xprop
SIM_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_OWN_MODELS := tb/dsb_tb_icg.sv macros/fakeregfile_128x64.v
SIM_TIMEOUT := 300
SIM_GATES = timeout $(SIM_TIMEOUT) $(SIM) sim --threads $(THREADS) --build-threads $(THREADS) -nospecify --timescale 1ns/10ps
SIM_SLICE_BLOCK = --block-netlist $(SLICE_FINAL_NETLIST) --block dsb_slice \
  --block-instances u_slice0 u_slice1 u_slice2 u_slice3

.PHONY: scan-sim-slice scan-sim-top scan-sim-probe xprop-slice xprop-top xprop-probe sim-top-place-netlist

# While the top's layout stops after placement, its netlist is written from
# the placed database, and the top's targets are pointed at it:
#   make sim-top-place-netlist
#   make scan-sim-top TOP_FINAL_NETLIST=build/scansim/dsb_top_place.v
# The database is no prerequisite, so that no layout stage is redone here.
SIM_TOP_DB ?= build/top/3_place.odb

sim-top-place-netlist:
	$(call sim_inputs,$(SIM_TOP_DB))
	@mkdir -p $(SCAN_SIM_DIR)
	env NETLIST_DB=$(SIM_TOP_DB) NETLIST_FILE=$(SCAN_SIM_DIR)/dsb_top_place.v $(PNR_RUN) flow/netlist.tcl \
	  > $(SCAN_SIM_DIR)/dsb_top_place.log 2>&1 || { tail -20 $(SCAN_SIM_DIR)/dsb_top_place.log; exit 1; }

define sim_inputs
	@for netlist in $(1); do test -f $$netlist || { echo "FAIL $$netlist is missing"; exit 1; }; done
endef

define sim_cells
	python3 tests/scan/cell_models.py --kit $(SIM_KIT_MODELS) --skip ICGx1_ASAP7_75t_R --out $(1)/cells.v $(2) \
	  > $(1)/cells.log
endef

# SCAN SHIFT
# Arguments: folder, netlist, module, bench, the slice's netlist at the top,
# the tracer's block options. The tracer and the bench both run, and the
# verdict takes both.
define scan_shift
	$(call sim_cells,$(1),$(2) $(5))
	python3 tests/scan/chains.py --netlist $(2) --top $(3) $(6) --models $(1)/cells.v $(SIM_OWN_MODELS) \
	  --include $(1)/chains.svh > $(1)/chains.log 2>&1; echo $$? > $(1)/chains.rc
	/usr/bin/time -f "shift took %e s, %M kB" -o $(1)/shift.time $(SIM_GATES) tests/scan/shift_check.sv \
	  tests/scan/$(4)_tb.sv $(1)/cells.v $(SIM_OWN_MODELS) $(5) $(2) +incdir+$(1) --top $(4)_shift_tb \
	  > $(1)/shift.log 2>&1; echo $$? > $(1)/shift.rc
	@cat $(1)/shift.time
endef

SCAN_STEPS := --step 'chains=^PASS scan chains' --step 'shift=^SHIFT PASS'

scan-sim-slice:
	$(call sim_inputs,$(SLICE_FINAL_NETLIST))
	@rm -rf $(SCAN_SIM_DIR)/slice && mkdir -p $(SCAN_SIM_DIR)/slice
	$(call scan_shift,$(SCAN_SIM_DIR)/slice,$(SLICE_FINAL_NETLIST),dsb_slice,slice,,)
	python3 tests/scan/verdict.py $(SCAN_SIM_DIR)/slice --name 'scan shift of dsb_slice' $(SCAN_STEPS)

scan-sim-top:
	$(call sim_inputs,$(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST))
	@rm -rf $(SCAN_SIM_DIR)/top && mkdir -p $(SCAN_SIM_DIR)/top
	$(call scan_shift,$(SCAN_SIM_DIR)/top,$(TOP_FINAL_NETLIST),dsb_top,top,$(SLICE_FINAL_NETLIST),$(SIM_SLICE_BLOCK))
	python3 tests/scan/verdict.py $(SCAN_SIM_DIR)/top --name 'scan shift of dsb_top' $(SCAN_STEPS)

# BAD INPUT
# Each probe breaks one scan connection in a copy of a netlist, and passes
# only when the tracer and the bench both fail and name the chains hit.
# Arguments: name, level, mutation, chains named.
SCAN_PROBE_DIR := $(SCAN_SIM_DIR)/probe

define scan_probe
	@rm -rf $(SCAN_PROBE_DIR)/$(1) && mkdir -p $(SCAN_PROBE_DIR)/$(1)
	$(call sim_cells,$(SCAN_PROBE_DIR)/$(1),$(if $(filter top,$(2)),$(TOP_FINAL_NETLIST),$(SLICE_FINAL_NETLIST)))
	python3 tests/cases/scan_probe.py $(if $(filter top,$(2)),$(TOP_FINAL_NETLIST) $(SCAN_PROBE_DIR)/$(1)/netlist.v \
	  --top dsb_top,$(SLICE_FINAL_NETLIST) $(SCAN_PROBE_DIR)/$(1)/netlist.v --top dsb_slice) \
	  --models $(SCAN_PROBE_DIR)/$(1)/cells.v $(SIM_OWN_MODELS) $(3)
	$(if $(filter top,$(2)),\
	  $(call scan_shift,$(SCAN_PROBE_DIR)/$(1),$(SCAN_PROBE_DIR)/$(1)/netlist.v,dsb_top,top,$(SLICE_FINAL_NETLIST),$(SIM_SLICE_BLOCK)),\
	  $(call scan_shift,$(SCAN_PROBE_DIR)/$(1),$(SCAN_PROBE_DIR)/$(1)/netlist.v,dsb_slice,slice,,))
	python3 tests/scan/verdict.py $(SCAN_PROBE_DIR)/$(1) --name $(1) $(SCAN_STEPS) --expect-fail $(4)
endef

scan-sim-probe:
	$(call sim_inputs,$(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST))
	$(call scan_probe,slice_swapped_chains,slice,--swap 1:1000 2:1000,'chain 1' 'chain 2')
	$(call scan_probe,slice_cut_chain,slice,--cut 3:2000,'chain 3')
	$(call scan_probe,slice_short_chain,slice,--swap 0:1000 0:3000,'chain 0')
	$(call scan_probe,top_swapped_slice_inputs,top,--swap-block-inputs u_slice2 0 1,'chain 8' 'chain 9')
	$(call scan_probe,top_cut_chain,top,--cut 17:500,'chain 17')

# FOUR-STATE RUN
# Arguments: folder, netlist, bench, the slice's netlist at the top.
define xprop_run
	$(call sim_cells,$(1),$(2) $(4))
	/usr/bin/time -f "four-state run took %e s, %M kB" -o $(1)/xprop.time $(SIM_GATES) rtl/dsb_pkg.sv \
	  tests/xprop/known_check.sv tests/xprop/$(3)_tb.sv $(1)/cells.v $(SIM_OWN_MODELS) $(4) $(2) \
	  --top $(3)_xprop_tb > $(1)/xprop.log 2>&1; echo $$? > $(1)/xprop.rc
	@cat $(1)/xprop.time
endef

XPROP_STEPS := --step 'xprop=^XPROP PASS'

xprop-slice:
	$(call sim_inputs,$(SLICE_FINAL_NETLIST))
	@rm -rf $(XPROP_DIR)/slice && mkdir -p $(XPROP_DIR)/slice
	$(call xprop_run,$(XPROP_DIR)/slice,$(SLICE_FINAL_NETLIST),slice,)
	python3 tests/scan/verdict.py $(XPROP_DIR)/slice --name 'four-state run of dsb_slice' $(XPROP_STEPS)

xprop-top:
	$(call sim_inputs,$(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST))
	@rm -rf $(XPROP_DIR)/top && mkdir -p $(XPROP_DIR)/top
	$(call xprop_run,$(XPROP_DIR)/top,$(TOP_FINAL_NETLIST),top,$(SLICE_FINAL_NETLIST))
	python3 tests/scan/verdict.py $(XPROP_DIR)/top --name 'four-state run of dsb_top' $(XPROP_STEPS)

# Each probe takes a copy of a netlist in which a control register keeps
# its power-up value or a reset pin is left undriven, and passes only when
# the run fails and names the output hit.
# Arguments: name, level, mutation, outputs named.
XPROP_PROBE_DIR := $(XPROP_DIR)/probe

define xprop_probe
	@rm -rf $(XPROP_PROBE_DIR)/$(1) && mkdir -p $(XPROP_PROBE_DIR)/$(1)
	$(call sim_cells,$(XPROP_PROBE_DIR)/$(1),$(if $(filter top,$(2)),$(TOP_FINAL_NETLIST),$(SLICE_FINAL_NETLIST)))
	python3 tests/cases/xprop_probe.py $(if $(filter top,$(2)),$(TOP_FINAL_NETLIST) $(XPROP_PROBE_DIR)/$(1)/netlist.v \
	  --top dsb_top,$(SLICE_FINAL_NETLIST) $(XPROP_PROBE_DIR)/$(1)/netlist.v --top dsb_slice) \
	  --models $(XPROP_PROBE_DIR)/$(1)/cells.v $(SIM_OWN_MODELS) $(3)
	$(call xprop_run,$(XPROP_PROBE_DIR)/$(1),$(XPROP_PROBE_DIR)/$(1)/netlist.v,$(2),$(if $(filter top,$(2)),$(SLICE_FINAL_NETLIST)))
	python3 tests/scan/verdict.py $(XPROP_PROBE_DIR)/$(1) --name $(1) $(XPROP_STEPS) --expect-fail $(4)
endef

xprop-probe:
	$(call sim_inputs,$(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST))
	$(call xprop_probe,slice_held_issue_valid,slice,--hold 'iss_valid[0]',iss_valid)
	$(call xprop_probe,top_held_command_ready,top,--hold cmd_ready,cmd_ready)
	$(call xprop_probe,top_undriven_slice_reset,top,--open-pin u_slice0 rst_n,iss_valid)
