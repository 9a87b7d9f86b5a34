UNITS_DIR := build/units
UNITS_TOP_SDC := constraints/dsb_top.sdc
UNITS_PERIOD := 833

# Units that dsb_top places, and those inside dsb_look and dsb_flag_store.
# The slice is a hardened block and is not among them.
UNITS_PLAIN := dsb_top_ready dsb_tok_in dsb_tok_merge dsb_flag_store dsb_tok_bcast dsb_look dsb_cmd_in \
  dsb_top_look_channel dsb_sram_2p
UNITS_WRAPPED := dsb_reset_pipe dsb_top_arbiter
UNITS_UNCLOCKED := dsb_top_crossbar
UNITS := $(UNITS_PLAIN) $(UNITS_WRAPPED) $(UNITS_UNCLOCKED)
UNITS_REPORTS := $(foreach unit,$(UNITS),$(UNITS_DIR)/$(unit)/results.rpt $(UNITS_DIR)/$(unit)/cells.rpt)
UNITS_TABLE := $(UNITS_DIR)/cells_by_unit.txt

.PHONY: top-units

# CONSTRAINTS
# The top's SDC names ports that no unit has, so every unit gets the top's
# clock, uncertainty and derates alone. The crossbar has no clock port, and
# its clock is virtual, which leaves it untimed.
define UNITS_SDC_TEXT
create_clock -name clk -period $(UNITS_PERIOD) $(UNITS_CLOCK_SOURCE)
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
endef

$(UNITS_DIR)/unit.sdc: private UNITS_CLOCK_SOURCE := [get_ports clk]
$(UNITS_DIR)/unit_unclocked.sdc: private UNITS_CLOCK_SOURCE :=
$(UNITS_DIR)/unit.sdc $(UNITS_DIR)/unit_unclocked.sdc: export SDC_TEXT = $(UNITS_SDC_TEXT)

# The period is written here, so a change of the top's clock stops the run.
$(UNITS_DIR)/unit.sdc $(UNITS_DIR)/unit_unclocked.sdc: $(UNITS_TOP_SDC) flow/top/units.mk
	@grep -q -- '-period $(UNITS_PERIOD) \[get_ports clk\]' $(UNITS_TOP_SDC) \
	  || { echo "$(UNITS_TOP_SDC) has no $(UNITS_PERIOD) ps clock; set UNITS_PERIOD"; exit 1; }
	@mkdir -p $(@D)
	@printf '%s\n' "$$SDC_TEXT" > $@

# WRAPPERS
# The synthesis script sets no parameters, so a unit that its parent places
# with other values is synthesized inside a wrapper that sets them.
define UNITS_WRAPPER_dsb_reset_pipe
// Reset pipeline at the top's two stages.
module dsb_reset_pipe_unit (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  dsb_reset_pipe #(
    .STAGES (2)
  ) u_unit (
    .clk         (clk),
    .reset_in_n  (reset_in_n),
    .reset_out_n (reset_out_n)
  );

endmodule
endef

define UNITS_WRAPPER_dsb_top_arbiter
// Bank arbiter of the lookups, one request per lookup channel.
module dsb_top_arbiter_unit
  import dsb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [LOOKUP_CHANNELS-1:0] request,
  output logic [LOOKUP_CHANNELS-1:0] grant
);

  dsb_top_arbiter #(
    .WIDTH (LOOKUP_CHANNELS)
  ) u_unit (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .grant   (grant)
  );

endmodule
endef

define unit_wrapper
$(UNITS_DIR)/$(1)/$(1)_unit.sv: export WRAPPER_TEXT = $$(UNITS_WRAPPER_$(1))
$(UNITS_DIR)/$(1)/$(1)_unit.sv: flow/top/units.mk
	@mkdir -p $$(@D)
	@printf '%s\n' "$$$$WRAPPER_TEXT" > $$@
endef

$(foreach unit,$(UNITS_WRAPPED),$(eval $(call unit_wrapper,$(unit))))

# SYNTHESIS
# Each unit runs the levels' synthesis script in a folder of its own.
define synthesize_unit
	$(call logged,env SYNTH_TOP=$(1) SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) \
	  SYNTH_SDC=$(2) SYNTH_RTL_DIR=rtl SYNTH_FILES="rtl/dsb_pkg.sv $(3)" \
	  SYNTH_BLACKBOXES="" SYNTH_BLOCK_LIBS="" SIGNOFF_HOME=$(SIGNOFF_HOME) \
	  $(SYNTH_RUN),$(@D)/synth.log)
endef

# Arguments: unit, module to synthesize, its file, SDC.
define unit_synthesis
$(UNITS_DIR)/$(1)/synth.key: FORCE $(3) $(4)
	$$(call write_key,$(RTL_FILES) $(3) $(SYNTH_SCRIPT) flow/kit.tcl $(4),$(SYNTH) $(THREADS))

$(UNITS_DIR)/$(1)/results.rpt $(UNITS_DIR)/$(1)/cells.rpt &: $(UNITS_DIR)/$(1)/synth.key
	$$(call synthesize_unit,$(2),$(4),$(3))
endef

$(foreach unit,$(UNITS_PLAIN),\
  $(eval $(call unit_synthesis,$(unit),$(unit),rtl/$(unit).sv,$(UNITS_DIR)/unit.sdc)))
$(foreach unit,$(UNITS_WRAPPED),\
  $(eval $(call unit_synthesis,$(unit),$(unit)_unit,$(UNITS_DIR)/$(unit)/$(unit)_unit.sv,$(UNITS_DIR)/unit.sdc)))
$(foreach unit,$(UNITS_UNCLOCKED),\
  $(eval $(call unit_synthesis,$(unit),$(unit),rtl/$(unit).sv,$(UNITS_DIR)/unit_unclocked.sdc)))

# TABLE
# The flat synthesis is read as it stands and is not a prerequisite, since
# its rule would bring the slice's views up to date first.
UNITS_FLAT_DIR := $(SYNTH_DIR)/dsb_top

$(UNITS_TABLE): $(UNITS_REPORTS) scripts/unit_cells.py rtl/dsb_top.sv rtl/dsb_look.sv rtl/dsb_flag_store.sv
	python3 scripts/unit_cells.py --rtl rtl --top dsb_top --block dsb_slice --expand dsb_look \
	  --expand dsb_flag_store --units $(UNITS_DIR) --flat $(UNITS_FLAT_DIR) --out $@

top-units: $(UNITS_TABLE)
	@cat $(UNITS_TABLE)
