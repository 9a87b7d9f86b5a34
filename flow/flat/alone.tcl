source [file join [file dirname [file normalize [info script]]] .. kit.tcl]
source [file join [file dirname [file normalize [info script]]] partition.tcl]

set corner $::env(FLAT_CORNER)
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# SLICE ALONE
# The slice's own paths, timed from its own SDC, for comparison with the
# same paths in the flat session.
foreach lib [kit_cell_libs $corner] {
  read_liberty $lib
}
read_liberty $macro_lib
read_verilog $::env(SLICE_NETLIST)
link_design dsb_slice
read_spef $::env(SLICE_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

group_path -name inside -from [get_cells *] -to [get_cells *]

set report [open $::env(FLAT_REPORT) w]
puts $report "inputs slice_netlist $::env(SLICE_NETLIST) slice_spef $::env(SLICE_SPEF) sdc $::env(SLICE_SDC)"
puts $report "session corner $corner mode $mode"
foreach {check side} {setup max hold min} {
  set found [worst_path $side inside]
  if {[llength $found]} {
    lassign $found slack from to
    puts $report [format "slack %s inside %.1f from %s to %s" $check $slack $from $to]
  } else {
    puts $report "slack $check inside none"
  }
}
puts $report end
close $report
