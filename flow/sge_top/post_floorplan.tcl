# After the outline: constraints checked, scan flops swapped

source $::env(FLOW_SCRIPTS)/checks.tcl
check_constraints $::env(TOP_SDC_FILE) $::env(REPORTS_DIR)/2_constraint_gaps.rpt
source $::env(TOP_SCRIPTS)/scan_swap.tcl
