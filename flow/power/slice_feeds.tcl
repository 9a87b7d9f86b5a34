set stage_dir [file dirname [file normalize [info script]]]
source $stage_dir/../kit.tcl
source $stage_dir/../top/settings.tcl

set drop_dir $::env(DROP_DIR)
file mkdir $drop_dir
foreach old_file [glob -nocomplain $drop_dir/feeds_*.loc $drop_dir/feeds.rpt] {
  file delete $old_file
}
read_db $::env(TOP_DROP_DB)
set block [ord::get_db_block]

# M6 TO M7 VIAS
# Each slice is fed where the top's M7 straps cross its M6 pins. The cuts
# that the top's grid really placed are taken, so a via row left out there
# shows up as a missing feed in the slice's run.
set vias [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} {
        continue
      }
      dict lappend vias $net [list [expr {([$shape xMin] + [$shape xMax]) / 2}] \
        [expr {([$shape yMin] + [$shape yMax]) / 2}] \
        [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]]
    }
  }
}

# FEED POINTS IN SLICE COORDINATES
# Slices of one orientation sit on the same strap pattern, so one map serves
# each orientation. A slice that disagrees with the first of its orientation
# stops the run.
set feeds [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  foreach net {VDD VSS} {
    set points {}
    foreach via [dict get $vias $net] {
      lassign $via x y size
      if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
        continue
      }
      switch $orient {
        R0 { set local_x [expr {$x - [$box xMin]}]; set local_y [expr {$y - [$box yMin]}] }
        MY { set local_x [expr {[$box xMax] - $x}]; set local_y [expr {$y - [$box yMin]}] }
        MX { set local_x [expr {$x - [$box xMin]}]; set local_y [expr {[$box yMax] - $y}] }
        R180 { set local_x [expr {[$box xMax] - $x}]; set local_y [expr {[$box yMax] - $y}] }
        default { error "slice [$inst getName] has orientation $orient, which the feed map does not handle" }
      }
      lappend points [format "%.3f, %.3f, %.3f" [ord::dbu_to_microns $local_x] \
        [ord::dbu_to_microns $local_y] [ord::dbu_to_microns $size]]
    }
    set points [lsort -unique $points]
    if {[llength $points] == 0} {
      error "slice [$inst getName] has no M6 to M7 via on $net"
    }
    puts "FEEDS [$inst getName] $orient $net [llength $points] vias"
    if {[dict exists $feeds $orient $net] && [dict get $feeds $orient $net] ne $points} {
      error "slice [$inst getName] is fed at other points than the first $orient slice"
    }
    dict set feeds $orient $net $points
  }
}
if {[dict size $feeds] == 0} {
  error "no $slice_master instance in $::env(TOP_DROP_DB)"
}

set report [open $drop_dir/feeds.rpt w]
foreach orient [dict keys $feeds] {
  foreach {net volts} [list VDD $supply_voltage VSS 0] {
    set feed_file [open $drop_dir/feeds_${orient}_$net.loc w]
    foreach point [dict get $feeds $orient $net] {
      puts $feed_file "$point, $volts"
    }
    close $feed_file
    puts $report "feeds map=$orient net=$net vias=[llength [dict get $feeds $orient $net]]"
  }
}
close $report
