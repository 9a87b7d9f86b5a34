set stage_dir [file dirname [file normalize [info script]]]
source $stage_dir/../common.tcl
source $stage_dir/../top/settings.tcl
source $stage_dir/settings.tcl
source $stage_dir/drop_report.tcl

read_kit_libs slow
read_db $::env(TOP_DROP_DB)
read_constraints $::env(SDC) func
set block [ord::get_db_block]

# PARASITICS
if {[info exists ::env(TOP_DROP_SPEF)] && $::env(TOP_DROP_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(TOP_DROP_SPEF)
  puts "DROP parasitics from $::env(TOP_DROP_SPEF)"
} else {
  estimate_parasitics -placement
  puts "DROP parasitics estimated from placement"
}

# CELL POWER
set_power_activity -input -activity $input_activity -duty 0.5
report_power > $results_dir/top_power.rpt
report_power

# BANK AND SLICE POWER
# Each slice draws the larger of the plan's estimate and what the slice's
# own drop run found, so that the top never carries less current than the
# slice's figure assumed.
set slice_mw $slice_power_mw
if {[info exists ::env(SLICE_DROP_REPORT)] && $::env(SLICE_DROP_REPORT) ne ""} {
  set handle [open $::env(SLICE_DROP_REPORT)]
  set slice_report [read $handle]
  close $handle
  if {![regexp -line {^power level=slice .* total_mw=([0-9.]+)$} $slice_report -> slice_own_mw]} {
    error "no slice power in $::env(SLICE_DROP_REPORT)"
  }
  set slice_mw [expr {max($slice_mw, $slice_own_mw)}]
}
set banks 0
set slices 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $bank_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$bank_power_mw * 1e-3}]
    incr banks
  } elseif {$master eq $slice_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_mw * 1e-3}]
    incr slices
  }
}
if {$slices != [dict size $slice_sites] || $banks == 0} {
  error "$::env(TOP_DROP_DB) holds $slices slices and $banks banks"
}
set cells_mw [cell_power_mw]
set power_mw [expr {$cells_mw + $banks * $bank_power_mw + $slices * $slice_mw}]
puts [format "DROP cells %.2f mW at input activity %s, %d banks at %s mW, %d slices at %s mW" \
  $cells_mw $input_activity $banks $bank_power_mw $slices $slice_mw]

# UPPER METALS
set_upper_resistance

# BUMPS
set bump_file [open $::env(TOP_BUMPS)]
gets $bump_file
set bumps [dict create VDD {} VSS {}]
while {[gets $bump_file line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line ,] net x y size
  dict lappend bumps $net [list $x $y $size]
}
close $bump_file
foreach {net volts} [list VDD $supply_voltage VSS 0] {
  if {[llength [dict get $bumps $net]] == 0} {
    error "no $net bump in $::env(TOP_BUMPS)"
  }
  set source_file [open $results_dir/bumps_$net.loc w]
  foreach bump [dict get $bumps $net] {
    lassign $bump x y size
    puts $source_file "$x, $y, $size, $volts"
  }
  close $source_file
}

# DROP
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
set report [open $results_dir/top_drop.rpt w]
puts $report [format "power level=top activity=%s cells_mw=%.2f banks=%d bank_mw=%s slices=%d slice_mw=%s total_mw=%.2f" \
  $input_activity $cells_mw $banks $bank_power_mw $slices $slice_mw $power_mw]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $results_dir/bumps_$net.loc -voltage_file $results_dir/ir_$net.csv
  write_drop_line $report top bumps $net $results_dir/ir_$net.csv [llength [dict get $bumps $net]] $power_mw
}

# DROP AT THE SLICES
# The voltage that the solver gives each slice's supply terminal, against
# which the slice's own drop can be added more closely than to the worst.
foreach net {VDD VSS} {
  set voltages [read_pin_voltages $results_dir/ir_$net.csv]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
      set name [$inst getName]
      if {![dict exists $voltages $name]} {
        error "no $net voltage for slice $name in $results_dir/ir_$net.csv"
      }
      set volts [dict get $voltages $name]
      set drop [expr {$net eq "VDD" ? $supply_voltage - $volts : $volts}]
      puts $report [format "pin level=top inst=%s map=%s net=%s drop_mv=%.3f drop_pct=%.3f" $name \
        [$inst getOrient] $net [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply_voltage}]]
    }
  }
}
close $report
