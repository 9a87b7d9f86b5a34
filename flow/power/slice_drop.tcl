set stage_dir [file dirname [file normalize [info script]]]
source $stage_dir/../common.tcl
source $stage_dir/../top/settings.tcl
source $stage_dir/settings.tcl
source $stage_dir/drop_report.tcl

read_kit_libs slow
read_db $::env(SLICE_DROP_DB)
read_constraints $::env(SDC) func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
if {[info exists ::env(SLICE_DROP_SPEF)] && $::env(SLICE_DROP_SPEF) ne ""} {
  read_spef $::env(SLICE_DROP_SPEF)
  puts "DROP parasitics from $::env(SLICE_DROP_SPEF)"
} else {
  estimate_parasitics -placement
  puts "DROP parasitics estimated from placement"
}

# CELL POWER
set_power_activity -input -activity $input_activity -duty 0.5
report_power > $results_dir/slice_power.rpt
report_power

# MACRO POWER
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$bank_power_mw * 1e-3}]
    incr macros
  }
}
if {$macros == 0} {
  error "no $macro_master in $::env(SLICE_DROP_DB)"
}
set cells_mw [cell_power_mw]
set power_mw [expr {$cells_mw + $macros * $bank_power_mw}]
puts [format "DROP cells %.2f mW at input activity %s, %d macros at %s mW" $cells_mw $input_activity $macros $bank_power_mw]

# FEED MAPS
# Every feed point must land on one of the slice's own M6 pins of its net,
# or the top's abstract and this database disagree.
set feed_files [lsort [glob -nocomplain $::env(DROP_DIR)/feeds_*_VDD.loc]]
if {[llength $feed_files] == 0} {
  error "no feed map in $::env(DROP_DIR)"
}
foreach feed_file $feed_files {
  regexp {feeds_(.*)_VDD.loc$} $feed_file -> orient
  foreach net {VDD VSS} {
    set pins {}
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M6"} {
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    set handle [open $::env(DROP_DIR)/feeds_${orient}_$net.loc]
    foreach line [split [string trim [read $handle]] \n] {
      lassign [split $line ,] x y
      set x [dbu $x]
      set y [dbu $y]
      set landed 0
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set landed 1
          break
        }
      }
      if {!$landed} {
        error "feed point $line of map $orient lies on no M6 pin of $net"
      }
    }
    close $handle
  }
}

# DROP AT EACH FEED MAP
set_upper_resistance
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
set report [open $results_dir/slice_drop.rpt w]
puts $report [format "power level=slice activity=%s cells_mw=%.2f macros=%d macro_mw=%s total_mw=%.2f" \
  $input_activity $cells_mw $macros $bank_power_mw $power_mw]
foreach feed_file $feed_files {
  regexp {feeds_(.*)_VDD.loc$} $feed_file -> orient
  foreach net {VDD VSS} {
    set source_file $::env(DROP_DIR)/feeds_${orient}_$net.loc
    set handle [open $source_file]
    set sources [llength [split [string trim [read $handle]] \n]]
    close $handle
    analyze_power_grid -net $net -vsrc $source_file -voltage_file $results_dir/ir_${orient}_$net.csv
    write_drop_line $report slice $orient $net $results_dir/ir_${orient}_$net.csv $sources $power_mw
  }
}
close $report
