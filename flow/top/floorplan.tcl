set stage_dir [file dirname [file normalize [info script]]]
source $stage_dir/../common.tcl
source $stage_dir/settings.tcl
if {[info exists ::env(TOP_BANK_ARRANGEMENT)] && $::env(TOP_BANK_ARRANGEMENT) ne ""} {
  set bank_arrangement $::env(TOP_BANK_ARRANGEMENT)
}

# DESIGN
read_kit_lefs
read_lef $::env(SLICE_LEF)
read_kit_libs slow
read_liberty $::env(SLICE_LIB)
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC) func

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

# MACROS BY MASTER
set slices {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $slice_master} {
    lappend slices [$inst getName]
  } elseif {$master eq $bank_master} {
    lappend banks [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
set banks [lsort -dictionary $banks]
if {[llength $slices] != 4 || [llength $banks] != 16} {
  error "expected 4 slices and 16 banks, found [llength $slices] and [llength $banks]"
}
foreach name $slices {
  if {![dict exists $slice_sites $name]} {
    error "slice instance $name has no site in settings.tcl"
  }
}

# OUTLINE FROM THE SLICE ABSTRACT
set slice_width [microns [[$db findMaster $slice_master] getWidth]]
set slice_height [microns [[$db findMaster $slice_master] getHeight]]
set bank_width [microns [[$db findMaster $bank_master] getWidth]]
set bank_height [microns [[$db findMaster $bank_master] getHeight]]
foreach lib [$db getLibs] {
  if {[set core_site [$lib findSite $site_name]] ne "NULL"} {
    break
  }
}
set row_height [microns [$core_site getHeight]]

# The die height is rounded up to whole rows, so the width is an exact number
# of sites. The northern slices then step down if the channel came out wide.
set die_height_plan [expr {2 * $slice_height + $slice_channel + $south_strip}]
set die_height [expr {ceil($die_height_plan / $row_height - 1e-9) * $row_height}]
set die_width [expr {$aspect_ratio * $die_height}]
set column_width [expr {$die_width - 2 * $slice_width}]
puts [format "FLOORPLAN slice %.3f x %.3f um, bank %.3f x %.3f um" \
  $slice_width $slice_height $bank_width $bank_height]
puts [format "FLOORPLAN die height 2 x %.3f + %.1f + %.1f = %.3f, rounded to rows %.3f um" \
  $slice_height $slice_channel $south_strip $die_height_plan $die_height]
puts [format "FLOORPLAN die %.3f x %.3f um, centre column %.3f um" \
  $die_width $die_height $column_width]
if {$column_width < 4 * $bank_width + 2 * $bank_clearance} {
  error "centre column of $column_width um cannot take the banks"
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# SLICES
proc inst_box {block name} {
  set box [[$block findInst $name] getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# place_macro moves a block to the nearest position that puts its pins on the
# top's tracks. This steps the target inwards until that position lies in
# the die, and returns the box.
proc place_inside {block name x y orient step_x step_y} {
  global die_width die_height
  for {set attempt 0} {$attempt < 20} {incr attempt} {
    [$block findInst $name] setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    lassign [inst_box $block $name] x0 y0 x1 y1
    if {$x0 >= 0 && $y0 >= 0 && $x1 <= $die_width && $y1 <= $die_height} {
      return [list $x0 $y0 $x1 $y1]
    }
    set x [expr {$x + $step_x}]
    set y [expr {$y + $step_y}]
  }
  error "$name finds no place on track inside the die"
}

set snap_step 0.024
foreach name $slices {
  lassign [dict get $slice_sites $name] row side orient
  if {$side eq "west"} {
    set x 0
    set step_x $snap_step
  } else {
    set x [expr {$die_width - $slice_width}]
    set step_x -$snap_step
  }
  if {$row eq "north"} {
    set y [expr {$die_height - $slice_height}]
    set step_y -$snap_step
  } else {
    set y $south_strip
    set step_y $snap_step
  }
  dict set slice_box $row $side [place_inside $block $name $x $y $orient $step_x $step_y]
  dict set slice_name $row $side $name
}

foreach side {west east} {
  set name [dict get $slice_name north $side]
  set orient [lindex [dict get $slice_sites $name] 2]
  lassign [dict get $slice_box north $side] x y
  set south_top [lindex [dict get $slice_box south $side] 3]
  while {[lindex [dict get $slice_box north $side] 1] - $south_top > $slice_channel + 1e-6} {
    set y [expr {$y - $snap_step}]
    [$block findInst $name] setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    dict set slice_box north $side [inst_box $block $name]
  }
}

set column_x0 [lindex [dict get $slice_box north west] 2]
set column_x1 [lindex [dict get $slice_box north east] 0]
set west_channel [expr {[lindex [dict get $slice_box north west] 1] - [lindex [dict get $slice_box south west] 3]}]
set east_channel [expr {[lindex [dict get $slice_box north east] 1] - [lindex [dict get $slice_box south east] 3]}]
set strip [expr {min([lindex [dict get $slice_box south west] 1], [lindex [dict get $slice_box south east] 1])}]
puts [format "FLOORPLAN channels west %.3f east %.3f, south strip %.3f, column x %.3f to %.3f um" \
  $west_channel $east_channel $strip $column_x0 $column_x1]
foreach value [list $west_channel $east_channel $strip] {
  if {$value > $channel_limit} {
    error "a channel or strip of $value um is wider than $channel_limit um"
  }
}

# BANKS
set band_x0 [expr {$column_x0 + $bank_clearance}]
set band_x1 [expr {$column_x1 - $bank_clearance}]
set band_y0 [expr {$strip + $bank_south_margin}]
set band_y1 [expr {$die_height - $bank_north_margin}]
source $stage_dir/banks_$bank_arrangement.tcl
if {[llength $bank_slots] != [llength $banks]} {
  error "arrangement $bank_arrangement gives [llength $bank_slots] places for [llength $banks] banks"
}
# The banks' M4 pins are reached through vias to M5. Where an edge of pins
# stood off the M5 grid in the wrong sense, those vias stood against the
# macro's own supply bars (some 400 spacing and short violations along one
# column), so each pin edge is moved to the position on the M5 grid that
# routed clean: on a track for pins on the right, halfway between two for
# pins on the left.
set pin_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $bank_access_layer]] getGridX]
set track_pitch [expr {[lindex $pin_tracks 1] - [lindex $pin_tracks 0]}]
foreach name $banks slot $bank_slots {
  lassign $slot x y orient
  if {$orient eq "MY"} {
    set edge [dbu [expr {$x + $bank_width}]]
    set shift 0
  } else {
    set edge [dbu $x]
    set shift [expr {$track_pitch / 2}]
  }
  set nearest [lindex $pin_tracks 0]
  foreach track $pin_tracks {
    if {abs($track + $shift - $edge) < abs($nearest + $shift - $edge)} {
      set nearest $track
    }
  }
  set x [expr {$x + [microns [expr {$nearest + $shift - $edge}]]}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}
puts "FLOORPLAN banks in arrangement $bank_arrangement"

# KEEP-OUTS
set halo [dbu $macro_halo]
foreach name [concat $slices $banks] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# The east channel and the south strip carry only the northern issue nets and
# the clock trunk, so the placer may leave only buffers there. The west
# channel stays open for the command link's registers, which belong near
# its pins at the mouth.
set west_x1 [lindex [dict get $slice_box south west] 2]
set east_x0 [lindex [dict get $slice_box south east] 0]
set channel_y0 [lindex [dict get $slice_box south east] 3]
set channel_y1 [lindex [dict get $slice_box north east] 1]
create_blockage -soft -region [list $east_x0 $channel_y0 $die_width $channel_y1]
create_blockage -soft -region [list 0 0 $west_x1 $strip]
create_blockage -soft -region [list $east_x0 0 $die_width $strip]

# The clock trunk turns north from the strip on the column's centre line and
# rises to the die centre, where the branches to the slices start. A lane
# along that line is kept for its buffers.
set trunk_x [expr {($column_x0 + $column_x1) / 2}]
create_blockage -soft -region [list [expr {$trunk_x - $trunk_lane / 2}] $strip \
  [expr {$trunk_x + $trunk_lane / 2}] [expr {$die_height / 2}]]

# ROWS AND TAPS
# The north pins on M5 stop the M5 straps about 1.5 um short of the edge, so
# cells in the last rows of the column would hang on long rails. Those rows
# are removed.
foreach row [$block getRows] {
  if {[microns [lindex [$row getOrigin] 1]] + $row_height > $die_height - $north_keepout} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN FLIP-FLOPS
source $stage_dir/../scan/swap.tcl

# PINS AND GRID
source $stage_dir/pins.tcl
source $stage_dir/pdn.tcl

save_stage 2_floorplan
