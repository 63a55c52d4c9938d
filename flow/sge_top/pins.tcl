# Top pins, by interface
#
# Segment input at the spine's west end, output at its east end, selection on
# the north edge and APB, clocks, resets and scan on the south edge of the
# centre channel. Positions follow only from the outline, the lane's size and
# the port list, so a netlist change never moves a pin.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Spine and centre channel, from the lane's size
set lane_master [[ord::get_db] findMaster sge_lane]
if {$lane_master eq "NULL"} {
  error "pins.tcl: no sge_lane in the libraries"
}
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set lanes 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $lane_master} {
    incr lanes
  }
}
set columns [expr {($lanes + 1) / 2}]
set pitch [expr {$die_width / $columns}]
set channel [expr {$pitch - $lane_width}]
set spine_south [expr {$::env(TOP_EDGE) / 2.0 + $lane_height}]
set spine_north [expr {$die_height - $::env(TOP_EDGE) / 2.0 - $lane_height}]
set centre [expr {max(1, $columns / 2) * $pitch}]
set channel_west [expr {$centre - $channel / 2.0}]
set channel_east [expr {$centre + $channel / 2.0}]

proc ports_matching {block patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      error "pins.tcl: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Spread pins evenly between two points of an edge, each on the next free track.
proc place_along {names side layer_name from to} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  if {$side in {west east}} {
    set tracks [lmap y [$grid getGridY] {expr {$y / double($dbu)}}]
    set fixed [expr {($side eq "west" ? [$die xMin] : [$die xMax]) / double($dbu)}]
  } else {
    set tracks [lmap x [$grid getGridX] {expr {$x / double($dbu)}}]
    set fixed [expr {($side eq "south" ? [$die yMin] : [$die yMax]) / double($dbu)}]
  }
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set last -1
  set index 0
  foreach name $names {
    set want [expr {$from + ($index + 0.5) * $step}]
    set track [expr {max([lsearch -bisect -real $tracks $want], $last + 1)}]
    set at [lindex $tracks $track]
    if {$at eq "" || $at > $to} {
      error "pins.tcl: $count pins do not fit on the $side edge between $from and $to um on $layer_name"
    }
    if {$side in {west east}} {
      place_pin -pin_name $name -layer $layer_name -location [list $fixed $at] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer_name -location [list $at $fixed] -force_to_die_boundary
    }
    set last $track
    incr index
  }
  puts [format "pins: %4d on the %-5s edge, %s, %.2f to %.2f um" $count $side $layer_name $from $to]
}

# Segment input, west end of the spine
set segment [ports_matching $block {seg_tvalid seg_tready seg_tlast seg_tdest* seg_tdata*}]
place_along $segment west M4 $spine_south $spine_north

# Output, east end of the spine
set output [ports_matching $block {out_tvalid out_tready out_tlast out_tuser out_tdest* out_tkeep* out_tdata*}]
place_along $output east M4 $spine_south $spine_north

# Selection, north edge of the centre channel
set selection [ports_matching $block {sel_valid sel_ready sel_last sel_data*}]
place_along $selection north M5 $channel_west $channel_east

# APB, clocks, resets and scan, south edge of the centre channel
# The clocks stand in the middle, where the trees start, with the APB inputs
# west of them and the APB outputs east.
set south [ports_matching $block {
  scan_in* scan_en test_mode
  apb_psel apb_penable apb_pwrite apb_pprot* apb_pstrb* apb_paddr* apb_pwdata*
  pclk presetn clk rst_n
  apb_pready apb_pslverr apb_prdata*
  scan_out*
}]
place_along $south south M5 $channel_west $channel_east

set placed [concat $segment $output $selection $south]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "pins.tcl: port [$bterm getName] has no place on the edge"
  }
}
