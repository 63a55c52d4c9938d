# Lanes and power grid of a later revision, checked against the base floorplan

source $::env(TOP_SCRIPTS)/post_pdn.tcl
source $::env(FLOW_SCRIPTS)/base_floorplan.tcl
check_base {row macro grid supply_pin tap}
