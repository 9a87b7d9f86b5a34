set stage_dir [file dirname [file normalize [info script]]]
source $stage_dir/../common.tcl
source $stage_dir/settings.tcl
source $stage_dir/../reports.tcl
source $stage_dir/../clock_leaves.tcl
source $stage_dir/bank_clocks.tcl
source $stage_dir/token_inputs.tcl

read_level_libs {slow fast}
read_db $results_dir/3_place.odb
read_constraints $::env(SDC) func
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_wire_rc -clock -layer $clock_estimate_layer

set block [ord::get_db_block]

# BANK CLOCK GATES
set clock_net [[$block findBTerm clk] getNet]
set bank_gates [take_gate_clock_pins $block $clock_net [list $bank_master] $bank_clock_gates]
puts "CTS [llength $bank_gates] gated bank clock pins, their gates taken off the tree"

# TREE
# The slices' views give the insertion of their own trees, so the builder
# clocks the slice pins that much ahead of the top's registers.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew
report_cts

# BANK CLOCK BUFFERS
set leaves [register_leaves $clock_net]
puts "CTS [llength $leaves] register leaf nets without clock gates"
set hung [hang_gated_macro_clocks $bank_gates $leaves $clock_buffer [expr {$macro_halo + 0.5}] $bank_clock_levels]

set ::clock_tree_built 1
read_constraints $::env(SDC) func
set_wire_rc -clock -layer $clock_estimate_layer
set_propagated_clock [all_clocks]
set hung [feed_bank_gates $hung $bank_clock_feed]
size_macro_clock_buffers $hung $bank_clock_buffers $bank_clock_tolerance

# SLICE CLOCK DELAY
# The clock enters at the south-west corner, so the tree reaches the southern
# slices' clock pins 11 to 16 ps ahead of the northern ones in the estimate.
# Their issue outputs then reach the die pins early, and in r10 the die
# ports' hold at the fast corner took up to four hold buffers a bit, which
# put the issue paths over the slices' budget. A slice pin more than the
# tolerance ahead of the latest one gets one delay stage, about 35 ps once
# routed, so the southern slices end up clocked after the northern ones.
set ::clock_tree_built 1
read_constraints $::env(SDC) func
set_wire_rc -clock -layer $clock_estimate_layer
set_propagated_clock [all_clocks]
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slice_pins [$inst findITerm clk]
  }
}
for {set stage 0} {$stage < $slice_clock_delay_stages} {incr stage} {
  estimate_parasitics -placement
  set arrivals {}
  foreach iterm $slice_pins {
    set pin [[$iterm getInst] getName]/clk
    dict set arrivals $pin [get_property [get_pins $pin] arrival_max_rise]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set delayed 0
  foreach iterm $slice_pins {
    set pin [[$iterm getInst] getName]/clk
    set early [expr {$latest - [dict get $arrivals $pin]}]
    puts [format "CTS %s clock arrives %.1f ps before the latest slice" $pin $early]
    if {$early <= $slice_clock_tolerance} {
      continue
    }
    set location [pin_centre $iterm]
    set name [string map {/ _} $pin]_delay_$stage
    insert_buffer -buffer_cell $slice_clock_delay_cell -load_pins [list $pin] \
      -location [list [microns [expr {round([lindex $location 0])}]] [microns [expr {round([lindex $location 1])}]]] \
      -buffer_name $name -net_name $name
    set_dont_touch [get_cells $name]
    incr delayed
  }
  if {$delayed == 0} {
    break
  }
}

# TOKEN INPUTS
slvt_input_cones $token_input_ports

detailed_placement

# TIMING REPAIR
set ::clock_tree_built 1
read_constraints $::env(SDC) func
set_wire_rc -clock -layer $clock_estimate_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners 4_cts_tree
report_clock_latency -include_internal_latency -digits 1

repair_timing -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners 4_cts
report_clock_latency -include_internal_latency -digits 1

save_stage 4_cts
