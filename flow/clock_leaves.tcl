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

# MACRO CLOCK PINS
# The tree builder would put macros on a branch of their own, balanced
# coarsely against the registers. Their clock pins are taken off the clock
# before the tree is built and hung on the register tree after it.
proc take_macro_clock_pins {block clock_net masters pins} {
  set taken {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne $clock_net} {
        error "[$inst getName]/$pin is not on the clock port's net"
      }
      $iterm disconnect
      lappend taken $iterm
    }
  }
  return $taken
}

# Every macro clock pin (25 fF) gets a buffer of its own just outside its
# pin edge, fed
# from the net ahead of the nearest register leaf, so that it sees the delay
# of one leaf buffer as the registers do. With more levels, the pin is fed
# from that many buffers further up the tree, and so is clocked earlier.
proc hang_macro_clock_pins {macro_pins leaves buffer offset_x {levels 1}} {
  foreach iterm $macro_pins {
    set inst [$iterm getInst]
    lassign [pin_centre $iterm] pin_x pin_y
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
    for {set level 0} {$level < $levels} {incr level} {
      set feed_net NULL
      foreach driver_pin [$driver getITerms] {
        if {[$driver_pin isInputSignal]} {
          set feed_net [$driver_pin getNet]
        }
      }
      if {$level + 1 < $levels} {
        set driver [[$feed_net getFirstOutput] getInst]
      }
    }
    $iterm connect $feed_net
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    set name [string map {. _ / _} $pin_name]
    set macro_box [$inst getBBox]
    if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2.0} {
      set offset_x [expr {-$offset_x}]
    }
    set location [list [expr {[microns [expr {round($pin_x)}]] + $offset_x}] [microns [expr {round($pin_y)}]]]
    insert_buffer -buffer_cell $buffer -load_pins [list $pin_name] -location $location \
      -buffer_name $name -net_name $name
    puts [format "CTS %s beside leaf %s, fed from %s, %.1f um from its driver" $pin_name \
      [$leaf_net getName] [$feed_net getName] [microns [expr {round($best_distance)}]]]
  }
}
