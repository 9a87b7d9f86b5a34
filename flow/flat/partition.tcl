# SLICE PORT SHARES
# Outside shares of the slice's ports in ps, late and early, as the slice's
# SDC sets them. The first entry that matches a port and its direction binds.
set port_shares {
  func {
    {look_rsp_* input 640 40}
    {lane_* input 500 0}
    {cmd_* input 530 0}
    {look_req_* output 460 -50}
    {look_req_* input 400 0}
    {crd_return* output 450 -30}
    {rst_n input 420 50}
    {slice_id* input 420 0}
    {iss_* output 620 0}
    {scan_* any 575 0}
    {* any 450 0}
  }
  shift {
    {scan_* any 2500 0}
    {iss_* output 2200 0}
    {look_req_* output 2000 -50}
    {crd_return* output 2000 -30}
    {look_rsp_* input 2000 40}
    {rst_n input 2000 50}
    {* any 2000 0}
  }
}

# UNCERTAINTY
set setup_uncertainty 30
set hold_uncertainty 8

proc port_share {mode port direction side} {
  global port_shares
  foreach entry [dict get $port_shares $mode] {
    lassign $entry pattern entry_direction late early
    if {[string match $pattern $port] && $entry_direction in [list any $direction]} {
      return [expr {$side eq "max" ? $late : $early}]
    }
  }
  error "no share for $port in $mode"
}

# WORST PATH
# Slack, startpoint and endpoint of a group's worst path, or nothing.
proc worst_path {side group} {
  with_output_to_variable text {
    report_checks -path_delay $side -path_group $group -format summary -group_path_count 1 -digits 3
  }
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \(.*?\)\s+(\S+) \(.*?\)\s+(-?[0-9.]+)\s*$} $line -> from to slack]} {
      return [list $slack $from $to]
    }
  }
  return {}
}

# SLICE PINS
# Leaf pins of one direction on the slice side of a slice port's net.
proc inner_pins {slice port direction} {
  set found {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $slice/$port]] {
    if {![get_property $pin is_hierarchical] && [string match $slice/* [get_full_name $pin]]
        && [get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  return $found
}
