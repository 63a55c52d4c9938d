# Placed top: timing at the slow corner, cells, utilization, DEF

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
# Cells and areas, lanes apart
set counts {}
set cell_area 0.0
set cells 0
set lane_area 0.0
set lanes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set lane_area [expr {$lane_area + $area}]
    incr lanes
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  dict incr counts [regsub {x[0-9a-z]+_ASAP7_75t_\w+$} [$master getName] {}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set report [open $::env(REPORTS_DIR)/place_timing.rpt w]
puts $report [format "setup at the slow corner: worst %.1f ps, total %.1f ps" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts $report [format "hold, all corners: worst %.1f ps" [worst_slack -min]]
puts $report [format "standard cells %d, %.1f um2; %d lanes, %.1f um2; core %.1f um2" \
  $cells $cell_area $lanes $lane_area $core_area]
puts $report [format "utilization %.1f%% of the core less the lanes" \
  [expr {100.0 * $cell_area / ($core_area - $lane_area)}]]
puts $report "\ncells by type"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $report [format "%-12s %6d" $kind $count]
}
close $report

report_checks -path_delay max -group_path_count 5 -fields {fanout slew cap} -digits 1 \
  >> $::env(REPORTS_DIR)/place_timing.rpt

write_def $::env(RESULTS_DIR)/3_place.def
