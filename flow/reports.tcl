# STAGE REPORTS
# Setup and hold at each loaded corner, the clock's latency and skew, area and
# the share of SLVT cells, into reports/STAGE_*.rpt and the log.
proc report_corners {stage} {
  global results_dir
  set reports_dir $results_dir/reports
  file mkdir $reports_dir
  set summary [open $reports_dir/${stage}_summary.rpt w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {check side} {setup max hold min} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
      set line [format "%s %s %s WNS %.1f ps TNS %.1f ps" $stage $corner $check $worst $total]
      puts $summary $line
      puts $line
    }
  }
  close $summary

  foreach scene [sta::scenes] {
    set corner [$scene name]
    report_clock_latency -corner $corner -digits 1 > $reports_dir/${stage}_latency_$corner.rpt
    report_clock_skew -setup -corner $corner -digits 1 > $reports_dir/${stage}_skew_$corner.rpt
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} \
      -digits 1 > $reports_dir/${stage}_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} \
      -digits 1 > $reports_dir/${stage}_hold_$corner.rpt
    puts "$stage $corner clock:"
    report_clock_latency -corner $corner -digits 1
    report_clock_skew -setup -corner $corner -digits 1
  }
  report_design_area > $reports_dir/${stage}_area.rpt
  report_design_area

  # Fill, taps and macros are left out of the threshold count.
  set cells 0
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    dict incr counts $vt
  }
  set vt_file [open $reports_dir/${stage}_vt.rpt w]
  foreach vt {L R SL} {
    set line [format "%s %sVT %d of %d cells, %.1f%%" $stage $vt [dict get $counts $vt] $cells \
      [expr {100.0 * [dict get $counts $vt] / $cells}]]
    puts $vt_file $line
    puts $line
  }
  close $vt_file
}
