# After the clock tree: port budgets and timing repair

# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that it exists.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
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
