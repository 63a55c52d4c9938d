# Scan chains by location, after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 4

proc centre_of {box dbu} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Scan flops
# Every flop of the lane is a scan flop after the swap, and the lane has one
# clock and no synchronizer, so every flop goes on a chain.
set flops {}
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend flops $inst
  } elseif {[string match DFF* $master] || [string match ASYNC_DFF* $master]} {
    lappend others [$inst getName]
  }
}
if {[llength $others]} {
  error "scan_stitch.tcl: [llength $others] flops have no scan input, first [lrange $others 0 4]"
}
foreach inst $flops {
  if {[string match -nocase *sync* [$inst getName]]} {
    error "scan_stitch.tcl: [$inst getName] looks like a synchronizer stage, which no chain may hold"
  }
}

# Chains start at scan_in and end at scan_out, which sit together on the
# spine edge, so each chain covers one sector around the pins, runs outwards
# along one half of it and comes back along the other.
set pin_x 0.0
set pin_y 0.0
set pins 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
    lassign [centre_of [$bterm getBBox] $dbu] x y
    set pin_x [expr {$pin_x + $x}]
    set pin_y [expr {$pin_y + $y}]
    incr pins
  }
}
if {$pins != 2 * $chain_count} {
  error "scan_stitch.tcl: expected $chain_count scan_in and scan_out ports, found $pins"
}
set pin_x [expr {$pin_x / $pins}]
set pin_y [expr {$pin_y / $pins}]

set placed {}
foreach inst $flops {
  lassign [centre_of [$inst getBBox] $dbu] x y
  set angle [expr {atan2($y - $pin_y, $x - $pin_x)}]
  set radius [expr {hypot($x - $pin_x, $y - $pin_y)}]
  lappend placed [list $inst $angle $radius [$inst getName]]
}

# Sectors from west to east, in equal counts
set placed [lsort -real -decreasing -index 1 [lsort -index 3 $placed]]
set total [llength $placed]
set ring_width 3.0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set sector [lrange $placed $first $last]
  set half [expr {[llength $sector] / 2}]
  set order {}
  foreach part [list [lrange $sector 0 [expr {$half - 1}]] [lrange $sector $half end]] direction {1 -1} {
    # Rings of equal width, swept back and forth across the half sector
    set rings {}
    foreach flop $part {
      dict lappend rings [expr {int([lindex $flop 2] / $ring_width)}] $flop
    }
    set ring_keys [lsort -integer [dict keys $rings]]
    if {$direction < 0} {
      set ring_keys [lreverse $ring_keys]
    }
    set sweep 0
    foreach key $ring_keys {
      set ring [lsort -real -index 1 [dict get $rings $key]]
      if {$sweep % 2} {
        set ring [lreverse $ring]
      }
      lappend order {*}$ring
      incr sweep
    }
  }
  lappend chains [lmap flop $order {lindex $flop 0}]
}

# Stitching
# SDFH has only QN, so every stage inverts and a chain of odd length gives
# scan_out the complement of what entered scan_in.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
set wire_total 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # scan_out was tied low in the RTL
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$out_net getITerms]]} {
    error "scan_stitch.tcl: scan_out\[$chain\] still has a driver"
  }

  # Port buffers, so that each port has a cell of its own
  lassign [centre_of [$scan_in getBBox] $dbu] x y
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  $in_buffer setLocation [expr {round($x * $dbu)}] [expr {round(($y + 2.0) * $dbu)}]
  $in_buffer setPlacementStatus PLACED
  [$in_buffer findITerm A] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
  [$in_buffer findITerm Y] connect $previous

  set last_x $x
  set last_y $y
  foreach flop [lindex $chains $chain] {
    set si [$flop findITerm SI]
    set own [$si getNet]
    $si disconnect
    $si connect $previous
    if {$own ne "NULL" && ![llength [$own getITerms]] && ![llength [$own getBTerms]]} {
      odb::dbNet_destroy $own
    }
    set qn [$flop findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      $qn connect $previous
    }
    lassign [centre_of [$flop getBBox] $dbu] x y
    set wire_total [expr {$wire_total + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }

  lassign [centre_of [$scan_out getBBox] $dbu] x y
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  $out_buffer setLocation [expr {round($x * $dbu)}] [expr {round(($y + 2.0) * $dbu)}]
  $out_buffer setPlacementStatus PLACED
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  set wire_total [expr {$wire_total + abs($x - $last_x) + abs($y - $last_y)}]

  set length [llength [lindex $chains $chain]]
  puts $report "chain $chain length $length inverting [expr {$length % 2}] first [[lindex $chains $chain 0] getName] last [[lindex $chains $chain end] getName]"
  puts "scan_stitch: chain $chain holds $length flops"
}
puts $report [format "flops %d, chains %d, chain wire %.0f um (Manhattan, centre to centre)" $total $chain_count $wire_total]
close $report

# The enable reaches about 7,400 flops, and repair_design builds its tree
# against the fanout and slew limits of the constraints.
set enable [[$block findBTerm scan_en] getNet]
puts "scan_stitch: scan_en drives [llength [$enable getITerms]] pins before repair"
