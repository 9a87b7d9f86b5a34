set stage_dir [file dirname [file normalize [info script]]]
source $stage_dir/../common.tcl
source $stage_dir/settings.tcl

# One corner a session, with the slice's view of that corner. With several
# corners loaded, every view would take the slow corner's clock-to-output,
# which hides hold misses in the chip.
set corner $::env(VIEW_CORNER)
read_kit_lefs
read_lef $::env(SLICE_LEF)
read_level_libs $corner
read_def $results_dir/6_final.def
read_spef $results_dir/6_final.spef

# The SDC is read as a timing view: no driving cell on the inputs, and the
# scan enable left free.
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_constraints $::env(SDC) func
set_propagated_clock [all_clocks]

# TIMING VIEW
set view_name ${design}_[string tolower [dict get $corner_tags $corner]]
write_timing_model -library_name $view_name -cell_name $design $results_dir/$view_name.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef
}
