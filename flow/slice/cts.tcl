set stage_dir [file dirname [file normalize [info script]]]
source $stage_dir/../common.tcl
source $stage_dir/settings.tcl
source $stage_dir/../reports.tcl
source $stage_dir/../clock_leaves.tcl

read_kit_libs {slow fast}
read_db $results_dir/3_place.odb
read_constraints $::env(SDC) func
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_wire_rc -clock -layer $clock_estimate_layer

set block [ord::get_db_block]

# MACRO CLOCK GATES
set clock_net [[$block findBTerm clk] getNet]
set macro_gates [take_gate_clock_pins $block $clock_net [list $macro_master] $macro_clock_gates]
puts "CTS [llength $macro_gates] gated macro clock pins, their gates taken off the tree"

# TREE
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew
report_cts

# MACRO CLOCK BUFFERS
set leaves [register_leaves $clock_net]
puts "CTS [llength $leaves] register leaf nets without clock gates"
set hung [hang_gated_macro_clocks $macro_gates $leaves $clock_buffer [expr {$macro_halo_x + 0.5}] $macro_clock_levels]

set ::clock_tree_built 1
read_constraints $::env(SDC) func
set_wire_rc -clock -layer $clock_estimate_layer
set_propagated_clock [all_clocks]
size_macro_clock_buffers $hung $macro_clock_buffers $macro_clock_tolerance

detailed_placement

# TIMING REPAIR
# Port budgets follow the tree once it is built, so the constraints are read
# again with the clock propagated.
set ::clock_tree_built 1
read_constraints $::env(SDC) func
set_wire_rc -clock -layer $clock_estimate_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners 4_cts_tree

repair_timing -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners 4_cts

save_stage 4_cts
