# TOKEN INPUTS IN SLVT
# tok_data reaches the token ports' registers with an input delay
# of 500 ps at SS and 0 ps at FF, from the register nearest the mean clock
# arrival. With 5% OCV on both clock paths, a path from these pins to a
# register may take about 200 ps at SS and must take about 60 ps at FF. In
# the first routed tops at 833 ps (r19, r20) the two AO32 levels of the head
# register's load select took 93 ps at SS and 26 ps at FF in RVT, so hold
# repair filled the rest of the window at SS and stopped with hold at
# +0.2 ps at FF (release 1.2: +5.4 ps). The cells between these pins and
# their registers are therefore SLVT, whose delay falls less from FF to SS,
# and are kept from resizing, so that hold buffers get the window. Registers
# and clock gates are left as they are. tok_valid is left out: its cone holds
# the ports' ready and valid logic, which with fixed cells missed setup by
# 11.1 ps at SS (tok_valid[12] to port[12]'s tok_ready, r22).
proc slvt_input_cones {ports} {
  set db [ord::get_db]
  set swapped 0
  set cells 0
  foreach cell [get_fanout -from [get_ports $ports] -only_cells] {
    if {[get_full_name $cell] eq ""} {
      continue
    }
    set master [get_property $cell ref_name]
    if {[regexp {^(SDF|DFF|ICG|DLL)} $master] || ![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base vt]} {
      continue
    }
    incr cells
    if {$vt ne "SL"} {
      set slvt ${base}_ASAP7_75t_SL
      if {[$db findMaster $slvt] eq "NULL"} {
        error "no SLVT twin of $master for [get_full_name $cell]"
      }
      replace_cell $cell $slvt
      incr swapped
    }
    set_dont_touch $cell
  }
  if {$cells == 0} {
    error "no cell between [join $ports] and their registers"
  }
  puts "CTS $cells cells between [join $ports] and their registers, $swapped of them swapped to SLVT, all kept from resizing"
}
