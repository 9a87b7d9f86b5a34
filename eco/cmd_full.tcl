set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/common.tcl
source $flow_dir/$::env(LEVEL)/settings.tcl
source $flow_dir/reports.tcl
source $flow_dir/route_checks.tcl

read_level_libs {slow fast}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints $::env(SDC) func
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set reports_dir $results_dir/reports
file mkdir $reports_dir
set block [ord::get_db_block]

# The flags' D pins, latest arrival at the slow corner and earliest at the
# fast one.
proc report_flags {stage} {
  global reports_dir
  set pins [get_pins {u_cmd_in.cmd_full*/D}]
  if {[llength $pins] != 32} {
    error "ECO finds [llength $pins] flag D pins, not 32"
  }
  set report $reports_dir/${stage}_flags.rpt
  report_checks -path_delay max -corner slow -to $pins -format end -group_path_count 32 -digits 1 > $report
  report_checks -path_delay min -corner fast -to $pins -format end -group_path_count 32 -digits 1 >> $report
}

# START
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints $::env(SDC) func
set_propagated_clock [all_clocks]
report_corners eco_start
report_flags eco_start

# D CONES
# Every cell that feeds a register's D pin through logic, back to the
# registers and ports it starts from.
proc d_cone {register} {
  set cone [dict create]
  set nets [list [[$register findITerm D] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[dict exists $cone [$driver getName]] || [$master isSequential] || [$master getType] eq "BLOCK"} {
        continue
      }
      dict set cone [$driver getName] $driver
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $cone
}

# CHANGES
# Each row moves one input pin of a cell in a flag's D cone to another net of
# that cone. The cell, its pin and both nets are found again here, and a row
# that does not match the database stops the stage.
set rows [lrange [split [string trim [read [open $::env(ECO_EDITS)]]] "\n"] 1 end]
if {[llength $rows] != 32} {
  error "ECO expects 32 changes, $::env(ECO_EDITS) has [llength $rows]"
}

global_route -start_incremental
set touched [dict create]
set removed_nets {}
set cone_cells 0
foreach row $rows {
  lassign [split $row ","] queue register_name cell_name master pin old_name new_name
  set register [$block findInst $register_name]
  if {$register eq "NULL" || [[$register findITerm D] getNet] eq "NULL"} {
    error "ECO finds no register $register_name"
  }
  set cone [d_cone $register]
  incr cone_cells [dict size $cone]
  if {![dict exists $cone $cell_name]} {
    error "ECO: $cell_name is not in the D cone of $register_name"
  }
  set iterm [[dict get $cone $cell_name] findITerm $pin]
  set old_net [$iterm getNet]
  set new_net [$block findNet $new_name]
  if {[$old_net getName] ne $old_name || $new_net eq "NULL"} {
    error "ECO: $cell_name/$pin is on [$old_net getName], not $old_name, or $new_name is missing"
  }
  set new_driver ""
  foreach other [$new_net getITerms] {
    if {[$other isOutputSignal]} {
      set new_driver [[$other getInst] getName]
    }
  }
  if {![dict exists $cone $new_driver] && ![[[$block findInst $new_driver] getMaster] isSequential]} {
    error "ECO: $new_name is not driven from the D cone of $register_name"
  }
  $iterm disconnect
  $iterm connect $new_net
  dict set touched $new_name 1

  # An old net left with its driver alone goes, and the driver keeps its
  # other output.
  set loads 0
  foreach other [$old_net getITerms] {
    if {[$other isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [$old_net getBTermCount] == 0} {
    set wire [$old_net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    odb::dbNet_destroy $old_net
    lappend removed_nets $old_name
  } else {
    dict set touched $old_name 1
  }
  puts [format "ECO queue %2d: %s (%s) %s from %s to %s" $queue $cell_name $master $pin $old_name $new_name]
}
puts "ECO [llength $rows] pins moved, [dict size $touched] nets to route again, [llength $removed_nets] nets removed\
  ([join $removed_nets {, }]), $cone_cells cells in the cones"

# ROUTING OF THE TOUCHED NETS
# Only the touched nets lose their wires, and the router routes them again on
# fresh guides. The rest of the routing stays as it was.
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion.rpt
detailed_route -output_drc $reports_dir/eco_drc.rpt -verbose 1
puts "ROUTER DRC [drt::detailed_route_num_drvs] violations after the ECO"

# CHECKS
# No cell was added, moved or removed, so the fill stands as it was.
check_placement -verbose
drt::check_drc -output_file $reports_dir/eco_drc_filled.rpt
write_route_checks $reports_dir/eco_checks.rpt $reports_dir/eco_drc_filled.rpt

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 6_final

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints $::env(SDC) func
set_propagated_clock [all_clocks]
report_corners eco_final
report_flags eco_final

# HAND-OFF NETLIST AND PARASITICS
source $flow_dir/physical.tcl
write_verilog -remove_cells [physical_masters] $results_dir/6_final.v
write_spef $results_dir/6_final.spef
