# Pins and checks after the power grid

source $::env(FLOW_SCRIPTS)/pins.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
check_supplies
check_macros
