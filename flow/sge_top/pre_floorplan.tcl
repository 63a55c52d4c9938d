# Before the outline: the metal revision's tie pairs and the status counters'
# count enables are kept as they are

source $::env(FLOW_SCRIPTS)/metal_pairs.tcl
metal_pairs_protect

# A count enable is a buffer, which the floorplan's repair would otherwise
# remove, and the counter would again take its increment through many nets.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {$name in $::env(KEPT_CELLS)} {
    $inst setDoNotTouch 1
    lappend kept $name
  }
}
if {[llength $kept] != [llength $::env(KEPT_CELLS)]} {
  error "pre_floorplan.tcl: kept [llength $kept] of the cells [join $::env(KEPT_CELLS) {, }]"
}
