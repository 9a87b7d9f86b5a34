set stage_dir [file dirname [file normalize [info script]]]
source $stage_dir/common.tcl
source $stage_dir/$::env(LEVEL)/settings.tcl
source $stage_dir/reports.tcl

read_level_libs {slow typical fast}
read_db $results_dir/5_eco.odb
set ::clock_tree_built 1
read_constraints $::env(SDC) func
set_propagated_clock [all_clocks]

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 6_final

# EXTRACTED TIMING
# The SDC is read again so that the ports' reference register is picked
# from extracted timing, as sign-off picks it.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints $::env(SDC) func
set_propagated_clock [all_clocks]
report_corners 6_final

# HAND-OFF NETLIST AND PARASITICS
# The kit has one set of extraction rules, so one SPEF serves every corner.
source $stage_dir/physical.tcl
write_verilog -remove_cells [physical_masters] $results_dir/6_final.v
write_spef $results_dir/6_final.spef
