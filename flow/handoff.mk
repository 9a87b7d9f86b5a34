HANDOFF_DIR := build/handoff
TOP_ABSTRACT := $(TOP_DIR)/dsb_top.lef
TOP_LIBERTY := $(foreach corner,ss tt ff,$(TOP_DIR)/dsb_top_$(corner).lib)
TOP_PIN_LIST := $(TOP_DIR)/dsb_top_pins.csv

.PHONY: handoff top-views signoff

# TOP VIEWS
# Each corner's view is written in a session of its own, from the routed top,
# its extraction and the slice's view of the same corner.
$(TOP_DIR)/views.key: FORCE $(TOP_DIR)/6_final.odb
	$(call write_key,$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.spef $(TOP_INPUTS) $(TOP_VIEWS) flow/top/views.tcl,$(VIEW) $(THREADS))

$(TOP_ABSTRACT) $(TOP_LIBERTY) &: $(TOP_DIR)/views.key
	$(call logged,env $(TOP_ENV) RESULTS_DIR=$(TOP_DIR) VIEW_CORNER=slow $(VIEW_RUN) flow/top/views.tcl,$(TOP_DIR)/logs/views_slow.log)
	$(call logged,env $(TOP_ENV) RESULTS_DIR=$(TOP_DIR) VIEW_CORNER=typical $(VIEW_RUN) flow/top/views.tcl,$(TOP_DIR)/logs/views_typical.log)
	$(call logged,env $(TOP_ENV) RESULTS_DIR=$(TOP_DIR) VIEW_CORNER=fast $(VIEW_RUN) flow/top/views.tcl,$(TOP_DIR)/logs/views_fast.log)

top-views: $(TOP_ABSTRACT) $(TOP_LIBERTY)

# PIN LIST
$(TOP_PIN_LIST): $(TOP_DIR)/6_final.def scripts/pin_list.py
	python3 scripts/pin_list.py $< $@

# HAND-OFF
# The netlists and SPEF come from the final stages, which write them beside
# the DEF, so the collector fails if one is missing.
HANDOFF_FILES := dsb_top.gds=$(TOP_DIR)/6_final.gds dsb_top.lef=$(TOP_ABSTRACT) \
  $(foreach lib,$(TOP_LIBERTY),$(notdir $(lib))=$(lib)) \
  dsb_top.v=$(TOP_DIR)/6_final.v dsb_slice.v=$(SLICE_DIR)/6_final.v \
  dsb_top.spef=$(TOP_DIR)/6_final.spef dsb_slice.spef=$(SLICE_DIR)/6_final.spef \
  dsb_top.sdc=$(TOP_SDC) dsb_top_pins.csv=$(TOP_PIN_LIST)

handoff: $(TOP_DIR)/6_final.gds $(TOP_ABSTRACT) $(TOP_LIBERTY) $(TOP_PIN_LIST) $(SLICE_DIR)/6_final.odb
	python3 scripts/handoff.py --out $(HANDOFF_DIR) $(HANDOFF_FILES)

# FULL SIGN-OFF
# Runs outside CI and takes hours. Every level is rebuilt in a fresh clone of
# the commit, so that neither local changes nor earlier builds take part.
SIGNOFF_RUN_DIR := build/release

signoff:
	env SIGNOFF="$(SIGNOFF)" THREADS=$(THREADS) bash scripts/full_signoff.sh $(SIGNOFF_RUN_DIR)
