# REGISTER LEAVES
# Leaf nets reach flip-flops straight from the port's tree, with no clock gate
# and an even count of inverters on the way.
proc is_register {master} {
  return [regexp {^(SDF|DFF)} [$master getName]]
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc register_leaves {clock_net} {
  set leaves {}
  set pending [list [list $clock_net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    set registers 0
    set gates 0
    set driver NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      if {[is_register $master]} {
        incr registers
      } elseif {[is_repeater $master]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          set odd [regexp {^INV} [$master getName]]
          lappend pending [list $next [expr {$inversions + $odd}]]
        }
      } else {
        incr gates
      }
    }
    if {$registers > 0 && $gates == 0 && $inversions % 2 == 0 && $driver ne "NULL"} {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# GATED MACRO CLOCKS
# Each macro clock pin is driven by a clock gate in its SRAM wrapper. The tree
# builder would put the gates on a branch of their own, balanced coarsely
# against the registers, so their clock pins are taken off the clock before
# the tree is built and hung on the register tree after it. A gate is found
# by its path beside the macro, and the macro pin must be on its output.
proc gate_output {gate} {
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$gate getName] has no output"
}

proc take_gate_clock_pins {block clock_net masters gate_paths} {
  set taken {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set wrapper [string range [$inst getName] 0 [string last . [$inst getName]]]
    dict for {pin gate_path} $gate_paths {
      set macro_pin [$inst findITerm $pin]
      set gate [$block findInst $wrapper$gate_path]
      if {$gate eq "NULL"} {
        error "no clock gate $wrapper$gate_path for [$inst getName]/$pin"
      }
      if {[$macro_pin getNet] ne [[gate_output $gate] getNet]} {
        error "[$inst getName]/$pin is not driven by [$gate getName]"
      }
      set gate_clock [$gate findITerm CLK]
      if {[$gate_clock getNet] ne $clock_net} {
        error "[$gate getName]/CLK is not on the clock port's net"
      }
      $gate_clock disconnect
      lappend taken [list $gate_clock $macro_pin]
    }
  }
  return $taken
}

proc tree_input {driver} {
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "[$driver getName] has no clock input"
}

proc tree_driver {net} {
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    error "[$net getName] has no driving cell above it"
  }
  return [$output getInst]
}

# Every macro clock pin gets a buffer of its own just outside its pin edge,
# driven by its gate, which stands beside it. Without the gate the pin was fed
# from the net that many levels above the nearest register leaf. The gate
# takes one stage more, so it is fed from one level higher, and its buffer
# is sized later to bring the pin back to its former arrival.
proc hang_gated_macro_clocks {gated leaves buffer offset_x levels} {
  set hung {}
  foreach entry $gated {
    lassign $entry gate_clock macro_pin
    set gate [$gate_clock getInst]
    set inst [$macro_pin getInst]
    lassign [pin_centre $macro_pin] pin_x pin_y
    set best {}
    set best_distance 1e30
    foreach leaf $leaves {
      lassign $leaf net driver
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $leaf
      }
    }
    if {$best eq {}} {
      error "no register leaf for [$inst getName]"
    }
    lassign $best leaf_net driver
    set feed_sink [tree_input $driver]
    for {set level 1} {$level < $levels} {incr level} {
      set feed_sink [tree_input [tree_driver [$feed_sink getNet]]]
    }
    set gate_nets {}
    set net [$feed_sink getNet]
    while {[llength $gate_nets] < 3 && [$net getFirstOutput] ne "NULL"} {
      set net [[tree_input [tree_driver $net]] getNet]
      lappend gate_nets $net
    }
    if {$gate_nets eq {}} {
      error "no tree net above [$feed_sink getNet] for [$gate getName]"
    }
    set gate_net [lindex $gate_nets 0]
    $gate_clock connect $gate_net

    set pin_name [$inst getName]/[[$macro_pin getMTerm] getName]
    set name [string map {. _ / _} $pin_name]
    set macro_box [$inst getBBox]
    set side 1
    if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2.0} {
      set side -1
    }
    set buffer_x [expr {[microns [expr {round($pin_x)}]] + $side * $offset_x}]
    set buffer_y [microns [expr {round($pin_y)}]]
    insert_buffer -buffer_cell $buffer -load_pins [list $pin_name] -location [list $buffer_x $buffer_y] \
      -buffer_name $name -net_name $name
    set gate_x [expr {$buffer_x + $side * 2.0}]
    $gate setLocation [dbu $gate_x] [dbu $buffer_y]
    $gate setPlacementStatus PLACED

    set pin_buffer [[[$macro_pin getNet] getFirstOutput] getInst]
    set feed_pin [[$feed_sink getInst] getName]/[[$feed_sink getMTerm] getName]
    lappend hung [list [$pin_buffer getName] $pin_name $feed_pin $gate_clock [lrange $gate_nets 1 end] {}]
    puts [format "CTS %s gated by %s on %s, beside leaf %s, %.1f um from its driver" $pin_name \
      [$gate getName] [$gate_net getName] [$leaf_net getName] [microns [expr {round($best_distance)}]]]
  }
  return $hung
}

