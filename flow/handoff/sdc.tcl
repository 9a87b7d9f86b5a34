source [file join [file dirname [file normalize [info script]]] .. common.tcl]

set mode $::env(SIGNOFF_MODE)
set sdc_file $::env(HANDOFF_SDC)
set corners {slow typical fast}

# DESIGN
# All three corners are loaded at once, so that the reference register the SDC
# picks is the one nearest the mean clock arrival at every corner. A top reads
# the slice as its timing views, as the top's own sign-off does.
read_level_libs $corners
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)

# CONSTRAINTS
# The SDC is read as a block's constraints, not as a timing view, so the
# driving cells and the mode's case analysis stay in.
unset -nocomplain ::env(TIMING_VIEW)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $sdc_file

# With several corners loaded the driving cell is written with the slow
# corner's library, which a session at another corner does not have. The
# library is taken out, so that each corner finds the cell in its own.
set text [open $sdc_file]
set lines [split [read $text] "\n"]
close $text
set text [open $sdc_file w]
foreach line $lines {
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  lappend kept $line
}
puts -nonewline $text [join $kept "\n"]
close $text

# REFERENCE REGISTERS
# Port delays count from a register's clock pin. Its midway arrival is set
# against the mean over the level's registers at each corner.
set references {}
set text [open $sdc_file]
while {[gets $text line] >= 0} {
  if {[regexp {^set_(input|output)_delay .*-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> kind name]} {
    dict incr references $name
  }
}
close $text

set report [open [file rootname $sdc_file]_reference.rpt w]
puts $report "sdc $::env(SDC) mode $mode netlist $::env(NETLIST) spef $::env(SPEF)"
if {![dict size $references]} {
  puts $report "reference none"
}
dict for {name count} $references {
  set pin [get_pins $name]
  foreach corner $corners {
    with_output_to_variable arrival {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $arrival -> early late]} {
      error "no rising clock arrival at $name for $corner"
    }
    set middle [expr {($early + $late) / 2.0}]
    set mean [mean_clock_arrival clk $corner]
    puts $report [format "reference %s delays %d corner %s mid %.1f mean %.1f offset %+.1f" \
      $name $count $corner $middle $mean [expr {$middle - $mean}]]
  }
}
puts $report end
close $report
