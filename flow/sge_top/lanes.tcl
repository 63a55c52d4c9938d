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

# Register regions
# Each region holds the registers whose names match the expression, with the escapes of the
# netlist taken out, in one box given in microns. Other cells may share the box.
proc place_in_region {name box expression} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {expr {round($value * $dbu)}}] x_low y_low x_high y_high
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $expression [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} {
    error "lanes.tcl: no cell matches $expression for region $name"
  }
  puts [format "region %-16s %4d cells in %.1f %.1f %.1f %.1f" $name $members {*}$box]
}

set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set spine_south [expr {$south_y + $lane_height}]
set spine_middle [expr {($spine_south + $north_y) / 2.0}]

# Selection skid buffer
# sel_* arrive with 35% of the cycle left, so the buffer, the sel_ready flop and the batch
# state that accepted words update are held to the north end of the centre channel, beside
# their pins.
set centre [expr {max(1, $columns / 2) * $pitch}]
set skid_depth 20.0
place_in_region selection_skid \
  [list [expr {$centre - $channel / 2.0}] [expr {$die_height - $skid_depth}] [expr {$centre + $channel / 2.0}] $die_height] \
  {^u_sel_decode\.(buffer_|sel_ready|batch|closed_recently)}

# Segment skid buffer
# seg_* leave about 490 ps to the first flop, so the skid entries and the seg_tready flop
# stand at the west end of the spine, beside their pins.
set skid_width 14.0
place_in_region segment_skid \
  [list $core_west $spine_south [expr {$core_west + $skid_width}] $north_y] \
  {^u_seg_in\.(buffer_data|buffer_dest|buffer_last|seg_tready)}

# Segment spine registers
# Each column's copy of the segment beat stands in the spine under the middle of its lanes'
# segment pins. The lanes' valid flags stay free, because their steering logic sits at the
# west end and the flag leaves more of the cycle for the wire after its flop than before.
set spine_register_width 40.0
set spine_register_height 24.0
for {set column 0} {$column < $columns} {incr column} {
  set seg_west Inf
  set seg_east -Inf
  foreach lane $lanes {
    lassign $lane index inst
    if {$index / 2 != $column} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match {seg_data*} [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        set seg_west [expr {min($seg_west, [$box xMin] / double($dbu))}]
        set seg_east [expr {max($seg_east, [$box xMax] / double($dbu))}]
      }
    }
  }
  set seg_middle [expr {($seg_west + $seg_east) / 2.0}]
  place_in_region segment_spine_$column \
    [list [expr {$seg_middle - $spine_register_width / 2.0}] [expr {$spine_middle - $spine_register_height / 2.0}] \
          [expr {$seg_middle + $spine_register_width / 2.0}] [expr {$spine_middle + $spine_register_height / 2.0}]] \
    "^u_seg_in\\.(spine_data|spine_last)\\\[$column\\\]"
}
