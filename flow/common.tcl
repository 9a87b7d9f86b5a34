source [file join [file dirname [file normalize [info script]]] kit.tcl]

set design $::env(DESIGN)
set results_dir $::env(RESULTS_DIR)
file mkdir $results_dir

# KIT VIEWS
proc read_kit_lefs {} {
  global tech_lef cell_lefs macro_lef
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
}

# Several corners get a corner name each. The standard cells go first,
# because the first library sets the units (ps, fF).
proc read_kit_libs {corners} {
  global macro_lib
  set corner_args {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set corner_args [list -corner $corner]
    }
    foreach lib [kit_cell_libs $corner] {
      read_liberty {*}$corner_args $lib
    }
    read_liberty {*}$corner_args $macro_lib
  }
}

# A top also reads the slice's timing view of each loaded corner.
proc read_level_libs {corners} {
  global corner_tags
  read_kit_libs $corners
  if {![info exists ::env(SLICE_LIB)]} {
    return
  }
  set view_dir [file dirname $::env(SLICE_LIB)]
  foreach corner $corners {
    set view $view_dir/dsb_slice_[string tolower [dict get $corner_tags $corner]].lib
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $view
    } else {
      read_liberty $view
    }
  }
}

# CONSTRAINTS
# The SDC carries the clock, the port budgets and the derates of the mode.
proc read_constraints {sdc mode} {
  global platform_dir dont_use_layout
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $sdc
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_layout
}

# Options that only one tool takes come from the environment.
proc flow_args {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# DATABASES
proc save_stage {name} {
  global results_dir
  write_db $results_dir/$name.odb
  write_def $results_dir/$name.def
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}
