source [file join [file dirname [file normalize [info script]]] .. kit.tcl]

# DESIGN
# The package's netlist, parasitics and views at the slow corner.
foreach lib [kit_cell_libs slow] {
  read_liberty $lib
}
read_liberty $macro_lib
foreach view $::env(LOAD_VIEWS) {
  read_liberty $view
}
read_verilog $::env(LOAD_NETLIST)
link_design $::env(LOAD_DESIGN)
read_spef $::env(LOAD_SPEF)

# SDC ALONE
# Reading a file from the SDC stops the session, so that an SDC which still
# sources a helper fails here rather than at integration.
rename source handoff_source
proc source {args} {
  error "the SDC reads [join $args], a file outside the package"
}
puts "BEGIN SDC $::env(LOAD_SDC)"
read_sdc $::env(LOAD_SDC)
puts "END SDC"
rename source {}
rename handoff_source source

# WHAT WAS READ
puts "BEGIN CHECK_SETUP"
check_setup -verbose
puts "END CHECK_SETUP"
foreach clock [all_clocks] {
  puts [format "clock %s period %.1f propagated %d" [get_name $clock] [get_property $clock period] \
    [get_property $clock is_propagated]]
}
foreach {side check} {max setup min hold} {
  with_output_to_variable text {report_checks -path_delay $side -format summary -group_path_count 1 -digits 1}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \(.*?\)\s+(\S+) \(.*?\)\s+(-?[0-9.]+)\s*$} $line -> from to slack]} {
      puts "worst $check slack $slack from $from to $to"
    }
  }
}
puts "LOADED"
