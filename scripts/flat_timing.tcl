# Flat timing of the top with every lane linked in, at one corner

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat-timing: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

proc input_file {name} {
  set files [input $name]
  foreach file $files {
    if {![file readable $file]} {
      puts "flat-timing: FAIL, $name: $file is missing"
      exit 1
    }
  }
  return $files
}

set corner [input FLAT_CORNER]
set report_file [input FLAT_REPORT]
set liberty [input_file FLAT_LIBERTY]
set top_netlist [input_file FLAT_TOP_NETLIST]
set lane_netlist [input_file FLAT_LANE_NETLIST]
set sdc [input_file FLAT_SDC]

# Parasitics may be left out only by name, for a trial on placed netlists.
set wires [expr {[info exists ::env(FLAT_WIRES)] ? $::env(FLAT_WIRES) : "spef"}]
if {$wires eq "spef"} {
  set top_spef [input_file FLAT_TOP_SPEF]
  set lane_spef [input_file FLAT_LANE_SPEF]
} elseif {$wires ne "ideal"} {
  puts "flat-timing: FAIL, FLAT_WIRES is spef or ideal, not $wires"
  exit 1
}

# Libraries and netlists
# Standard cells come first, because the first library read sets the time unit (ps).
foreach file $liberty {
  read_liberty $file
}
read_verilog $lane_netlist
read_verilog $top_netlist
link_design sge_top

set lanes [get_cells -filter "ref_name == sge_lane" *]
if {[llength $lanes] == 0} {
  puts "flat-timing: FAIL, no sge_lane instance in the linked top"
  exit 1
}

# Parasitics
if {$wires eq "spef"} {
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $lane_spef
  }
  read_spef $top_spef
}

# Constraints
# The routed clock trees are timed as built. A trial on placed netlists keeps the
# clocks ideal, because no tree exists yet. With a tree, the port budgets count from
# its mean arrival, as sign-off takes them.
# The top's sign-off times the lanes by their views, so its mean arrival is taken
# over the top's own registers. The lanes' clock pins are held at 0 while the
# constraints are read, so that the lanes' flops drop out of that mean here too.
set lane_clocks [get_pins -of_objects $lanes -filter "name == clk"]
if {[llength $lane_clocks] != [llength $lanes]} {
  puts "flat-timing: FAIL, [llength $lane_clocks] clk pins on [llength $lanes] lanes"
  exit 1
}
if {$wires eq "spef"} {
  set ::clock_tree_built 1
  set_case_analysis 0 $lane_clocks
}
read_sdc $sdc
if {$wires eq "spef"} {
  unset_case_analysis $lane_clocks
  set_propagated_clock [all_clocks]
}

# Boundary pins of every lane, clock pins left out
set lane_outputs {}
set lane_inputs {}
foreach lane $lanes {
  foreach pin [get_pins -of_objects $lane] {
    if {[get_property $pin direction] eq "output"} {
      lappend lane_outputs $pin
    } elseif {![regexp {/clk$} [get_full_name $pin]]} {
      lappend lane_inputs $pin
    }
  }
}

proc slack_summary {label delay args} {
  set ends [find_timing_paths {*}$args -path_delay $delay \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  set total 0.0
  set count 0
  foreach path $ends {
    set slack [get_property $path slack]
    if {$slack eq "INF" || $slack eq "-INF"} {
      continue
    }
    incr count
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  if {$count == 0} {
    puts "flat-timing: FAIL, no timed $label path"
    return 0
  }
  return [format "%-22s wns %9.1f ps  tns %11.1f ps  endpoints %d" $label $worst $total $count]
}

# Report
# Every group must meet: a negative worst slack in any of them fails the check.
# Hold across the lane boundary keeps 6 ps in hand, the most that flat timing has been
# seen to lose against a block timed alone.
set registers [all_registers]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set lines [list "corner $corner, [llength $lanes] lanes, wires $wires"]
set missed {}
foreach {label delay bound options} [list \
    "setup lane to top" max 0 [list -through $lane_outputs -to $registers] \
    "setup top to lane" max 0 [list -through $lane_inputs -from $registers] \
    "hold lane to top" min 6 [list -through $lane_outputs -to $registers] \
    "hold top to lane" min 6 [list -through $lane_inputs -from $registers] \
    "setup all registers" max 0 [list -from $registers -to $registers] \
    "hold all registers" min 0 [list -from $registers -to $registers] \
    "setup from inputs" max 0 [list -from $inputs] \
    "setup to outputs" max 0 [list -to $outputs] \
    "hold from inputs" min 0 [list -from $inputs] \
    "hold to outputs" min 0 [list -to $outputs]] {
  set line [slack_summary $label $delay {*}$options]
  if {$line eq "0"} {
    exit 1
  }
  lappend lines "$line  at least $bound"
  if {[lindex $line end-6] < $bound} {
    lappend missed $label
  }
}
if {[llength $missed]} {
  lappend lines "FAIL at $corner: [join $missed {, }]"
} else {
  lappend lines "PASS at $corner"
}

set out [open $report_file w]
foreach line $lines {
  puts $out $line
  puts "flat-timing: $line"
}
puts $out ""
report_checks -through $lane_outputs -path_delay max -format full_clock_expanded > $report_file.paths
report_checks -through $lane_inputs -path_delay min -format full_clock_expanded >> $report_file.paths
report_checks -from $inputs -path_delay min_max -group_path_count 5 -format full_clock_expanded >> $report_file.paths
report_checks -to $outputs -path_delay min_max -group_path_count 5 -format full_clock_expanded >> $report_file.paths
close $out
if {[llength $missed]} {
  exit 1
}
