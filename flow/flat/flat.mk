FLAT_DIR := build/flat
TOP_FINAL_NETLIST := build/top/6_final.v
TOP_FINAL_SPEF := build/top/6_final.spef
SLICE_FINAL_NETLIST := build/slice/6_final.v
SLICE_FINAL_SPEF := build/slice/6_final.spef
FLAT_SCRIPTS := flow/flat/timing.tcl flow/flat/partition.tcl flow/kit.tcl constraints/dsb_top.sdc
ALONE_SCRIPTS := flow/flat/alone.tcl flow/flat/partition.tcl flow/kit.tcl constraints/dsb_slice.sdc
FLAT_INPUTS = $(TOP_FINAL_NETLIST) $(TOP_FINAL_SPEF) $(SLICE_FINAL_NETLIST) $(SLICE_FINAL_SPEF)
FLAT_ENV = TOP_NETLIST=$(TOP_FINAL_NETLIST) TOP_SPEF=$(TOP_FINAL_SPEF) SLICE_NETLIST=$(SLICE_FINAL_NETLIST) \
  SLICE_SPEF=$(SLICE_FINAL_SPEF) SDC=constraints/dsb_top.sdc
ALONE_ENV = SLICE_NETLIST=$(SLICE_FINAL_NETLIST) SLICE_SPEF=$(SLICE_FINAL_SPEF) SLICE_SDC=constraints/dsb_slice.sdc

# Slack at the slow and fast corners, insertion and skew at all three. The
# clock is the same in both modes, so the typical corner runs in func alone.
FLAT_SESSIONS := slow_func slow_shift fast_func fast_shift typical_func
ALONE_SESSIONS := slow_func slow_shift fast_func fast_shift
FLAT_REPORTS := $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).rpt)
ALONE_REPORTS := $(foreach session,$(ALONE_SESSIONS),$(FLAT_DIR)/alone_$(session).rpt)

.PHONY: flat-timing flat-check flat-check-probe flat-dev-inputs

# SESSIONS
# One corner and one mode a session, and one session at a time: each rule
# waits for the one before it.
define flat_session
$(FLAT_DIR)/$(1)_$(2).rpt: $(FLAT_INPUTS) $(FLAT_SCRIPTS) | $(3)
	$$(call logged,env $(FLAT_ENV) FLAT_CORNER=$(1) SIGNOFF_MODE=$(2) FLAT_REPORT=$$@ \
	  $(PNR_RUN) flow/flat/timing.tcl,$(FLAT_DIR)/logs/$(1)_$(2).log)

$(FLAT_DIR)/alone_$(1)_$(2).rpt: $(SLICE_FINAL_NETLIST) $(SLICE_FINAL_SPEF) $(ALONE_SCRIPTS) | $(FLAT_DIR)/$(1)_$(2).rpt
	$$(call logged,env $(ALONE_ENV) FLAT_CORNER=$(1) SIGNOFF_MODE=$(2) FLAT_REPORT=$$@ \
	  $(PNR_RUN) flow/flat/alone.tcl,$(FLAT_DIR)/logs/alone_$(1)_$(2).log)
endef

$(eval $(call flat_session,slow,func,))
$(eval $(call flat_session,slow,shift,$(FLAT_DIR)/alone_slow_func.rpt))
$(eval $(call flat_session,fast,func,$(FLAT_DIR)/alone_slow_shift.rpt))
$(eval $(call flat_session,fast,shift,$(FLAT_DIR)/alone_fast_func.rpt))

$(FLAT_DIR)/typical_func.rpt: $(FLAT_INPUTS) $(FLAT_SCRIPTS) | $(FLAT_DIR)/alone_fast_shift.rpt
	$(call logged,env $(FLAT_ENV) FLAT_CORNER=typical SIGNOFF_MODE=func FLAT_REPORT=$@ \
	  $(PNR_RUN) flow/flat/timing.tcl,$(FLAT_DIR)/logs/typical_func.log)

flat-timing: $(FLAT_REPORTS) $(ALONE_REPORTS)

# CHECK
# Every figure is held to its limit, and the reports must have been made
# from the inputs named here.
FLAT_CHECK = python3 flow/flat/check_flat.py --toml signoff/dsb_slice.toml \
  --inputs $(TOP_FINAL_NETLIST) $(TOP_FINAL_SPEF) $(SLICE_FINAL_NETLIST) $(SLICE_FINAL_SPEF)

flat-check: $(FLAT_REPORTS) $(ALONE_REPORTS)
	$(FLAT_CHECK) --summary $(FLAT_DIR)/check.rpt $(FLAT_DIR)

# PROBES
# The check must fail on each doctored copy of the reports, and on a session
# whose slice SPEF keeps only its first net.
FLAT_PROBE_DIR := $(FLAT_DIR)/probe

flat-check-probe: $(FLAT_REPORTS) $(ALONE_REPORTS)
	@mkdir -p $(FLAT_PROBE_DIR)/cut_spef
	python3 tests/cases/flat_check_probe.py --check "$(FLAT_CHECK) --pending /dev/null" $(FLAT_DIR) $(FLAT_PROBE_DIR)
	awk '{ print } /^\*END/ { exit }' $(SLICE_FINAL_SPEF) > $(FLAT_PROBE_DIR)/slice_one_net.spef
	$(call logged,env $(FLAT_ENV) SLICE_SPEF=$(FLAT_PROBE_DIR)/slice_one_net.spef FLAT_CORNER=slow SIGNOFF_MODE=func \
	  FLAT_REPORT=$(FLAT_PROBE_DIR)/cut_spef/slow_func.rpt $(PNR_RUN) flow/flat/timing.tcl,$(FLAT_PROBE_DIR)/logs/cut_spef.log)
	python3 tests/cases/flat_check_probe.py --check "$(FLAT_CHECK) --pending /dev/null" $(FLAT_DIR) $(FLAT_PROBE_DIR) \
	  --cut-spef $(FLAT_PROBE_DIR)/cut_spef $(FLAT_PROBE_DIR)/slice_one_net.spef

# DEVELOPMENT INPUTS
# Before the top is routed, its netlist and placement estimates from an
# earlier stage stand in for the final ones, in a folder of their own:
#   make flat-timing flat-check FLAT_DIR=build/flat/dev FLAT_DEV_DB=build/top/4_cts.odb \
#     TOP_FINAL_NETLIST=build/flat/dev/top.v TOP_FINAL_SPEF=build/flat/dev/top.spef
# The database is read as it stands. It is no prerequisite, so that these
# rules never ask the top's own stages to remake it.
FLAT_DEV_DB := build/top/4_cts.odb
FLAT_DEV_SLICE_LIB := build/slice/dsb_slice_ss.lib

$(FLAT_DIR)/top.v $(FLAT_DIR)/top.spef &: flow/flat/estimate.tcl flow/netlist.tcl
	$(call logged,env NETLIST_DB=$(FLAT_DEV_DB) NETLIST_FILE=$(FLAT_DIR)/top.v \
	  $(PNR_RUN) flow/netlist.tcl,$(FLAT_DIR)/logs/top_netlist.log)
	$(call logged,env DESIGN=dsb_top RESULTS_DIR=$(FLAT_DIR) SLICE_LIB=$(FLAT_DEV_SLICE_LIB) ESTIMATE_DB=$(FLAT_DEV_DB) \
	  ESTIMATE_SPEF=$(FLAT_DIR)/top.spef $(PNR_RUN) flow/flat/estimate.tcl,$(FLAT_DIR)/logs/top_estimate.log)

flat-dev-inputs: $(FLAT_DIR)/top.v $(FLAT_DIR)/top.spef
