set stage_dir [file dirname [file normalize [info script]]]
source $stage_dir/../common.tcl
source $stage_dir/settings.tcl

read_kit_libs slow
read_db $results_dir/2_floorplan.odb
read_constraints $::env(SDC) func
set_routing_layers -signal $routing_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source $stage_dir/../scan/stitch.tcl

# PORT BUFFERS
# Every port that switches gets a buffer of its own, which also sets the pin
# loads that the top sees in the slice's timing view.
buffer_ports

# Inputs under case analysis get no port buffer from buffer_ports, so scan_en
# gets its own here, and repair builds its tree behind it.
insert_buffer -buffer_cell $port_buffer -net scan_en -buffer_name scan_en_port -net_name scan_en_port

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design {*}[flow_args REPAIR_DESIGN_FLAGS]

# SETUP REPAIR
# The window's entry registers miss by about 45 ps here with an ideal clock.
# Repaired now, they no longer wait for the tree's repair.
repair_timing -setup
detailed_placement
check_placement -verbose

# TIMING
# Setup at the slow corner with ideal clocks, scan cells, clock gates,
# derates and uncertainty in place.
estimate_parasitics -placement
set reports_dir $results_dir/reports
file mkdir $reports_dir
report_worst_slack -max -digits 1 > $reports_dir/3_place_wns.rpt
report_tns -digits 1 >> $reports_dir/3_place_wns.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $reports_dir/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports_dir/3_place_paths.rpt
report_design_area > $reports_dir/3_place_area.rpt
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 3_place
