source [file join [file dirname [file normalize [info script]]] .. common.tcl]

# Development stand-in for the top's SPEF: wire estimates of the placed top,
# written in its own session because the flat session reads no layout.
read_kit_libs slow
read_liberty $::env(SLICE_LIB)
read_db $::env(ESTIMATE_DB)
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
