# After the outline: constraints checked, scan flops swapped

source $::env(FLOW_SCRIPTS)/checks.tcl
check_constraints $::env(RESULTS_DIR)/1_synth.sdc $::env(REPORTS_DIR)/2_constraint_gaps.rpt
source $::env(TOP_SCRIPTS)/scan_swap.tcl
