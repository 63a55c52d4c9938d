# After the outline: constraints checked

source $::env(FLOW_SCRIPTS)/checks.tcl
check_constraints $::env(RESULTS_DIR)/1_synth.sdc $::env(REPORTS_DIR)/2_constraint_gaps.rpt
