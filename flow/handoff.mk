HANDOFF_DIR := build/handoff
TOP_ABSTRACT := $(TOP_DIR)/dsb_top.lef
TOP_LIBERTY := $(foreach corner,ss tt ff,$(TOP_DIR)/dsb_top_$(corner).lib)
TOP_PIN_LIST := $(TOP_DIR)/dsb_top_pins.csv

.PHONY: handoff handoff-probe top-views signoff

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
# The final stages write the netlists and SPEF beside the DEF, with no rule
# of their own, and the collector stops if one is missing.
HANDOFF_FILES := dsb_top.gds=$(TOP_DIR)/6_final.gds dsb_top.lef=$(TOP_ABSTRACT) \
  $(foreach lib,$(TOP_LIBERTY),$(notdir $(lib))=$(lib)) \
  dsb_top.v=$(TOP_DIR)/6_final.v dsb_slice.v=$(SLICE_DIR)/6_final.v \
  dsb_top.spef=$(TOP_DIR)/6_final.spef dsb_slice.spef=$(SLICE_DIR)/6_final.spef \
  dsb_top.sdc=$(TOP_SDC) dsb_top_pins.csv=$(TOP_PIN_LIST)

handoff: $(TOP_DIR)/6_final.gds $(TOP_ABSTRACT) $(TOP_LIBERTY) $(TOP_PIN_LIST) $(SLICE_DIR)/6_final.odb
	python3 scripts/handoff.py --out $(HANDOFF_DIR) $(HANDOFF_FILES)

# BAD INPUT
# The pin list must stop on a pin moved off the die edge, and the collector
# on a missing file, without leaving a folder behind.
HANDOFF_PROBE_DIR := build/handoff_probe

handoff-probe: $(TOP_DIR)/6_final.def
	@rm -rf $(HANDOFF_PROBE_DIR) && mkdir -p $(HANDOFF_PROBE_DIR)
	awk '/^    - tok_data\[5\] /{ hit = 1 } hit && /FIXED/{ sub(/FIXED \( [0-9]+ [0-9]+ \)/, "FIXED ( 200000 120000 )"); hit = 0 } \
	  { print } /^END PINS/{ exit }' $< > $(HANDOFF_PROBE_DIR)/moved_pin.def
	python3 scripts/pin_list.py $(HANDOFF_PROBE_DIR)/moved_pin.def $(HANDOFF_PROBE_DIR)/pins.csv \
	  2> $(HANDOFF_PROBE_DIR)/pins.log; test $$? -eq 1
	grep -q 'pin tok_data\[5\] touches 0 die edges' $(HANDOFF_PROBE_DIR)/pins.log
	python3 scripts/handoff.py --out $(HANDOFF_PROBE_DIR)/out dsb_top.sdc=$(TOP_SDC) \
	  dsb_top.lef=$(HANDOFF_PROBE_DIR)/missing.lef 2> $(HANDOFF_PROBE_DIR)/handoff.log; test $$? -eq 1
	grep -q 'missing.lef is missing or empty' $(HANDOFF_PROBE_DIR)/handoff.log
	test ! -e $(HANDOFF_PROBE_DIR)/out -a ! -e $(HANDOFF_PROBE_DIR)/out.new
	@echo "PASS the pin list stops on a pin off the edge, and the collector on a missing file"

# FULL SIGN-OFF
# Runs outside CI and takes hours. Every level is rebuilt in a fresh clone of
# the commit, so that neither local changes nor earlier builds take part.
SIGNOFF_RUN_DIR := build/release

signoff:
	env SIGNOFF="$(SIGNOFF)" THREADS=$(THREADS) bash scripts/full_signoff.sh $(SIGNOFF_RUN_DIR)
