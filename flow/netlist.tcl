source [file join [file dirname [file normalize [info script]]] physical.tcl]

set netlist_db $::env(NETLIST_DB)
set netlist_file $::env(NETLIST_FILE)

read_db $netlist_db

set physical_masters [physical_masters]
puts "NETLIST leaves out [llength $physical_masters] physical cell types"

write_verilog -remove_cells $physical_masters $netlist_file
