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
# A timing view leaves the scan enable free, so that the top sees both the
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
# A timing view is written without the driver, which would otherwise be
# counted into every arc of the view.
if {!$timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# The issue ports drive the top's wires to the die-edge buffers unbuffered.
set_load 30 [get_ports {iss_valid[*] iss_data[*]}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PORT BUDGETS
# Delays are the share outside the slice, counted from the mean clock arrival
# at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set test_inputs [get_ports {scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

if {$sdc_mode eq "shift"} {
  # The test ports cross the top, and scan_en its buffer tree, so they take
  # 0.5 ns more than the die's 2.0 ns.
  set shift_inputs [get_ports {rst_n slice_id[*] lane_valid[*] lane_token[*] cmd_valid cmd_data[*]
    look_req_ready[*] look_rsp_valid[*] look_rsp_flags[*]}]
  set shift_outputs [get_ports {crd_return[*] look_req_valid[*] look_req_tile[*] look_req_used[*]
    iss_valid[*] iss_data[*]}]
  set_input_delay {*}$outside -max 2000 $shift_inputs
  set_input_delay {*}$outside -min 0 $shift_inputs
  set_output_delay {*}$outside -max 2000 $shift_outputs
  set_output_delay {*}$outside -min 0 $shift_outputs

  # The issue ports' shift paths run from the slice to the die pins. The
  # requests, credits, responses and reset keep their hold requirements of
  # func, since the same paths carry them.
  set_input_delay {*}$outside -min 40 [get_ports {look_rsp_valid[*] look_rsp_flags[*]}]
  set_input_delay {*}$outside -min 50 [get_ports rst_n]
  set_output_delay {*}$outside -max 2200 [get_ports {iss_valid[*] iss_data[*]}]
  set_output_delay {*}$outside -min -50 [get_ports {look_req_valid[*] look_req_tile[*] look_req_used[*]}]
  set_output_delay {*}$outside -min -30 [get_ports {crd_return[*]}]
  set_input_delay {*}$outside -max 2500 $test_inputs
  set_input_delay {*}$outside -min 0 $test_inputs
  set_output_delay {*}$outside -max 2500 $test_outputs
  set_output_delay {*}$outside -min 0 $test_outputs
} else {
  # Broadcast lanes, from the top's broadcast register in the centre column
  set lane_inputs [get_ports {lane_valid[*] lane_token[*]}]
  set_input_delay {*}$outside -max 500 $lane_inputs
  set_input_delay {*}$outside -min 0 $lane_inputs

  # Command steering and credits
  set_input_delay {*}$outside -max 530 [get_ports {cmd_valid cmd_data[*]}]
  set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_data[*]}]
  set_output_delay {*}$outside -max 450 [get_ports {crd_return[*]}]
  set_output_delay {*}$outside -min -30 [get_ports {crd_return[*]}]

  # Lookup requests
  # In flat timing the top's request and credit registers hold up to 22 ps
  # past the slices' mean clock arrival, so the requests are held 50 ps past
  # it here, and the credits 30 ps.
  set request_outputs [get_ports {look_req_valid[*] look_req_tile[*] look_req_used[*]}]
  set_output_delay {*}$outside -max 460 $request_outputs
  set_output_delay {*}$outside -min -50 $request_outputs
  set_input_delay {*}$outside -max 400 [get_ports {look_req_ready[*]}]
  set_input_delay {*}$outside -min 0 [get_ports {look_req_ready[*]}]

  # Lookup responses leave the flag bank's output register and cross the top's
  # response crossbar, so they get the longest outside share. The crossbar
  # also holds them at least 57 ps at the fast corner in every placement, so
  # 40 ps of that is given to the slice as hold, and the response registers
  # need no hold buffers.
  set response_inputs [get_ports {look_rsp_valid[*] look_rsp_flags[*]}]
  set_input_delay {*}$outside -max 640 $response_inputs
  set_input_delay {*}$outside -min 40 $response_inputs

  # Issue ports run from the slice register to the die pins, which carry 450 ps
  # of their own, through about 100 ps of top wiring and the top's hold
  # buffers. At 833 ps the die outputs' hold at FF takes about 130 ps of hold
  # buffers at SS in the top, and the southern slices' clock delay stage adds
  # its 35 ps: the top's side reached 586 ps in r21 and r23 and 613 ps in r24.
  set issue_outputs [get_ports {iss_valid[*] iss_data[*]}]
  set_output_delay {*}$outside -max 620 $issue_outputs
  set_output_delay {*}$outside -min 0 $issue_outputs

  # Reset and slice number
  # The top's last reset stage stands between the four slices, so rst_n
  # arrives at least 117 ps after the clock at the fast corner, and 50 ps of
  # that is given to the slice as hold.
  set other_inputs [get_ports {rst_n slice_id[*]}]
  set_input_delay {*}$outside -max 420 $other_inputs
  set_input_delay {*}$outside -min 0 [get_ports {slice_id[*]}]
  set_input_delay {*}$outside -min 50 [get_ports rst_n]

  # Test ports pass through the top to the die pins, with 360 ps there and
  # up to 210 ps of wire.
  set_input_delay {*}$outside -max 575 $test_inputs
  set_input_delay {*}$outside -min 0 $test_inputs
  set_output_delay {*}$outside -max 575 $test_outputs
  set_output_delay {*}$outside -min 0 $test_outputs
}
