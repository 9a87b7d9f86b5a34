# SLVT SHARE
# Timing repair swaps cells to SLVT freely, and the specification limits
# SLVT to 35% of the cells. Cells whose paths have the most slack go back to
# LVT, which has the same footprint, until the share is under the target. A
# swap stays only if every path through the cell keeps the margin.
proc output_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc cap_slvt {target_pct margin} {
  set db [ord::get_db]
  set cells 0
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    incr cells
    if {$vt eq "SL"} {
      lappend candidates [list $inst [output_slack $inst]]
    }
  }
  set excess [expr {[llength $candidates] - int(floor($target_pct * $cells / 100.0))}]
  puts [format "VT SLVT %d of %d cells, %.1f%%, %d over the target of %.0f%%" [llength $candidates] $cells \
    [expr {100.0 * [llength $candidates] / $cells}] $excess $target_pct]
  set swapped 0
  set kept 0
  foreach entry [lsort -real -decreasing -index 1 $candidates] {
    if {$swapped >= $excess} {
      break
    }
    lassign $entry inst slack
    if {$slack < $margin} {
      break
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set lvt [regsub {_SL$} $master _L]
    if {[$db findMaster $lvt] eq "NULL"} {
      continue
    }
    replace_cell $name $lvt
    if {[output_slack $inst] < $margin} {
      replace_cell $name $master
      incr kept
      continue
    }
    incr swapped
  }
  set share [expr {100.0 * ([llength $candidates] - $swapped) / $cells}]
  puts [format "VT %d cells back to LVT, %d kept for timing, SLVT now %.1f%%" $swapped $kept $share]
}
