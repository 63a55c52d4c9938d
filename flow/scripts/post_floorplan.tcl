# Constraint checks and scan flop swap after the outline

source $::env(FLOW_SCRIPTS)/checks.tcl
check_constraints $::env(RESULTS_DIR)/1_2_yosys.sdc $::env(REPORTS_DIR)/2_constraint_gaps.rpt
source $::env(FLOW_SCRIPTS)/scan_swap.tcl
