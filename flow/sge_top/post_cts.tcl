# After the clock tree: port budgets and timing repair

# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that it exists.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# Port buffers
# Timing-driven placement took the buffer off out_tready in the coalesce
# revision, and the sign-off wants a buffer at every port that switches. A
# data port whose net reaches logic directly gets its buffer back here.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in {clk pclk}} {
    continue
  }
  set bare {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![$master isBlock]} {
      lappend bare [get_pins [string map {\[ \\[ \] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $bare] && [$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -load_pins $bare -buffer_name port_buffer -net_name port_buffer
    puts "post_cts: [$bterm getName] buffered again"
  } elseif {[llength $bare]} {
    error "post_cts: output [$bterm getName] is driven without a buffer"
  }
}

# Lane clock pins
# The tree balances each lane's flops with the top's. At FF the lanes' output
# flops then reach the gather's entry bits too early, and hold repair put about
# 11,000 buffers there, while setup across the boundary keeps over 60 ps at SS.
# Two buffers in front of each lane's clock pin move the lanes' clock later.
foreach lane [get_cells -filter "ref_name == sge_lane" *] {
  set clock_pin [get_pins [get_full_name $lane]/clk]
  foreach stage {0 1} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $clock_pin \
      -buffer_name lane_clock_delay -net_name lane_clock_delay
  }
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# test_mode is constant in both modes, so no later repair touches its nets,
# but sign-off still holds them to the slew limit. They are repaired here with
# the case analysis lifted, and with margin, because their routed wires came
# out up to 50% slower than this estimate.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1

# Latency at the top's registers and, through the views' clock tree paths,
# at the lanes' flops
report_clock_latency -include_internal_latency -digits 1 > $::env(REPORTS_DIR)/4_clock_latency.rpt
