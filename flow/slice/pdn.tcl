# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows. M5 straps feed them, and the M6 straps
# above are the slice's supply pins, which the top's M7 straps cross.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_stripe_width -spacing $m5_stripe_spacing \
  -pitch $stripe_pitch -offset [expr {$stripe_pitch / 2.0}]

# The macro grid's halo cuts the straps beside the backlog block, and the
# rails there would hang from one strap. One more pair stands just clear of
# the halo. The macros' clock buffers are placed in a cluster against the
# halo, so a second pair stands half a pitch further east.
set core_x0 [microns [[[ord::get_db_block] getCoreArea] xMin]]
set halo_strap_offset [expr {$block_right + $macro_halo_x + $m5_halo_clearance - $core_x0}]
foreach offset [list $halo_strap_offset [expr {$halo_strap_offset + $stripe_pitch / 2.0}]] {
  add_pdn_stripe -grid core -layer M5 -width $m5_stripe_width -spacing $m5_stripe_spacing \
    -pitch $stripe_pitch -offset $offset -number_of_straps 1
}
add_pdn_stripe -grid core -layer M6 -width $m6_stripe_width -spacing $m6_stripe_spacing \
  -pitch $stripe_pitch -offset [expr {$stripe_pitch / 2.0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macros' supply pins are M4 bars. The core pitch gives each macro only
# two M5 straps of a net, so the macro grid lays six pairs of its own, wider
# and closer, and ties them to the M6 straps above. The last pair stops
# 0.3 um short of the east edge, where the signal pins are, because the
# mirrored slices have no M7 feed over the outer column and its current runs
# east on M6.
define_pdn_grid -name backlog -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_grid_halo_y $macro_halo_x $macro_grid_halo_y]
add_pdn_stripe -grid backlog -layer M5 -width $macro_m5_width -spacing $macro_m5_spacing \
  -pitch $macro_m5_pitch -offset $macro_m5_offset -number_of_straps $macro_m5_pairs
add_pdn_connect -grid backlog -layers {M4 M5} -max_rows 1
add_pdn_connect -grid backlog -layers {M5 M6}

pdngen

# The macros' M4 bars are 0.096 um tall, which the deck's width table does not
# allow (M4.W.3: no even multiple of the minimum width). pdngen sizes the M4
# part of each M4-M5 via to the whole bar, so in a GDS where the macro is a
# black box that part stands alone at 0.096 um. With no enclosure in y, as the
# via rule itself gives, it is one cut high (0.024 um), inside the bar.
foreach via [[ord::get_db_block] getVias] {
  if {![$via hasParams]} {
    continue
  }
  set rule [$via getViaGenerateRule]
  if {$rule eq "NULL" || [$rule getName] ne "M5_M4widePWR0p864"} {
    continue
  }
  set params [$via getViaParams]
  $params setYBottomEnclosure 0
  $via setViaParams $params
}
