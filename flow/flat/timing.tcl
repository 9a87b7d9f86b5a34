source [file join [file dirname [file normalize [info script]]] .. kit.tcl]
source [file join [file dirname [file normalize [info script]]] partition.tcl]

set corner $::env(FLAT_CORNER)
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set report_file $::env(FLAT_REPORT)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# DESIGN
# One corner a session, since several loaded at once mix their clock
# arrivals. The slice is read as its netlist, not as its timing view.
foreach lib [kit_cell_libs $corner] {
  read_liberty $lib
}
read_liberty $macro_lib
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design -hier dsb_top

# PARASITICS
# The kit has one set of extraction rules, so each SPEF serves every corner.
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# CONSTRAINTS
# The top's own sign-off reads the slices as blocks, so its die port budgets
# count from the top's registers alone. The slices' clock inputs are cut
# while the SDC picks its reference register, and joined again after.
set slice_clock_pins {}
foreach slice $slices {
  set slice_clock_pins [concat $slice_clock_pins [inner_pins $slice clk input]]
}
set_disable_timing $slice_clock_pins
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SDC)
unset_disable_timing $slice_clock_pins
set_propagated_clock [all_clocks]
set sdc_file [file rootname $report_file].sdc
write_sdc $sdc_file

set report [open $report_file w]
puts $report "inputs top_netlist $::env(TOP_NETLIST) top_spef $::env(TOP_SPEF) slice_netlist $::env(SLICE_NETLIST) slice_spef $::env(SLICE_SPEF) sdc $::env(SDC)"
set period [get_property [get_clocks clk] period]
puts $report [format "session corner %s mode %s period %.1f" $corner $mode $period]

set die_reference none
set sdc_text [open $sdc_file]
while {[gets $sdc_text line] >= 0} {
  if {[regexp {^set_input_delay .*-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> die_reference]} {
    break
  }
}
close $sdc_text
puts $report "die_reference $die_reference cut_clock_pins [llength $slice_clock_pins]"

# ANNOTATION
# A driver without parasitics counts only where its net has a load. An
# output left unconnected (the full adders' CON) has no net and drives nothing.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set partial 0
set section unannotated
set annotation_file [open [file rootname $report_file]_annotation.rpt w]
foreach line [split $annotation "\n"] {
  if {[regexp {partially unannotated} $line]} {
    set section partial
  } elseif {[regexp {^\s+(\S+)} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
        && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0)} {
      continue
    }
    incr $section
    puts $annotation_file "$section $name"
  }
}
close $annotation_file
puts $report "annotation unannotated $unannotated partial $partial"

