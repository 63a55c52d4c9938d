# Lane pins on the spine edge

# Positions depend only on the outline, the power grid and the port list, so
# that a netlist change never moves a pin.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set edge_y [expr {[$die yMin] / double($dbu)}]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# No pin goes under the register files at the two ends of the south band.
set halo $::env(LANE_MACRO_HALO)
set west_end [expr {[$core xMin] / double($dbu) + $halo}]
set east_end [expr {[$core xMax] / double($dbu) - $halo}]
foreach inst [$block getInsts] {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  switch -- [[$inst getMaster] getName] {
    fakeregfile_128x64 { set west_end [expr {$west_end + $width}] }
    fakeregfile_64x64 { set east_end [expr {$east_end - $width}] }
  }
}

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

# West half, then the clock, then the east half
set west [ports_matching $block {
  seg_valid seg_last seg_data* seg_hdr_credit seg_pay_credit
  rng_valid rng_last rng_data* rng_credit
  scan_in* scan_en test_mode rst_n
}]
set east [ports_matching $block {
  sts_sel* sts_data* sts_idle cfg_runform scan_out*
  out_valid out_ready out_last out_runform out_keep* out_data*
}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni [concat $west clk $east]} {
    error "pins.tcl: port [$bterm getName] has no place on the edge"
  }
}

# Free tracks of a vertical layer, in microns
# A track next to a supply strap is left free too, so every pin can leave
# the edge straight on its own layer.
proc free_tracks {block layer_name} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set layer [$tech findLayer $layer_name]
  set pitch [$layer getPitch]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer && [$box getDY] > [$box getDX]} {
          lappend straps [list [expr {[$box xMin] - $pitch}] [expr {[$box xMax] + $pitch}]]
        }
      }
    }
  }
  set free {}
  foreach x [[$block findTrackGrid $layer] getGridX] {
    set clear 1
    foreach strap $straps {
      if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free [expr {$x / double($dbu)}]
    }
  }
  return $free
}
set tracks [dict create M5 [free_tracks $block M5] M3 [free_tracks $block M3]]

# Spread names evenly over [from, to] on one layer, each on a free track east
# of the last one used there.
proc place_spread {names layer from to tracks} {
  set count [llength $names]
  if {!$count} {
    return
  }
  set step [expr {($to - $from) / $count}]
  set last -1
  set index 0
  foreach name $names {
    set want [expr {$from + ($index + 0.5) * $step}]
    set track [expr {max([lsearch -bisect -real $tracks $want], $last + 1)}]
    set x [lindex $tracks $track]
    if {$x eq "" || $x > $to} {
      error "pins.tcl: $count pins do not fit between $from and $to um on $layer"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $::pin_edge_y] -force_to_die_boundary
    set last $track
    incr index
  }
}

# A half with more pins than every second free M5 track alternates M5 and M3.
proc place_half {names from to tracks} {
  set m5 [lmap x [dict get $tracks M5] {expr {$x >= $from && $x <= $to ? $x : [continue]}}]
  if {[llength $names] <= [llength $m5] / 2} {
    place_spread $names M5 $from $to [dict get $tracks M5]
    return
  }
  set upper {}
  set lower {}
  foreach {first second} $names {
    lappend upper $first
    if {$second ne ""} {
      lappend lower $second
    }
  }
  place_spread $upper M5 $from $to [dict get $tracks M5]
  place_spread $lower M3 $from $to [dict get $tracks M3]
}

set ::pin_edge_y $edge_y
set gap [expr {2 * [[$tech findLayer M5] getPitch] / double($dbu)}]
place_half $west $west_end [expr {$middle - $gap}] $tracks
place_spread clk M5 [expr {$middle - $gap}] [expr {$middle + $gap}] [dict get $tracks M5]
place_half $east [expr {$middle + $gap}] $east_end $tracks
