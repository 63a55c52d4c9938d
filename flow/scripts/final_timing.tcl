# Final timing at both corners, with the extracted parasitics

# The flow reads the SPEF once, which left the fast corner's hold a few ps
# away from sign-off, so each corner reads it again.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

set report $::env(REPORTS_DIR)/6_final_timing.rpt
set channel [open $report w]
foreach corner {slow fast} {
  foreach side {max min} {
    set worst [lindex [find_timing_paths -corner $corner -path_delay $side -group_path_count 1] 0]
    set slack [expr {$worst eq "" ? "none" : [format %.1f [get_property $worst slack]]}]
    puts $channel "$corner [expr {$side eq {max} ? {setup} : {hold}}] worst slack $slack ps"
  }
}

# Standard cells, as placed
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set area 0.0
set macro_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $channel [format "standard cells %d, area %.1f um2, SLVT %.1f%%, utilization %.1f%%" $cells $area \
  [expr {100.0 * $slvt / $cells}] [expr {100.0 * $area / ($core_area - $macro_area)}]]
close $channel

foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -digits 1 >> $report
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 >> $report
}
report_clock_skew -digits 1 >> $report
puts [exec head -n 3 $report]
