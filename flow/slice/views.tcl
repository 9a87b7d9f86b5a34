set stage_dir [file dirname [file normalize [info script]]]
source $stage_dir/../common.tcl
source $stage_dir/settings.tcl

# One corner a session: with several corners loaded, every view would take
# the slow corner's clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
read_kit_lefs
read_kit_libs $corner
read_def $results_dir/6_final.def
read_spef $results_dir/6_final.spef

# The slice is timed through its built tree. The SDC is read as a timing
# view: no driving cell on the inputs, which would be counted into every arc,
# and the scan enable left free.
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_constraints $::env(SDC) func
set_propagated_clock [all_clocks]

# TIMING VIEW
set view_name ${design}_[string tolower [dict get $corner_tags $corner]]
set view_file $results_dir/$view_name.lib
if {$corner eq "slow"} {
  set view_file $results_dir/${view_name}_model.lib
}
write_timing_model -library_name $view_name -cell_name $design $view_file

# INPUT BUDGETS
# The slow view alone is what the top repairs setup against. Its input setup
# arcs are later raised by each input's slack at its budget, so that the top
# sees the share that the slice's SDC gives it, not the time that the slice
# happens to leave over.
if {$corner eq "slow"} {
  set slack_file [open $results_dir/${view_name}_input_slack.csv w]
  puts $slack_file "port,slack_ps"
  foreach port [all_inputs -no_clocks] {
    set path [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1] 0]
    if {$path ne ""} {
      puts $slack_file [format "%s,%.3f" [get_full_name $port] [get_property $path slack]]
    }
  }
  close $slack_file
}

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef
}
