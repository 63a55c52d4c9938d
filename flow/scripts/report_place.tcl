# Placed lane reports, DEF and netlist

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/place_timing.rpt
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Worst paths, with start, end and logic depth
set lines {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set cell [get_name [$pin instance]]
    if {$cell ne "" && [lsearch -exact $cells $cell] < 0} {
      lappend cells $cell
    }
  }
  lappend lines [format "%8.1f  %3d  %s -> %s" [get_property $path_end slack] \
    [expr {max(0, [llength $cells] - 2)}] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# Cells by type, standard cells only
set counts {}
set area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  dict incr counts [regsub {x[0-9a-z]+_ASAP7_75t_\w+$} [$master getName] {}]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set channel [open $report w]
puts $channel "worst setup slack [format %.1f [worst_slack -max]] ps, total [format %.1f [total_negative_slack -max]] ps"
puts $channel "worst hold slack [format %.1f [worst_slack -min]] ps"
puts $channel "standard cells $cells, area [format %.1f $area] um2, SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]%"
puts $channel "utilization [format %.1f [expr {100.0 * $area / ($core_area - $macro_area)}]]% of [format %.1f $core_area] um2 core less [format %.1f $macro_area] um2 of macros"
puts $channel "\n   slack  cells  start -> end"
puts $channel [join $lines \n]
puts $channel "\ncells by type"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $channel [format "%-12s %6d" $kind $count]
}
close $channel

report_design_area >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout slew cap} -digits 1 >> $report

write_def $::env(RESULTS_DIR)/3_place.def

# Netlist for the equivalence check, without the tap cells, which have no function
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/3_place.v

# Congestion, from a global route that is not kept
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt
