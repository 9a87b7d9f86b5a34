# STATIC DROP OF BOTH LEVELS
# A routed top is taken where there is one, and the placed top otherwise.
DROP_DIR := build/drop
SLICE_DROP_DB ?= $(SLICE_DIR)/6_final.odb
SLICE_DROP_SPEF ?= $(wildcard $(SLICE_DROP_DB:.odb=.spef))
TOP_DROP_DB ?= $(firstword $(wildcard build/top/6_final.odb) build/top/3_place.odb)
TOP_DROP_SPEF ?= $(wildcard $(TOP_DROP_DB:.odb=.spef))
TOP_BUMPS ?= $(dir $(TOP_DROP_DB))bumps.csv
DROP_FILES := flow/power/slice_feeds.tcl flow/power/slice_drop.tcl flow/power/top_drop.tcl \
  flow/power/drop_report.tcl flow/power/settings.tcl flow/top/settings.tcl $(KIT_FILES) \
  constraints/dsb_slice.sdc constraints/dsb_top.sdc
SLICE_DROP_ENV = DESIGN=dsb_slice RESULTS_DIR=$(DROP_DIR)/slice SDC=constraints/dsb_slice.sdc DROP_DIR=$(DROP_DIR) \
  SLICE_DROP_DB=$(SLICE_DROP_DB) SLICE_DROP_SPEF=$(SLICE_DROP_SPEF)
TOP_DROP_ENV = DESIGN=dsb_top SDC=constraints/dsb_top.sdc TOP_DROP_DB=$(TOP_DROP_DB) TOP_DROP_SPEF=$(TOP_DROP_SPEF) \
  SLICE_DROP_REPORT=$(DROP_DIR)/slice/slice_drop.rpt

.PHONY: drop-check drop-check-probe

# INPUTS
# The databases are read, never built here, so they stand in the key and
# not among the prerequisites.
$(DROP_DIR)/drop.key: FORCE
	@for file in $(SLICE_DROP_DB) $(TOP_DROP_DB) $(TOP_BUMPS); do \
	  test -f $$file || { echo "FAIL dsb_ir_drop: no $$file"; exit 1; }; done
	$(call write_key,$(SLICE_DROP_DB) $(SLICE_DROP_SPEF) $(TOP_DROP_DB) $(TOP_DROP_SPEF) $(TOP_BUMPS) $(DROP_FILES),$(PNR) $(SLICE_DROP_DB) $(TOP_DROP_DB) $(TOP_BUMPS))

# SLICE FEED MAPS AND DROP
$(DROP_DIR)/feeds.rpt: $(DROP_DIR)/drop.key
	$(call logged,env DROP_DIR=$(DROP_DIR) TOP_DROP_DB=$(TOP_DROP_DB) $(PNR_RUN) flow/power/slice_feeds.tcl,$(DROP_DIR)/logs/feeds.log)

$(DROP_DIR)/slice/slice_drop.rpt: $(DROP_DIR)/feeds.rpt
	@rm -f $@
	$(call logged,env $(SLICE_DROP_ENV) $(PNR_RUN) flow/power/slice_drop.tcl,$(DROP_DIR)/logs/slice_drop.log)

# TOP DROP
$(DROP_DIR)/top/top_drop.rpt: $(DROP_DIR)/slice/slice_drop.rpt
	@rm -f $@
	$(call logged,env $(TOP_DROP_ENV) RESULTS_DIR=$(DROP_DIR)/top TOP_BUMPS=$(TOP_BUMPS) $(PNR_RUN) flow/power/top_drop.tcl,$(DROP_DIR)/logs/top_drop.log)

drop-check: $(DROP_DIR)/slice/slice_drop.rpt $(DROP_DIR)/top/top_drop.rpt
	python3 flow/power/check_drop.py $^

# PROBE
# The top is analysed again with its first bump of each rail alone, and the
# check must fail on that and on reports with a figure cut or changed.
$(DROP_DIR)/probe/bumps.csv: $(DROP_DIR)/drop.key
	@mkdir -p $(@D)
	awk -F, 'NR == 1 || !seen[$$1]++' $(TOP_BUMPS) > $@

$(DROP_DIR)/probe/top/top_drop.rpt: $(DROP_DIR)/probe/bumps.csv $(DROP_DIR)/slice/slice_drop.rpt
	@rm -f $@
	$(call logged,env $(TOP_DROP_ENV) RESULTS_DIR=$(DROP_DIR)/probe/top TOP_BUMPS=$(DROP_DIR)/probe/bumps.csv $(PNR_RUN) flow/power/top_drop.tcl,$(DROP_DIR)/logs/probe_top_drop.log)

# The slice run must stop on feed points moved 1 um off its M6 pins.
$(DROP_DIR)/probe/feeds/feeds.rpt: $(DROP_DIR)/feeds.rpt
	@mkdir -p $(@D)
	for file in $(DROP_DIR)/feeds_*.loc; do \
	  awk -F', ' '{printf "%s, %.3f, %s, %s\n", $$1, $$2 + 1.0, $$3, $$4}' $$file > $(@D)/$$(basename $$file); done
	cp $< $@

drop-check-probe: $(DROP_DIR)/slice/slice_drop.rpt $(DROP_DIR)/top/top_drop.rpt $(DROP_DIR)/probe/top/top_drop.rpt \
  $(DROP_DIR)/probe/feeds/feeds.rpt
	bash tests/cases/drop_probe.sh $(wordlist 1,3,$^) $(DROP_DIR)/probe
	@if env $(SLICE_DROP_ENV) DROP_DIR=$(DROP_DIR)/probe/feeds RESULTS_DIR=$(DROP_DIR)/probe/slice $(PNR_RUN) \
	  flow/power/slice_drop.tcl > $(DROP_DIR)/logs/probe_feeds.log 2>&1; then \
	  echo "FAIL the slice's drop run took feed points off its pins"; exit 1; \
	elif grep -q "lies on no M6 pin" $(DROP_DIR)/logs/probe_feeds.log; then \
	  echo "PASS the slice's drop run stops on feed points off its pins"; \
	else echo "FAIL the slice's drop run stopped on moved feed points for another reason"; \
	  tail -5 $(DROP_DIR)/logs/probe_feeds.log; exit 1; fi
