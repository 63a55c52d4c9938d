# After the power grid: supplies and lanes

source $::env(FLOW_SCRIPTS)/checks.tcl
check_supplies
check_macros
