set stage_dir [file dirname [file normalize [info script]]]
source $stage_dir/../common.tcl
source $stage_dir/settings.tcl

read_kit_lefs
read_kit_libs slow
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC) func

set db [ord::get_db]
set block [ord::get_db_block]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# OUTLINE
# Cells count at their scan size, since every flip-flop takes its scan twin
# before placement.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx([0-9])_(.*)$} [$master getName] -> size suffix]} {
    incr flop_count
    set twin [$db findMaster SDFHx${size}_$suffix]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
  }
}

# Taps stand in a checkerboard, one every two tap distances in each row, with
# an end cap at both ends of every row.
set tap [$db findMaster $tap_master]
set tap_area_each [master_area $tap]
set row_height [microns [$tap getHeight]]
set site_width [microns [[$tap getSite] getWidth]]
set tap_area 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set total_area [expr {$cell_area + $scan_growth + $tap_area + $macro_area}]
  set core_area [expr {$total_area / $core_utilization}]
  set core_height [expr {sqrt($core_area / $aspect_ratio)}]
  set core_width [expr {$core_area / $core_height}]
  set rows [expr {int($core_height / $row_height)}]
  set tap_area [expr {$rows * (ceil($core_width / (2.0 * $tap_distance)) + 2) * $tap_area_each}]
}

set die_width [snap [expr {$core_width + 2 * $core_margin}] $die_width_step]
set die_height [snap [expr {$core_height + 2 * $core_margin}] $die_height_step]
puts [format "OUTLINE derived die %.3f x %.3f um" $die_width $die_height]

# The outline was frozen with the RTL, and the top's floorplan and the
# specification's area goal count on it. The derivation above only reports
# what the netlist would ask for: release 1.1's clock gates add 64 um2 of
# cells, which the derivation would round up to one more width step.
lassign $die_outline die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "OUTLINE frozen die %.3f x %.3f um, %.1f%% of the core for cells, taps and macros" \
  $die_width $die_height [expr {100.0 * $total_area / ($core_width * $core_height)}]]
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]

puts [format "OUTLINE cells %.1f um2 in %d instances" $cell_area [llength [$block getInsts]]]
puts [format "OUTLINE scan growth %.1f um2 over %d flip-flops" $scan_growth $flop_count]
puts [format "OUTLINE taps about %.1f um2, macros %.1f um2" $tap_area $macro_area]
puts [format "OUTLINE core %.0f um2 = %.0f um2 / %.2f" $core_area $total_area $core_utilization]
puts [format "OUTLINE core %.2f x %.2f um at %.2f to 1" $core_width $core_height $aspect_ratio]
puts [format "OUTLINE die %.3f x %.3f um with %.2f um margins" $die_width $die_height $core_margin]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$core_margin $core_margin $core_right $core_top" \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# The four backlog macros form two columns of two against the outer (west)
# core edge. A pair shares its read address and takes one row of the block,
# the first of the two by name in the outer column. Both columns face their
# pins east, toward the window.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
if {[llength $macros] != 4} {
  error "expected four $macro_master instances, found [llength $macros]"
}

set pairs [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set address_net [[$inst findITerm "raddr_in\[0\]"] getNet]
  dict lappend pairs [$address_net getName] $inst
}
if {[dict size $pairs] != 2} {
  error "the backlog macros do not form two pairs on shared read addresses"
}

set macro_master_db [$db findMaster $macro_master]
set macro_width [microns [$macro_master_db getWidth]]
set macro_height [microns [$macro_master_db getHeight]]
set block_height [expr {2 * $macro_height + $macro_row_gap}]
set outer_x $core_margin
set inner_x [snap_up [expr {$outer_x + $macro_width + $macro_column_gap}] $site_width]
set south_y [snap [expr {$die_height / 2.0 - $block_height / 2.0}] $macro_grid_y]
set row_y [list $south_y [expr {$south_y + $macro_height + $macro_row_gap}]]

set row 0
foreach address [dict keys $pairs] {
  set pair [dict get $pairs $address]
  if {[llength $pair] != 2} {
    error "read address $address serves [llength $pair] macros"
  }
  set y [lindex $row_y $row]
  foreach inst $pair x [list $outer_x $inner_x] {
    set location [list [format %.3f $x] [format %.3f $y]]
    place_macro -macro_name [$inst getName] -location $location -orientation MY -exact
    $inst setPlacementStatus FIRM
    puts "MACRO [$inst getName] at $location MY"
  }
  incr row
}
set block_right [expr {$inner_x + $macro_width}]
set block_top [expr {[lindex $row_y 1] + $macro_height}]

# ROWS AND TAPS
# The halos cut the rows out of the column gap and keep a pin-access margin
# east of the inner column.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# The column gap is kept free for the outer column's escape to M5 and M6.
create_blockage -region [list [expr {$outer_x + $macro_width}] $south_y $inner_x $block_top]

# POWER GRID
source $stage_dir/pdn.tcl

# PINS
source $stage_dir/pins.tcl

# SCAN FLIP-FLOPS
source $stage_dir/../scan/swap.tcl

# UTILIZATION
set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
}
set core [$block getCoreArea]
set core_area_placed [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts "UTILIZATION [format %.1f [expr {100.0 * $placed_area / $core_area_placed}]]% of the core, scan flip-flops and taps included"

save_stage 2_floorplan
