# Scan chains again, in the order of the built clock tree

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 4

proc restitch_error {message} {
  error "scan_restitch.tcl: $message"
}

proc centre_of {box dbu} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# Scan inputs fed by a net, also through repair buffers on the way
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst]} {
      if {$pin eq "SI"} {
        lappend loads $iterm
      }
    } elseif {[string match scan_out_buffer_* [$inst getName]]} {
      lappend loads $iterm
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend loads {*}[scan_loads [$output getNet]]
      }
    }
  }
  return $loads
}

# Flops of one chain, from its scan_in buffer to its scan_out buffer
proc trace_chain {block chain limit} {
  set in_buffer [$block findInst "scan_in_buffer_$chain"]
  set out_buffer [$block findInst "scan_out_buffer_$chain"]
  if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
    restitch_error "chain $chain has no scan_in or scan_out buffer"
  }
  set net [[$in_buffer findITerm Y] getNet]
  if {$net eq "NULL" || [$net getName] ne "scan_chain_${chain}_in"} {
    restitch_error "scan_in_buffer_$chain does not drive scan_chain_${chain}_in"
  }
  set flops {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      restitch_error "chain $chain: net [$net getName] feeds [llength $loads] scan inputs, not one"
    }
    set inst [[lindex $loads 0] getInst]
    if {$inst eq $out_buffer} {
      return $flops
    }
    if {![is_scan_flop $inst]} {
      restitch_error "chain $chain runs into [$inst getName]"
    }
    lappend flops $inst
    if {[llength $flops] > $limit} {
      restitch_error "chain $chain does not end within $limit flops"
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      restitch_error "chain $chain ends at [$inst getName], whose QN is open"
    }
  }
}

proc chain_wire {chain_flops start end dbu} {
  lassign $start last_x last_y
  set wire 0.0
  foreach flop $chain_flops {
    lassign [centre_of [$flop getBBox] $dbu] x y
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }
  lassign $end x y
  expr {$wire + abs($x - $last_x) + abs($y - $last_y)}
}

# Scan flops and the chains as the placement stitched them
set flops [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[is_scan_flop $inst] ? $inst : ""}}] {}]
set total [llength $flops]
set old_chains {}
set lengths {}
set on_chain {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chain_flops [trace_chain $block $chain $total]
  foreach flop $chain_flops {
    if {[dict exists $on_chain $flop]} {
      restitch_error "[$flop getName] is on two chains"
    }
    dict set on_chain $flop $chain
  }
  lappend old_chains $chain_flops
  lappend lengths [llength $chain_flops]
}
if {[dict size $on_chain] != $total} {
  restitch_error "the chains hold [dict size $on_chain] of $total scan flops"
}

# The placement report gives the lengths that the scan simulation and the
# top read, so the chains as found must agree with it.
set stitch_report $::env(REPORTS_DIR)/3_scan_chains.rpt
if {![file readable $stitch_report]} {
  restitch_error "cannot read $stitch_report"
}
set channel [open $stitch_report]
set reported {}
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+) length (\d+)} $line -> chain length]} {
    dict set reported $chain $length
  }
}
close $channel
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $reported $chain]} {
    restitch_error "$stitch_report has no length for chain $chain"
  }
  if {[dict get $reported $chain] != [lindex $lengths $chain]} {
    restitch_error "chain $chain holds [lindex $lengths $chain] flops, $stitch_report says [dict get $reported $chain]"
  }
}
if {[dict size $reported] != $chain_count} {
  restitch_error "$stitch_report lists [dict size $reported] chains, not $chain_count"
}

# Scan pins
set pin_x 0.0
set pin_y 0.0
set pin_points {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      restitch_error "no port $port"
    }
    dict set pin_points $port [centre_of [$bterm getBBox] $dbu]
    lassign [dict get $pin_points $port] x y
    set pin_x [expr {$pin_x + $x}]
    set pin_y [expr {$pin_y + $y}]
  }
}
set pin_x [expr {$pin_x / (2 * $chain_count)}]
set pin_y [expr {$pin_y / (2 * $chain_count)}]

# Clock tree above the flops
# Every net of the tree gets its parent, the net at the input of its driver
# (A of a buffer or inverter, CLK of a clock gate), up to the net of the clk port.
set leaf_of {}
set members {}
foreach flop $flops {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    restitch_error "[$flop getName] has no clock"
  }
  dict set leaf_of $flop $net
  dict lappend members $net $flop
}
set parent {}
set children {}
set pending [dict keys $members]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $parent $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    dict set parent $net ""
    continue
  }
  set inst [$driver getInst]
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    restitch_error "clock net [$net getName] is driven by [$inst getName], which has no clock input"
  }
  set upper [$input getNet]
  dict set parent $net $upper
  dict lappend children $upper $net
  lappend pending $upper
}
set roots [lmap net [dict keys $parent] {expr {[dict get $parent $net] eq "" ? $net : [continue]}}]
if {[llength $roots] != 1} {
  restitch_error "the scan flops hang on [llength $roots] clock roots"
}
set root [lindex $roots 0]

