set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}

# CLOCK
if {$sdc_mode eq "shift"} {
  create_clock -name clk -period 5000 [get_ports clk]
} else {
  create_clock -name clk -period 833 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# A timing view leaves the scan enable free, so that the chip sees both the
# functional and the shift arcs.
set timing_view [info exists ::env(TIMING_VIEW)]
if {!$timing_view && $sdc_mode eq "shift"} {
  # Scan shift holds the scan enable high, so only shift paths are timed.
  set_case_analysis 1 [get_ports scan_en]
} elseif {!$timing_view} {
  # Functional mode holds the scan enable low, which removes the shift paths.
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
# A timing view is written without the driver, which the chip's own driver
# replaces at integration.
if {!$timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$sdc_mode eq "shift"} {
  set_input_delay {*}$outside -max 2000 [all_inputs -no_clocks]
  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 2000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
} else {
  # Token ports
  set_input_delay {*}$outside -max 500 [get_ports {tok_valid[*] tok_data[*]}]
  set_input_delay {*}$outside -min 0 [get_ports {tok_valid[*] tok_data[*]}]
  set_output_delay {*}$outside -max 500 [get_ports {tok_ready[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {tok_ready[*]}]

  # Command link and queue-full flags
  set_input_delay {*}$outside -max 360 [get_ports {cmd_valid cmd_data[*]}]
  set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_data[*]}]
  set_output_delay {*}$outside -max 360 [get_ports {cmd_ready cmd_full[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {cmd_ready cmd_full[*]}]

  # Issue ports
  set_output_delay {*}$outside -max 450 [get_ports {iss_valid[*] iss_data[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {iss_valid[*] iss_data[*]}]

  # Reset and test
  set other_inputs [get_ports {rst_n scan_en scan_in[*]}]
  set_input_delay {*}$outside -max 360 $other_inputs
  set_input_delay {*}$outside -min 0 $other_inputs
  set_output_delay {*}$outside -max 360 [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
}
