set stage_dir [file dirname [file normalize [info script]]]
source $stage_dir/common.tcl
source $stage_dir/$::env(LEVEL)/settings.tcl
source $stage_dir/reports.tcl
source $stage_dir/vt_cap.tcl

read_level_libs {slow fast}
read_db $results_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC) func
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set reports_dir $results_dir/reports

# GLOBAL ROUTE
set_global_routing_layer_adjustment $routing_layers $route_layer_adjustment
global_route -congestion_report_file $reports_dir/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 5_global_route

# REPAIR ON GLOBAL ROUTES
# The scan enable switches in shift, so its tree is repaired with the enable
# free. Held at 0 it is a constant, and its slew went unrepaired (up to 401 ps
# extracted against the 320 ps limit).
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $route_slew_margin {*}[flow_args REPAIR_DESIGN_FLAGS]
read_constraints $::env(SDC) func
set_propagated_clock [all_clocks]
repair_timing -setup_margin $route_setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_route_congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing
cap_slvt $slvt_target $slvt_margin
report_corners 5_global_route_repaired

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check only confirms
# that nothing is found.
puts "ANTENNA [check_antennas] nets over the rules"

# DETAILED ROUTE
detailed_route -output_drc $reports_dir/5_route_drc.rpt -verbose 1
puts "ROUTER DRC [drt::detailed_route_num_drvs] violations after detailed route"

# ROUTER ECO
# Where the route does not close, the wires of the signal nets named in the
# remaining violations are taken up and routed again on their guides. The
# top's centre column once stopped at 197 violations, which one round cleared.
set block [ord::get_db_block]
for {set round 1} {$round <= 3 && [drt::detailed_route_num_drvs] > 0} {incr round} {
  set rerouted [dict create]
  set drc_file [open $reports_dir/5_route_drc.rpt]
  while {[gets $drc_file line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set rerouted $name 1
      }
    }
  }
  close $drc_file
  foreach name [dict keys $rerouted] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ROUTER ECO round $round: [dict size $rerouted] nets routed again"
  detailed_route -output_drc $reports_dir/5_route_drc.rpt -verbose 1
  puts "ROUTER DRC [drt::detailed_route_num_drvs] violations after ECO round $round"
}

# FILL
# Filler cells close every gap in the rows, beside the taps.
filler_placement $filler_masters
global_connect
check_placement -verbose

# The router's checker runs again with the fill in place.
drt::check_drc -output_file $reports_dir/5_route_drc_filled.rpt
source $stage_dir/route_checks.tcl
write_route_checks $reports_dir/5_route_checks.rpt $reports_dir/5_route_drc_filled.rpt

save_stage 5_route
