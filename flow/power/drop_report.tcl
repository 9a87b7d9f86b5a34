# CELL POWER
# Standard cells only, from the power of the stated activity; macros and
# slices are given their own power as instance power.
proc cell_power_mw {} {
  set groups [sta::design_power [sta::cmd_scene]]
  if {[llength $groups] != 24} {
    error "design power came as [llength $groups] figures, not the six groups of four that are expected"
  }
  return [expr {([lindex $groups 3] - [lindex $groups 19]) * 1e3}]
}

# UPPER METALS
# The grid solver reads each layer's sheet resistance from the database, in
# ohms a square. set_layer_rc takes the library's unit per micron at the
# layer's width instead, so it must not run after this.
proc set_upper_resistance {} {
  global upper_layers upper_sheet_resistance
  set tech [[ord::get_db] getTech]
  foreach name $upper_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "no layer $name in the technology"
    }
    $layer setResistance $upper_sheet_resistance
    puts [format "DROP %s at %.3f ohm a square" $name [$layer getResistance]]
  }
}

# PIN VOLTAGES
proc read_pin_voltages {csv_file} {
  set handle [open $csv_file]
  gets $handle
  set voltages [dict create]
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    dict set voltages [lindex $fields 0] [lindex $fields end]
  }
  close $handle
  return $voltages
}

# WORST DROP
# The drop on VDD is the supply less the lowest pin voltage, and on VSS the
# highest pin voltage, each taken from the solver's voltage file.
proc write_drop_line {report level map net csv_file sources power_mw} {
  global supply_voltage
  set handle [open $csv_file]
  gets $handle
  set pins 0
  set worst -1.0
  set place {}
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    if {![string is double -strict $volts]} {
      error "unreadable voltage in $csv_file: $line"
    }
    set drop [expr {$net eq "VDD" ? $supply_voltage - $volts : $volts}]
    incr pins
    if {$drop > $worst} {
      set worst $drop
      set place [format "%.3f,%.3f" [lindex $fields end-2] [lindex $fields end-1]]
    }
  }
  close $handle
  if {$pins == 0} {
    error "no pin voltage in $csv_file"
  }
  set line [format "drop level=%s map=%s net=%s supply_v=%.3f worst_mv=%.3f worst_pct=%.3f pins=%d sources=%d power_mw=%.2f at_um=%s" \
    $level $map $net $supply_voltage [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply_voltage}] \
    $pins $sources $power_mw $place]
  puts $report $line
  puts $line
}