# Flop count and centre of every subtree
# Hooks run inside a procedure of the flow, so the tree is handed down as
# arguments and the centres are kept in a global cache.
set tree [dict create members $members children $children]
array unset ::scan_restitch_points
proc subtree_points {net tree dbu} {
  if {[info exists ::scan_restitch_points($net)]} {
    return $::scan_restitch_points($net)
  }
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  set members [dict get $tree members]
  set children [dict get $tree children]
  if {[dict exists $members $net]} {
    foreach flop [dict get $members $net] {
      lassign [centre_of [$flop getBBox] $dbu] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {[dict exists $children $net]} {
    foreach child [dict get $children $net] {
      lassign [subtree_points $child $tree $dbu] child_count child_x child_y
      set sum_x [expr {$sum_x + $child_x * $child_count}]
      set sum_y [expr {$sum_y + $child_y * $child_count}]
      incr count $child_count
    }
  }
  set ::scan_restitch_points($net) [list $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Path through the tree
# The tree is walked from the root. Above the last level of buffers its
# subtrees are taken by their angle around the scan pins, from west over north
# to east, so that the path sweeps around the pins once and the leaves under
# one parent stay together. Under a parent of leaves the next leaf is the one
# with the flop nearest to where the path stands, and within a leaf the next
# flop is the nearest one.
proc flop_points {flops dbu} {
  set points {}
  foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
    lappend points [list $flop {*}[centre_of [$flop getBBox] $dbu]]
  }
  return $points
}

proc nearest_point {points here_x here_y} {
  set best 0
  set best_distance inf
  set index 0
  foreach point $points {
    set distance [expr {abs([lindex $point 1] - $here_x) + abs([lindex $point 2] - $here_y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  list $best $best_distance
}

proc walk_leaf {points here_x here_y} {
  set sequence {}
  while {[llength $points]} {
    set best [lindex [nearest_point $points $here_x $here_y] 0]
    lassign [lindex $points $best] flop here_x here_y
    lappend sequence $flop
    set points [lreplace $points $best $best]
  }
  list $sequence $here_x $here_y
}

proc walk_tree {net tree pin_x pin_y here_x here_y dbu} {
  set members [dict get $tree members]
  set children [dict get $tree children]
  set leaves {}
  set subtrees {}
  if {[dict exists $members $net]} {
    lappend leaves $net
  }
  if {[dict exists $children $net]} {
    foreach child [dict get $children $net] {
      if {[dict exists $children $child]} {
        lappend subtrees $child
      } else {
        lappend leaves $child
      }
    }
  }
  set sequence {}

  # Parent of leaves
  if {![llength $subtrees]} {
    set groups [lmap leaf $leaves {flop_points [dict get $members $leaf] $dbu}]
    while {[llength $groups]} {
      set best 0
      set best_distance inf
      set index 0
      foreach points $groups {
        set distance [lindex [nearest_point $points $here_x $here_y] 1]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [walk_leaf [lindex $groups $best] $here_x $here_y] part here_x here_y
      lappend sequence {*}$part
      set groups [lreplace $groups $best $best]
    }
    return [list $sequence $here_x $here_y]
  }

  # Upper levels, by angle
  set groups {}
  foreach leaf $leaves {
    set points [flop_points [dict get $members $leaf] $dbu]
    set x [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]
    set y [tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]]
    lappend groups [list leaf $leaf [expr {atan2($y / [llength $points] - $pin_y, $x / [llength $points] - $pin_x)}]]
  }
  foreach child $subtrees {
    lassign [subtree_points $child $tree $dbu] count x y
    lappend groups [list tree $child [expr {atan2($y - $pin_y, $x - $pin_x)}]]
  }
  foreach group [lsort -real -decreasing -index 2 $groups] {
    lassign $group kind member
    if {$kind eq "leaf"} {
      lassign [walk_leaf [flop_points [dict get $members $member] $dbu] $here_x $here_y] part here_x here_y
    } else {
      lassign [walk_tree $member $tree $pin_x $pin_y $here_x $here_y $dbu] part here_x here_y
    }
    lappend sequence {*}$part
  }
  list $sequence $here_x $here_y
}
set sequence [lindex [walk_tree $root $tree $pin_x $pin_y $pin_x $pin_y $dbu] 0]
if {[llength $sequence] != $total || [llength [lsort -unique $sequence]] != $total} {
  restitch_error "the new order holds [llength [lsort -unique $sequence]] of $total flops"
}

# Chains of the placement's lengths, cut from the sequence in order
set new_chains {}
set first 0
foreach length $lengths {
  lappend new_chains [lrange $sequence $first [expr {$first + $length - 1}]]
  incr first $length
}

# Chain ends beside their pins
# The top times the scan ports in the functional mode too, and a chain that
# ended 100 um from scan_out added over 100 ps to the lane's output arc. Each
# chain therefore starts with its flop nearest to scan_in and ends with the
# one nearest to scan_out, and the single long link this makes stays inside
# the lane.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $new_chains $chain]
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] position {0 end} {
    lassign [dict get $pin_points $port] port_x port_y
    set candidates [expr {$position eq "end" ? [lrange $order 1 end] : $order}]
    set best [lindex [nearest_point [flop_points $candidates $dbu] $port_x $port_y] 0]
    set flop [lindex [flop_points $candidates $dbu] $best 0]
    set index [lsearch -exact $order $flop]
    set order [lreplace $order $index $index]
    set order [linsert $order $position $flop]
  }
  lset new_chains $chain $order
}

# Links that cross leaves, and those between leaves of different parents
proc crossings {chains leaf_of parent} {
  set across 0
  set cousins 0
  foreach chain_flops $chains {
    set previous ""
    foreach flop $chain_flops {
      set leaf [dict get $leaf_of $flop]
      if {$previous ne "" && $leaf ne $previous} {
        incr across
        if {[dict get $parent $leaf] ne [dict get $parent $previous]} {
          incr cousins
        }
      }
      set previous $leaf
    }
  }
  list $across $cousins
}

# Reconnection
# Every SI moves to the QN net of its new predecessor, and scan_out's buffer
# to the new last flop. The scan_in and scan_out buffers stay where they are.
set touched {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [[[$block findInst "scan_in_buffer_$chain"] findITerm Y] getNet]
  foreach flop [lindex $new_chains $chain] {
    set si [$flop findITerm SI]
    set own [$si getNet]
    if {$own ne $previous} {
      $si disconnect
      $si connect $previous
      if {$own ne "NULL"} {
        lappend touched $own
      }
    }
    set previous [[$flop findITerm QN] getNet]
  }
  set out_input [[$block findInst "scan_out_buffer_$chain"] findITerm A]
  set own [$out_input getNet]
  if {$own ne $previous} {
    $out_input disconnect
    $out_input connect $previous
    lappend touched $own
  }
}

# Nets left without loads
# A repair buffer that served only a scan input now drives nothing, so it
# goes with its net.
set removed_nets 0
set removed_buffers 0
set touched [lsort -unique $touched]
while {[llength $touched]} {
  set net [lindex $touched end]
  set touched [lrange $touched 0 end-1]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    incr removed_nets
    continue
  }
  set inst [$driver getInst]
  if {[string match BUF* [[$inst getMaster] getName]] && ![string match scan_* [$inst getName]]} {
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed_buffers
    incr removed_nets
    if {$input ne "NULL"} {
      lappend touched $input
    }
  }
}

# Read back
# The chains are traced again from the netlist and must be exactly the plan.
set traced 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chain_flops [trace_chain $block $chain $total]
  if {$chain_flops ne [lindex $new_chains $chain]} {
    restitch_error "chain $chain as connected differs from its plan"
  }
  if {[llength $chain_flops] != [lindex $lengths $chain]} {
    restitch_error "chain $chain holds [llength $chain_flops] flops, the placement stitched [lindex $lengths $chain]"
  }
  set last [lindex $chain_flops end]
  if {[string match -nocase *sync* [$last getName]]} {
    restitch_error "chain $chain ends on [$last getName], which looks like a synchronizer stage"
  }
  incr traced [llength $chain_flops]
}
if {$traced != $total} {
  restitch_error "the chains hold $traced of $total scan flops after the restitch"
}

# Report
lassign [crossings $old_chains $leaf_of $parent] old_across old_cousins
lassign [crossings $new_chains $leaf_of $parent] new_across new_cousins
set old_wire 0.0
set new_wire 0.0
set report [open $::env(REPORTS_DIR)/4_scan_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set start [dict get $pin_points "scan_in\[$chain\]"]
  set end [dict get $pin_points "scan_out\[$chain\]"]
  set old_wire [expr {$old_wire + [chain_wire [lindex $old_chains $chain] $start $end $dbu]}]
  set new_wire [expr {$new_wire + [chain_wire [lindex $new_chains $chain] $start $end $dbu]}]
  set chain_flops [lindex $new_chains $chain]
  set length [llength $chain_flops]
  puts $report "chain $chain length $length inverting [expr {$length % 2}] first [[lindex $chain_flops 0] getName] last [[lindex $chain_flops end] getName]"
}
puts $report [format "flops %d, chains %d, chain wire %.0f um (Manhattan, centre to centre)" $total $chain_count $new_wire]
puts $report [format "clock leaves %d, links across leaves %d (%d under different parents)" \
  [dict size $members] $new_across $new_cousins]
puts $report [format "as placed: links across leaves %d (%d under different parents), chain wire %.0f um" \
  $old_across $old_cousins $old_wire]
puts $report "removed: $removed_buffers buffers, $removed_nets nets"
close $report
puts [format "scan_restitch: %d flops on %d leaves, links across leaves %d (was %d), chain wire %.0f um (was %.0f)" \
  $total [dict size $members] $new_across $old_across $new_wire $old_wire]
