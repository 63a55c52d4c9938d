# Checks after detailed placement

source $::env(FLOW_SCRIPTS)/checks.tcl
check_constraints $::env(RESULTS_DIR)/1_2_yosys.sdc $::env(REPORTS_DIR)/3_constraint_gaps.rpt
check_macros

# Cells added by repair join the supplies here.
global_connect
check_supplies

set faults [check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_placement_faults.rpt]
if {[string is integer -strict $faults] && $faults > 0} {
  error "placement: $faults faults, see 3_placement_faults.rpt"
}
