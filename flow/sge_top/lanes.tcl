# Lane placement
#
# Two rows of ceil(N/2) lanes with the spine between them. Lane L stands in
# column L/2, the even lanes in the north row in R0 and the odd ones in the
# south row mirrored about x (MX), so every lane's pin edge faces the spine.

source $::env(FLOW_SCRIPTS)/checks.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set edge [expr {$::env(TOP_EDGE) / 2.0}]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sge_lane"} {
    continue
  }
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "lanes.tcl: no lane index in [$inst getName]"
  }
  lappend lanes [list $index $inst]
}
set lanes [lsort -integer -index 0 $lanes]
if {![llength $lanes] || [lindex $lanes end 0] != [llength $lanes] - 1} {
  error "lanes.tcl: expected lanes 0 to N-1, found [lmap lane $lanes {lindex $lane 0}]"
}

set master [[lindex $lanes 0 1] getMaster]
set lane_width [expr {[$master getWidth] / double($dbu)}]
set lane_height [expr {[$master getHeight] / double($dbu)}]
set columns [expr {([llength $lanes] + 1) / 2}]
set pitch [expr {$die_width / $columns}]
set channel [expr {$pitch - $lane_width}]
if {$channel < $::env(TOP_CHANNEL) || $channel > 12.0} {
  error "lanes.tcl: channels of [format %.2f $channel] um, outside $::env(TOP_CHANNEL) to 12 um"
}

# Rows
set south_y $edge
set north_y [expr {$die_height - $edge - $lane_height}]
set spine [expr {$north_y - $south_y - $lane_height}]
if {$spine < $::env(TOP_SPINE)} {
  error "lanes.tcl: spine of [format %.2f $spine] um, under $::env(TOP_SPINE) um"
}

foreach lane $lanes {
  lassign $lane index inst
  set x [expr {($index / 2) * $pitch + $channel / 2.0}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -orientation R0 -location [list $x $north_y]
  } else {
    place_macro -macro_name [$inst getName] -orientation MX -location [list $x $south_y]
  }
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "lane %d %-24s %-3s %9.3f %9.3f" $index [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
puts [format "lanes: %d in %d columns, channels %.2f um, spine %.2f um" \
  [llength $lanes] $columns $channel $spine]

check_macros

# Selection skid buffer
# sel_* arrive with 35% of the cycle left, so the buffer's registers are held
# to the north end of the centre channel, beside their pins.
set centre [expr {max(1, $columns / 2) * $pitch}]
set skid_depth 20.0
set region [odb::dbRegion_create $block selection_skid]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [expr {round(($centre - $channel / 2.0) * $dbu)}] [expr {round(($die_height - $skid_depth) * $dbu)}] \
  [expr {round(($centre + $channel / 2.0) * $dbu)}] [expr {round($die_height * $dbu)}]
set group [odb::dbGroup_create $region selection_skid]
set members 0
foreach inst [$block getInsts] {
  if {[string match {u_sel_decode.buffer_*} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {!$members} {
  error "lanes.tcl: no registers of the selection skid buffer"
}
puts "selection skid: $members cells in the north end of the centre channel"