# Each macro buffer is sized so that its pin is clocked as it was before the
# gate: at the arrival of its old feed net plus one buffer stage into the
# pin. Every candidate is tried on all pins at once, since the pins are far
# apart, and each pin keeps the one nearest its target. A pin that is still
# later than the tolerance with its fastest buffer has its gate moved one
# level further up, at most twice, and back where that overshoots further.
proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc size_macro_clock_buffers {hung candidates tolerance} {
  estimate_parasitics -placement
  set targets {}
  foreach entry $hung {
    lassign $entry buffer pin feed_pin
    set stage [expr {[clock_arrival $pin] - [clock_arrival $buffer/A]}]
    dict set targets $buffer [expr {[clock_arrival $feed_pin] + $stage}]
  }

  set pending $hung
  while {$pending ne {}} {
    set arrivals {}
    foreach cell $candidates {
      foreach entry $pending {
        replace_cell [get_cells [lindex $entry 0]] $cell
      }
      estimate_parasitics -placement
      foreach entry $pending {
        lassign $entry buffer pin
        dict set arrivals $buffer $cell [clock_arrival $pin]
      }
    }

    set late {}
    foreach entry $pending {
      lassign $entry buffer pin feed_pin gate_clock higher_nets before
      set target [dict get $targets $buffer]
      set best_cell {}
      set best_error 1e30
      foreach cell $candidates {
        set error [expr {[dict get $arrivals $buffer $cell] - $target}]
        if {abs($error) < abs($best_error)} {
          set best_error $error
          set best_cell $cell
        }
      }
      # A move that overshoots further than the pin was late goes back.
      if {$before ne {}} {
        lassign $before lower_net lower_cell lower_error
        if {abs($lower_error) < abs($best_error)} {
          $gate_clock disconnect
          $gate_clock connect $lower_net
          set best_cell $lower_cell
          set best_error $lower_error
          set higher_nets {}
          puts [format "CTS %s gate back on %s" $pin [$lower_net getName]]
        }
      }
      replace_cell [get_cells $buffer] $best_cell
      if {$best_error > $tolerance && $higher_nets ne {}} {
        set lower_net [$gate_clock getNet]
        set higher_nets [lassign $higher_nets net]
        $gate_clock disconnect
        $gate_clock connect $net
        puts [format "CTS %s %.1f ps late with %s, its gate moves up to %s" $pin $best_error $best_cell [$net getName]]
        lappend late [list $buffer $pin $feed_pin $gate_clock $higher_nets [list $lower_net $best_cell $best_error]]
        continue
      }
      puts [format "CTS %s buffer %s, target %.1f, arrival %.1f" $pin $best_cell $target [expr {$target + $best_error}]]
    }
    set pending $late
  }
  estimate_parasitics -placement
}
