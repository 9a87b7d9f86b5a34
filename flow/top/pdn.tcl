# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and the M5 and M6 straps feed the cells of the column and channels.
# M7 runs over everything, down to the slices' M6 pins, and carries the M8
# and M9 mesh that the bumps feed.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
# The M6 pairs are counted from the north edge, so the last one lies close
# to the token buffers under the north pins.
set m6_pitch 4.32
set m6_offset [expr {fmod($die_height - $m6_edge_offset, $m6_pitch)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -offset 2.7 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset 5.4 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset 5.4 \
  -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's default via arrays above M6 break the cut spacing of the rule
# deck, so the cuts are spread to a pitch that meets it.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
define_pdn_grid -name slices -macro -cells [list $slice_master] -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# BANKS
# The banks' supply pins run across them on M4, so short M5 straps join
# them to the M6 straps of the core grid.
define_pdn_grid -name banks -macro -cells [list $bank_master] -voltage_domains CORE \
  -halo {0.2 0.2}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# BUMP MAP
# Each rail has one bump in every cell of a lattice, the two rails offset by
# half a cell on both axes. The slices and the centre column each get a
# lattice of their own, so that bumps stand clear of the channels.
proc bump_lattice {x0 x1 y0 y1 pitch} {
  set columns [expr {max(1, round(($x1 - $x0) / $pitch))}]
  set rows [expr {max(1, round(($y1 - $y0) / $pitch))}]
  set dx [expr {($x1 - $x0) / double($columns)}]
  set dy [expr {($y1 - $y0) / double($rows)}]
  set bumps {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      lappend bumps [list VDD [expr {$x0 + ($i + 0.25) * $dx}] [expr {$y0 + ($j + 0.25) * $dy}]]
      lappend bumps [list VSS [expr {$x0 + ($i + 0.75) * $dx}] [expr {$y0 + ($j + 0.75) * $dy}]]
    }
  }
  return $bumps
}

set bumps [concat \
  [bump_lattice 0 $column_x0 0 $die_height $bump_pitch_slices] \
  [bump_lattice $column_x0 $column_x1 0 $die_height $bump_pitch_column] \
  [bump_lattice $column_x1 $die_width 0 $die_height $bump_pitch_slices]]
set bump_file [open $results_dir/bumps.csv w]
puts $bump_file "net,x_um,y_um,size_um"
foreach bump $bumps {
  lassign $bump net x y
  puts $bump_file [format "%s,%.3f,%.3f,%.1f" $net $x $y $bump_size]
}
close $bump_file
puts "POWER [expr {[llength $bumps] / 2}] bumps of $bump_size um on each rail"

# Sign-off takes feed points on the net's wires: under each bump, points
# every few microns along the M9 straps of its rail.
set m9_straps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
        dict lappend m9_straps $net [list [microns [$shape xMin]] [microns [$shape xMax]] \
          [microns [$shape yMin]] [microns [$shape yMax]]]
      }
    }
  }
}
set source_file [open $results_dir/power_sources.toml w]
foreach net {VDD VSS} {
  set points {}
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net ne $net} {
      continue
    }
    foreach strap [dict get $m9_straps $net] {
      lassign $strap x0 x1 y0 y1
      set centre [expr {($x0 + $x1) / 2}]
      if {abs($centre - $x) > $bump_size / 2} {
        continue
      }
      for {set along [expr {$y - $bump_size / 2}]} {$along <= $y + $bump_size / 2} {set along [expr {$along + $source_step}]} {
        if {$along >= $y0 && $along <= $y1} {
          lappend points [format {["M9", %.3f, %.3f]} $centre $along]
        }
      }
    }
  }
  puts $source_file "sources.$net = \[[join $points {, }]\]"
  puts "POWER [llength $points] feed points for $net"
}
close $source_file

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $results_dir/grid_$net.rpt
}
