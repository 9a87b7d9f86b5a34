# Endpoints of one timing session below a slack limit, one line each with its
# worst path's startpoint. The session is flow/flat/timing.tcl (flat) or
# flow/flat/alone.tcl (the slice alone, ENDPOINTS_SESSION=alone.tcl), which
# writes its own report first; setup is read at the slow and typical corners,
# hold at the fast one.
set endpoints_session timing.tcl
if {[info exists ::env(ENDPOINTS_SESSION)]} {
  set endpoints_session $::env(ENDPOINTS_SESSION)
}
source [file join [file dirname [file normalize [info script]]] $endpoints_session]
set period [get_property [get_clocks clk] period]

set endpoints_side [expr {$corner eq "fast" ? "min" : "max"}]
set endpoints_limit 0.0
if {[info exists ::env(ENDPOINTS_SLACK_MAX)]} {
  set endpoints_limit $::env(ENDPOINTS_SLACK_MAX)
}
with_output_to_variable text {
  report_checks -path_delay $endpoints_side -format summary -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $endpoints_limit -digits 1
}
set out [open $::env(ENDPOINTS_REPORT) w]
puts $out [format "session corner %s mode %s period %.1f side %s slack_max %s" $corner $mode $period \
  $endpoints_side $endpoints_limit]
set count 0
foreach line [split $text "\n"] {
  if {[regexp {^(\S+) \(.*?\)\s+(\S+) \(.*?\)\s+(-?[0-9.]+)\s*$} $line -> from to slack]} {
    puts $out "$slack $from $to"
    incr count
  }
}
puts $out "endpoints $count"
puts $out end
close $out
