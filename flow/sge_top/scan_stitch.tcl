# Top scan chains by location, after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lane_chains 4

proc centre_of {box} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Clock port behind a clock pin, through buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Serpentine order through bands of equal height, ending at the band nearest
# the given point. A chain's own flops end next to its scan_out port, which is
# timed in functional mode too.
proc serpentine {flops end_x end_y} {
  set band 4.0
  set bands {}
  foreach flop $flops {
    lassign [centre_of [$flop getBBox]] x y
    dict lappend bands [expr {int(floor($y / $band))}] [list $flop $x]
  }
  set keys [lsort -integer [dict keys $bands]]
  if {abs([lindex $keys end] * $band - $end_y) < abs([lindex $keys 0] * $band - $end_y)} {
    set keys [lreverse $keys]
  }
  set first [dict get $bands [lindex $keys 0]]
  set west [lindex [lsort -real -index 1 $first] 0 1]
  set east [lindex [lsort -real -index 1 $first] end 1]
  set eastward [expr {abs($west - $end_x) <= abs($east - $end_x)}]
  set order {}
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $bands $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}[lmap entry $row {lindex $entry 0}]
    set eastward [expr {!$eastward}]
  }
  return [lreverse $order]
}

# Own flops by domain
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $source]} {
    error "scan_stitch.tcl: [$inst getName] is clocked from '$source'"
  }
  dict lappend domains $source $inst
}

# Lanes by column, north lane first
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sge_lane"} {
    regexp {\[(\d+)\\?\]} [$inst getName] -> index
    dict set lanes $index $inst
  }
}
set columns [expr {([dict size $lanes] + 1) / 2}]

# Chain plan
# Each column holds 8 lane chains. Three chains of a column join a north and a
# south lane chain, and two take one lane chain each and the column's share of
# the top's clk flops, which fills them to about the paired length. Chain 15
# holds the pclk flops alone.
set located {}
foreach flop [dict get $domains clk] {
  lappend located [list $flop {*}[centre_of [$flop getBBox]]]
}
set by_x [lsort -real -index 1 $located]
set total [llength $by_x]
set plan {}
for {set column 0} {$column < $columns} {incr column} {
  set north [dict get $lanes [expr {2 * $column}]]
  set south [dict get $lanes [expr {2 * $column + 1}]]
  for {set k 0} {$k < $lane_chains - 1} {incr k} {
    lappend plan [list [list lane $south $k] [list lane $north $k]]
  }
  set share [lrange $by_x [expr {$column * $total / $columns}] [expr {($column + 1) * $total / $columns - 1}]]
  set by_y [lmap entry [lsort -real -index 2 $share] {lindex $entry 0}]
  set half [expr {[llength $by_y] / 2}]
  lappend plan [list [list lane $south [expr {$lane_chains - 1}]] [list flops [lrange $by_y 0 [expr {$half - 1}]]]]
  lappend plan [list [list lane $north [expr {$lane_chains - 1}]] [list flops [lrange $by_y $half end]]]
}
lappend plan [list [list flops [dict get $domains pclk]]]
if {[llength $plan] != 16} {
  error "scan_stitch.tcl: [llength $plan] chains planned, the top has 16"
}

# Lane chain lengths, from the lane's own stitch report, for the chain report
set lane_lengths {}
set lane_report $::env(LANE_SCAN_CHAINS)
if {[file exists $lane_report]} {
  set channel [open $lane_report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+) length (\d+)} $line -> k length]} {
      dict set lane_lengths $k $length
    }
  }
  close $channel
}

# Tie cells left without a load after a pin moves to a chain
proc drop_unloaded_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    } else {
      incr loads
    }
  }
  if {!$loads && ![llength [$net getBTerms]]} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Stitching
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
set wire_total 0.0
set flop_total 0
for {set chain 0} {$chain < 16} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # scan_out is tied low in the RTL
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

  lassign [centre_of [$scan_in getBBox]] x y
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  $in_buffer setLocation [expr {round($x * $dbu)}] [expr {round(($y + 2.0) * $dbu)}]
  $in_buffer setPlacementStatus PLACED
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
  [$in_buffer findITerm Y] connect $previous
  set last_x $x
  set last_y $y

  set length 0
  set inverting 0
  set parts {}
  foreach part [lindex $plan $chain] {
    if {[lindex $part 0] eq "lane"} {
      lassign $part kind lane k
      set si [$lane findITerm "scan_in\[$k\]"]
      set tie_net [$si getNet]
      $si disconnect
      drop_unloaded_tie $tie_net
      $si connect $previous
      set so [$lane findITerm "scan_out\[$k\]"]
      set previous [$so getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$lane getName]_scan_out_$k"]
        $so connect $previous
      }
      lassign [centre_of [$si getBBox]] x y
      set wire_total [expr {$wire_total + abs($x - $last_x) + abs($y - $last_y)}]
      lassign [centre_of [$so getBBox]] last_x last_y
      if {[dict exists $lane_lengths $k]} {
        set lane_length [dict get $lane_lengths $k]
        incr length $lane_length
        set inverting [expr {($inverting + $lane_length) % 2}]
      } else {
        set length "unknown"
      }
      lappend parts "[string map {\\ {}} [$lane getName]].scan_in\[$k\]"
    } else {
      set flops [serpentine [lindex $part 1] {*}[centre_of [$scan_out getBBox]]]
      foreach flop $flops {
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
        lassign [centre_of [$flop getBBox]] x y
        set wire_total [expr {$wire_total + abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
      }
      if {[string is integer -strict $length]} {
        incr length [llength $flops]
      }
      set inverting [expr {($inverting + [llength $flops]) % 2}]
      incr flop_total [llength $flops]
      lappend parts "[llength $flops] top flops"
    }
  }

  lassign [centre_of [$scan_out getBBox]] x y
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  $out_buffer setLocation [expr {round($x * $dbu)}] [expr {round(($y + 2.0) * $dbu)}]
  $out_buffer setPlacementStatus PLACED
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  set wire_total [expr {$wire_total + abs($x - $last_x) + abs($y - $last_y)}]

  puts $report "chain $chain length $length inverting $inverting parts [join $parts {, }]"
  puts "scan_stitch: chain $chain holds $length flops ([join $parts {, }])"
}
puts $report [format "top flops %d on chains, %d clk and %d pclk; chain wire %.0f um (Manhattan, pin to pin)" \
  $flop_total [llength [dict get $domains clk]] [llength [dict get $domains pclk]] $wire_total]
close $report

set enable [[$block findBTerm scan_en] getNet]
puts "scan_stitch: scan_en drives [llength [$enable getITerms]] pins before repair"
