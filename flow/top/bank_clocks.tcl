# BANK CLOCK FEEDS
# The gates of the sixteen banks hang on two tree nets, and a wire from each
# net's driver to each gate, up to 67 um long, loaded those nets: on the
# placement estimate the top's registers went from 595..625 ps to 596..727 ps,
# and the routed top read 694.3 ps of insertion against the 650 ps limit.
# Each bank's two gates are therefore fed by a buffer of their own, placed
# beside the driver of the net that they hang on, so that the net carries a
# short stub to each feed instead of a wire to each gate. The feed adds a
# stage, which the gates' level above the register leaves makes up
# (bank_clock_levels). The gates are not moved again by the sizing: a move
# would put their wire back on the net above.
proc feed_bank_gates {hung buffer_cell} {
  set groups [dict create]
  foreach entry $hung {
    set gate_clock [lindex $entry 3]
    set gate_name [[$gate_clock getInst] getName]
    set wrapper [string range $gate_name 0 [string last .u_ [string range $gate_name 0 end-7]]]
    dict lappend groups [list [[$gate_clock getNet] getName] $wrapper] $entry
  }
  set fed {}
  set index 0
  dict for {key entries} $groups {
    set net [[lindex $entries 0 3] getNet]
    set driver [tree_driver $net]
    lassign [$driver getLocation] x y
    set pins {}
    foreach entry $entries {
      lappend pins [[[lindex $entry 3] getInst] getName]/CLK
    }
    set name bank_clock_feed_$index
    incr index
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list [microns $x] [microns $y]] \
      -buffer_name $name -net_name $name
    puts "CTS $name on [lindex $key 0] beside [$driver getName] feeds [join $pins { }]"
    foreach entry $entries {
      lset entry 4 {}
      lappend fed $entry
    }
  }
  return $fed
}