# PATH GROUPS BY LEVEL
# Paths that start and end in one slice, or in the top's own cells and
# ports, get a group each. What is left crosses a slice boundary.
set top_cells {}
foreach cell [get_cells *] {
  if {[get_name $cell] ni $slices} {
    lappend top_cells $cell
  }
}
foreach slice $slices {
  group_path -name inside_$slice -from [get_cells $slice/*] -to [get_cells $slice/*]
}
group_path -name top -from [concat $top_cells [all_inputs]] -to [concat $top_cells [all_outputs]]

# SLACK
set level_groups [list top top crossing clk]
foreach slice $slices {
  lappend level_groups inside_$slice inside_$slice
}
foreach {check side} {setup max hold min} {
  set overall {}
  set lines {}
  foreach {level group} $level_groups {
    set found [worst_path $side $group]
    if {![llength $found]} {
      lappend lines "slack $check $level none"
      continue
    }
    lassign $found slack from to
    lappend lines [format "slack %s %s %.1f from %s to %s" $check $level $slack $from $to]
    if {![llength $overall] || $slack < [lindex $overall 0]} {
      set overall $found
    }
  }
  if {[llength $overall]} {
    lassign $overall slack from to
    puts $report [format "slack %s all %.1f from %s to %s" $check $slack $from $to]
  } else {
    puts $report "slack $check all none"
  }
  puts $report [join $lines "\n"]

  # The timer's own worst slack must equal the worst over the groups, or
  # some path fell outside them.
  with_output_to_variable text {report_worst_slack -$side -digits 3}
  if {[regexp {(-?[0-9.]+)\s*$} [string trim $text] -> worst]} {
    puts $report [format "worst %s %.1f" $check $worst]
  }
}

foreach {side name} {max setup min hold} {
  report_checks -path_delay $side -group_path_count 1 -fields {slew cap fanout} -digits 1 \
    > [file rootname $report_file]_$name.paths
}

# CLOCK ARRIVALS
# Each register's latency is taken early, late and midway between the two,
# the midway figure being what sign-off averages. Macros are listed apart.
proc place_of {pin} {
  global slices
  set name [get_full_name $pin]
  foreach slice $slices {
    if {[string match $slice/* $name]} {
      return $slice
    }
  }
  return top
}

# A macro's write clock has no clock-to-output arc, so its clock pins are
# taken from the Liberty's clock flag rather than from the register list.
set macros [dict create]
set clock_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name == $macro_master" *] {
  dict set macros [get_full_name $cell] 1
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins [list $pin macros]
    }
  }
}
foreach pin [all_registers -edge_triggered -rise_clock clk -clock_pins] {
  if {![dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} {
    lappend clock_pins [list $pin registers]
  }
}

set arrivals [dict create]
foreach entry $clock_pins {
  lassign $entry pin kind
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  dict lappend arrivals [place_of $pin],$kind [list $early $late [expr {($early + $late) / 2.0}] [get_full_name $pin]]
}

# Each macro clock pin's arrivals go to a table of their own, so that a
# later build can be compared with this one pin by pin.
set macro_file [open [file rootname $::env(FLAT_REPORT)]_macro_clocks.csv w]
puts $macro_file "pin,early_ps,late_ps"
foreach entry [lsort -index 3 [concat {*}[lmap place [concat top $slices] {
  expr {[dict exists $arrivals $place,macros] ? [dict get $arrivals $place,macros] : {}}
}]]] {
  lassign $entry early late middle name
  puts $macro_file [format "%s,%.1f,%.1f" $name $early $late]
}
close $macro_file

# Every macro clock pin is driven by a clock gate through one buffer. Each
# gate's enable slack goes to a table, with the macro pin that it clocks.
set clock_gate_cell ICGx1_ASAP7_75t_R
set gate_file [open [file rootname $::env(FLAT_REPORT)]_macro_gates.csv w]
puts $gate_file "pin,gate,setup_slack_ps,hold_slack_ps"
foreach entry [lsort -index 3 [concat {*}[lmap place [concat top $slices] {
  expr {[dict exists $arrivals $place,macros] ? [dict get $arrivals $place,macros] : {}}
}]]] {
  set name [lindex $entry 3]
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]]
  set gate_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
  set gate [get_cells -of_objects [get_pins -of_objects $gate_net -filter "direction == output"]]
  if {[get_property $gate ref_name] ne $clock_gate_cell} {
    puts $gate_file "$name,none,,"
    continue
  }
  set enable [get_pins [get_full_name $gate]/ENA]
  puts $gate_file [format "%s,%s,%.1f,%.1f" $name [get_full_name $gate] \
    [get_property $enable slack_max] [get_property $enable slack_min]]
}
close $gate_file

proc summary {entries} {
  set middles [lmap entry $entries {lindex $entry 2}]
  set early [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 0}]]
  set late [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  set early_mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]] / [llength $entries]}]
  set late_mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
  return [list [llength $entries] $early [tcl::mathfunc::min {*}$middles] $mean \
    [tcl::mathfunc::max {*}$middles] $late $early_mean $late_mean]
}

set registers {}
set slice_registers {}
set every {}
proc latency_line {place kind entries} {
  lassign [summary $entries] count early low mean high late
  return [format "latency %s %s pins %d early_min %.1f mid_min %.1f mid_mean %.1f mid_max %.1f late_max %.1f" \
    $place $kind $count $early $low $mean $high $late]
}
foreach place [concat top $slices] {
  foreach kind {registers macros} {
    set label [expr {$place eq "top" && $kind eq "macros" ? "banks" : $kind}]
    if {![dict exists $arrivals $place,$kind]} {
      puts $report "latency $place $label none"
      continue
    }
    set entries [dict get $arrivals $place,$kind]
    puts $report [latency_line $place $label $entries]
    set every [concat $every $entries]
    if {$kind eq "macros"} continue
    lassign [summary $entries] count early low mean high late early_mean late_mean
    dict set reference $place [list $early_mean $mean $late_mean]
    set registers [concat $registers $entries]
    if {$place ne "top"} {
      set slice_registers [concat $slice_registers $entries]
    }
  }
}
puts $report [latency_line slices registers $slice_registers]

# Insertion is the latest late arrival at any clock pin, memories included.
# Skew is the spread of the registers' midway arrivals over both levels.
set latest [lindex [lsort -real -index 1 $every] end]
puts $report [format "insertion late_max %.1f pin %s" [lindex $latest 1] [lindex $latest 3]]
set by_middle [lsort -real -index 2 $registers]
set first [lindex $by_middle 0]
set last [lindex $by_middle end]
puts $report [format "skew mid_spread %.1f earliest %s %.1f latest %s %.1f" \
  [expr {[lindex $last 2] - [lindex $first 2]}] [lindex $first 3] [lindex $first 2] [lindex $last 3] [lindex $last 2]]

# PARTITION BUDGETS
# For each slice pin the time spent outside the slice is measured against
# the slice's mean register clock arrival, taken late for arrivals and early
# for required times as the slice's own reference pin is. Arrivals are read
# at the slice-side loads of the pin's net and required times at its
# slice-side driver, so the short wire from the pin to the port buffer is
# counted outside.
#   input:  outside_max = latest arrival - late mean
#           outside_min = earliest arrival - early mean
#   output: outside_max = period + early mean - setup uncertainty - required_max
#           outside_min = late mean + hold uncertainty - required_min
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e9}]
}

set ports_file [open [file rootname $report_file]_ports.rpt w]
puts $ports_file "# slice port side share outside margin (ps); untimed where no path is timed"
foreach slice $slices {
  lassign [dict get $reference $slice] early_mean mean late_mean
  puts $report [format "reference %s early %.1f mid %.1f late %.1f" $slice $early_mean $mean $late_mean]
  set worst [dict create]
  set measured 0
  set untimed {}
  foreach hier_pin [get_pins $slice/*] {
    set port [lindex [split [get_full_name $hier_pin] /] end]
    if {$port eq "clk"} continue
    set direction [get_property $hier_pin direction]
    regsub {\[[0-9]+\]$} $port {} bus
    set timed 0
    foreach side {max min} {
      set share [port_share $mode $port $direction $side]
      if {$direction eq "input"} {
        set times {}
        foreach pin [inner_pins $slice $port input] {
          set value [get_property $pin arrival_$side]
          if {[finite $value]} {
            lappend times $value
          }
        }
        if {![llength $times]} continue
        if {$side eq "max"} {
          set outside [expr {[tcl::mathfunc::max {*}$times] - $late_mean}]
        } else {
          set outside [expr {[tcl::mathfunc::min {*}$times] - $early_mean}]
        }
      } else {
        set driver [lindex [inner_pins $slice $port output] 0]
        if {$driver eq ""} continue
        set required [get_property $driver required_$side]
        if {![finite $required]} continue
        if {$side eq "max"} {
          set outside [expr {$period + $early_mean - $setup_uncertainty - $required}]
        } else {
          set outside [expr {$late_mean + $hold_uncertainty - $required}]
        }
      }
      set timed 1
      set margin [expr {$side eq "max" ? $share - $outside : $outside - $share}]
      puts $ports_file [format "%s %s %s %.1f %.1f %.1f" $slice $port $side $share $outside $margin]
      set key $bus,$side
      if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 2]} {
        dict set worst $key [list $share $outside $margin $port $direction]
      }
    }
    if {$timed} {
      incr measured
    } else {
      lappend untimed $port
      puts $ports_file "$slice $port untimed"
    }
  }
  foreach key [lsort [dict keys $worst]] {
    lassign [split $key ,] bus side
    lassign [dict get $worst $key] share outside margin port direction
    puts $report [format "budget %s %s %s %s share %.1f outside %.1f margin %.1f pin %s" \
      $side $slice $bus $direction $share $outside $margin $port]
  }
  puts $report "ports $slice measured $measured untimed [llength $untimed] [join $untimed]"
}
close $ports_file

puts $report end
close $report
