# Pins of a later revision from the base floorplan, and its power grid checked against it

source $::env(FLOW_SCRIPTS)/base_floorplan.tcl
copy_base_pins
check_base {row grid supply_pin tap}
source $::env(FLOW_SCRIPTS)/checks.tcl
check_supplies
check_macros
