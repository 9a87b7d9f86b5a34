# PLATFORM
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# THRESHOLD VOLTAGES
# LVT comes first and gives the flip-flops and clock gates' neighbours. RVT is
# read for the wrapper's clock gate and the port driver, which name RVT cells.
# SLVT is read for layout only, so that timing repair can swap the cells of a
# failing path, and synthesis leaves it alone (the SLVT share has a limit of
# 35% of the cells).
if {[info exists ::env(VT_LIST)]} {
  set vt_list $::env(VT_LIST)
} else {
  set vt_list {L R SL}
}

# LIBERTY BY CORNER
set corner_tags {slow SS typical TT fast FF}

proc kit_cell_libs {corner} {
  global lib_dir vt_list corner_tags
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach vt $vt_list {
    set vt_name [dict get {L LVT R RVT SL SLVT} $vt]
    foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt_name}_${tag}_nldm_$release.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt_name}_${tag}_nldm_220123.lib
  }
  return $files
}

# The register-file macro has a typical view only, and it serves every corner.
set macro_master fakeregfile_128x64
set macro_lib $lib_dir/$macro_master.lib
set macro_lef $lef_dir/$macro_master.lef

# LEF
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# CELL CHOICE
# Plain flip-flops are limited to the DFFHQN sizes, whose scan twins (SDFH)
# take the same pins. Scan cells come only from the flow, and clock gates only
# from the RTL, since synthesis infers none.
set dont_use_synth {
  *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *_ASAP7_75t_SL
}
set dont_use_layout {
  *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*
}
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_driver BUFx4_ASAP7_75t_R
