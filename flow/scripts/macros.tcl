# Lane macro placement

source $::env(FLOW_SCRIPTS)/checks.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

# The placer puts each macro's M4 pins on tracks, rounding to the nearer one.
# The north row is rounded down beforehand so it stays inside the core.
set m4_rows [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_pitch [expr {([lindex $m4_rows 1] - [lindex $m4_rows 0]) / double($dbu)}]
proc below_on_pitch {y pitch} {
  expr {floor($y / $pitch + 1e-6) * $pitch}
}

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

set banks [macros_of $block fakeram7_64x256]
set header_queue [macros_of $block fakeregfile_128x64]
set range_queue [macros_of $block fakeregfile_64x64]
if {[llength $banks] != 2 || [llength $header_queue] != 1 || [llength $range_queue] != 1} {
  error "macros.tcl: expected two payload banks and one register file of each size"
}

# Payload banks, north corners
# Every macro has its pins on its west edge, so the west ones are mirrored (MY)
# and all pin edges face the logic in the middle.
lassign [size_of [lindex $banks 0]] width height
set north_row [below_on_pitch [expr {$core_north - $height}] $m4_pitch]
place_macro -macro_name [[lindex $banks 0] getName] -orientation MY \
  -location [list $core_west $north_row]
place_macro -macro_name [[lindex $banks 1] getName] -orientation R0 \
  -location [list [expr {$core_east - $width}] $north_row]

# Header queue west and range queue east, on the south edge of the core
lassign [size_of $header_queue] width height
place_macro -macro_name [$header_queue getName] -orientation MY \
  -location [list $core_west $core_south]
lassign [size_of $range_queue] width height
place_macro -macro_name [$range_queue getName] -orientation R0 \
  -location [list [expr {$core_east - $width}] $core_south]

foreach inst [concat $banks $header_queue $range_queue] {
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "macro %-40s %-20s %s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

check_macros
