# Outline and pins of a later revision, from the base floorplan

source $::env(FLOW_SCRIPTS)/base_floorplan.tcl
check_base {die core}
copy_base_pins
