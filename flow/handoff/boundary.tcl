source [file join [file dirname [file normalize [info script]]] .. kit.tcl]

set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set side $::env(BOUNDARY_SIDE)
set report_file $::env(BOUNDARY_REPORT)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# DESIGN
# Both levels flat, with their extracted parasitics, as flat timing reads
# them, and the constraints that flat timing wrote for this corner and mode.
foreach lib [kit_cell_libs $corner] {
  read_liberty $lib
}
read_liberty $macro_lib
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design -hier dsb_top
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}
read_sdc $::env(FLAT_SDC)

# WORST PATHS ACROSS EACH BOUNDARY
# A path enters a slice through one of its input pins and leaves it through
# one of its output pins.
set report [open $report_file w]
puts $report "inputs top_netlist $::env(TOP_NETLIST) slice_netlist $::env(SLICE_NETLIST) sdc $::env(FLAT_SDC)"
puts $report "session corner $corner mode $mode check [dict get {max setup min hold} $side]"
set details {}
foreach slice $slices {
  set cell [get_cells $slice]
  puts $report "placement $slice [get_property $cell ref_name]"
  foreach {way direction} {into input out_of output} {
    set pins [get_pins $slice/* -filter "direction == $direction"]
    set pins [lsearch -all -inline -not -exact $pins [get_pins $slice/clk]]
    if {![llength $pins]} {
      error "$slice has no $direction pins"
    }
    with_output_to_variable summary {
      report_checks -path_delay $side -through $pins -format summary -group_path_count 1 -digits 1
    }
    set found 0
    foreach line [split $summary "\n"] {
      if {[regexp {^(\S+) \(.*?\)\s+(\S+) \(.*?\)\s+(-?[0-9.]+)\s*$} $line -> from to slack]} {
        puts $report "worst $slice $way pins [llength $pins] slack $slack from $from to $to"
        set found 1
        break
      }
    }
    if {!$found} {
      error "no path $way $slice"
    }
    with_output_to_variable path {
      report_checks -path_delay $side -through $pins -group_path_count 1 -fields {slew cap fanout} -digits 1
    }
    append details "\n$slice, $way\n$path"
  }
}
puts $report end
puts $report $details
close $report
