# EQUIVALENCE
# Each level's last netlist is proved against its RTL. The netlist is written
# from the stage's database without fill, tap and decap cells.
EQUIV_DIR := build/equiv
EQUIV_THREADS := 4
EQUIV_WALL_S := 1800
EQUIV_LIBS := $(shell echo 'source flow/kit.tcl; puts "[kit_cell_libs slow] $$macro_lib"' | tclsh)
EQUIV_SCAN := EQUIV_REMOVED_OUTPUTS=scan_out EQUIV_CONSTANTS=scan_en=0
EQUIV_RUN = $(EQUIV_SCAN) EQUIV_LIBS="$(EQUIV_LIBS)" EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL_S) \
  bash tools/equiv.sh

SLICE_EQUIV_DB := $(SLICE_DIR)/6_final.odb
TOP_EQUIV_DB := $(TOP_DIR)/6_final.odb

define equiv_netlist
	$(call logged,env NETLIST_DB=$(1) NETLIST_FILE=$(2) $(PNR_RUN) flow/netlist.tcl,$(EQUIV_DIR)/logs/$(notdir $(2:.v=)).log)
endef

.PHONY: slice-equiv top-equiv slice-equiv-probe top-equiv-probe

slice-equiv: $(SLICE_EQUIV_DB)
	$(call equiv_netlist,$<,$(EQUIV_DIR)/dsb_slice.v)
	env EQUIV_LEVEL_DIR=$(EQUIV_DIR)/slice EQUIV_TOP=dsb_slice EQUIV_DESIGN=designs/dsb_slice.json \
	  EQUIV_NETLIST=$(EQUIV_DIR)/dsb_slice.v $(EQUIV_RUN)

top-equiv: $(TOP_EQUIV_DB)
	$(call equiv_netlist,$<,$(EQUIV_DIR)/dsb_top.v)
	env EQUIV_LEVEL_DIR=$(EQUIV_DIR)/top EQUIV_TOP=dsb_top EQUIV_DESIGN=designs/dsb_top.json EQUIV_BLACKBOXES=dsb_slice \
	  EQUIV_NETLIST=$(EQUIV_DIR)/dsb_top.v $(EQUIV_RUN)

# BAD INPUT
# The check must fail, with exit 1, on a copy of each netlist in which one
# gate computes another function.
EQUIV_PROBE_DIR := $(EQUIV_DIR)/probe

slice-equiv-probe: slice-equiv
	@mkdir -p $(EQUIV_PROBE_DIR)
	python3 tests/cases/equiv_changed_gate.py $(EQUIV_DIR)/dsb_slice.v $(EQUIV_PROBE_DIR)/dsb_slice.v
	env EQUIV_LEVEL_DIR=$(EQUIV_PROBE_DIR)/slice EQUIV_TOP=dsb_slice EQUIV_DESIGN=designs/dsb_slice.json \
	  EQUIV_NETLIST=$(EQUIV_PROBE_DIR)/dsb_slice.v $(EQUIV_RUN) > $(EQUIV_PROBE_DIR)/slice.log; test $$? -eq 1
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQUIV_PROBE_DIR)/slice/eqcheck.out
	@tail -1 $(EQUIV_PROBE_DIR)/slice.log

top-equiv-probe: top-equiv
	@mkdir -p $(EQUIV_PROBE_DIR)
	python3 tests/cases/equiv_changed_gate.py $(EQUIV_DIR)/dsb_top.v $(EQUIV_PROBE_DIR)/dsb_top.v
	env EQUIV_LEVEL_DIR=$(EQUIV_PROBE_DIR)/top EQUIV_TOP=dsb_top EQUIV_DESIGN=designs/dsb_top.json EQUIV_BLACKBOXES=dsb_slice \
	  EQUIV_NETLIST=$(EQUIV_PROBE_DIR)/dsb_top.v $(EQUIV_RUN) > $(EQUIV_PROBE_DIR)/top.log; test $$? -eq 1
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQUIV_PROBE_DIR)/top/eqcheck.out
	@tail -1 $(EQUIV_PROBE_DIR)/top.log
