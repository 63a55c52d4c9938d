# Saturating status counter from the spare cells of a routed lane, wires only

set start $::env(ECO_START)
read_db $start/6_final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set record [open $::env(ECO_RECORD) w]
puts $record "# Rewiring of a status counter by eco_saturate.tcl"

source [file join [file dirname [info script]] .. .. scripts spare_assignment.tcl]

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc fail {message} {
  error "eco_saturate.tcl: $message"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Cells before the change
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}
set places_before [cell_places $block]

# Counter flops by bit
set counter $::env(ECO_COUNTER)
array set bit_flop {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[string first $counter $name] != 0 || ![[$inst getMaster] isSequential]} {
    continue
  }
  if {![regexp {^(\d+)\]} [string range $name [string length $counter] end] -> bit]} {
    fail "no bit index in $name"
  }
  set bit_flop($bit) $inst
}
for {set bit 0} {$bit < 32} {incr bit} {
  if {![info exists bit_flop($bit)]} {
    fail "counter $counter has no flop for bit $bit"
  }
}
if {[array size bit_flop] != 32} {
  fail "counter $counter has [array size bit_flop] flops, not 32"
}
set counter_inputs {}
foreach bit [array names bit_flop] {
  dict set counter_inputs "[$bit_flop($bit) getName] D" 1
}

# Event net
set event_flop $::env(ECO_EVENT)
set event_insts {}
foreach inst [$block getInsts] {
  if {[string first $event_flop [plain_name $inst]] == 0 && [[$inst getMaster] isSequential]} {
    lappend event_insts $inst
  }
}
if {[llength $event_insts] != 1} {
  fail "[llength $event_insts] flops match $event_flop, not one"
}
set event_term [[lindex $event_insts 0] findITerm QN]
if {$event_term eq "NULL" || [$event_term getNet] eq "NULL"} {
  fail "$event_flop has no QN net"
}
set event_net [$event_term getNet]
puts $record "counter $counter, 32 flops"
puts $record "event [plain_name [lindex $event_insts 0]] QN, net [$event_net getName], active low"

# Register inputs and ports that a pin's logic reaches, as "instance pin"
# items; a port counts as "port".
proc cone_ends {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return [list "[$inst getName] [[$iterm getMTerm] getName]"]
  }
  set ends {}
  set pending [list $inst]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
        continue
      }
      set net [$out getNet]
      if {[llength [$net getBTerms]]} {
        lappend ends port
      }
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        if {[[$load_inst getMaster] isSequential] || [[$load_inst getMaster] isBlock]} {
          lappend ends "[$load_inst getName] [[$load getMTerm] getName]"
        } else {
          lappend pending $load_inst
        }
      }
    }
  }
  return [lsort -unique $ends]
}

# Buffers and inverters are told by the kit's master names. Clock cells are
# left out on purpose, since the event never runs on the clock tree.
proc repeater_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)[0-9x]} $master]} {
    return buffer
  }
  if {[regexp {^INV[0-9x]} $master]} {
    return inverter
  }
  return ""
}

# Loads that move
# A load whose logic reaches the counter's D inputs and nothing else takes
# the gated event of its net's sense. A buffer or inverter that also feeds
# other ends (repair puts them in, and a scan input often shares them) is
# followed to its own loads. Any other load that reaches both could not be
# gated by wires alone, so it stops the change.
set moved_loads {}
proc sort_loads {net sense depth} {
  global counter_inputs moved_loads record
  if {$depth > 8} {
    fail "more than 8 buffers or inverters in a row below [$net getName]"
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inside 0
    set outside 0
    foreach item [cone_ends $load] {
      if {[dict exists $counter_inputs $item]} {
        incr inside
      } else {
        incr outside
      }
    }
    set inst [$load getInst]
    set label "[plain_name $inst]/[[$load getMTerm] getName] ([[$inst getMaster] getName]) on [$net getName]"
    set kind [repeater_kind $inst]
    if {$inside && !$outside} {
      lappend moved_loads [list $load $sense]
      puts $record "moved load $label, $sense, reaches $inside counter inputs"
    } elseif {!$inside} {
      puts $record "kept load $label"
    } elseif {$kind ne ""} {
      set out_net ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set out_net [$iterm getNet]
        }
      }
      if {$out_net eq "" || $out_net eq "NULL"} {
        fail "$label has no output net"
      }
      puts $record "followed $label, $kind, reaches $inside counter inputs and $outside other ends"
      set next_sense [expr {$kind eq "inverter" ? ($sense eq "low" ? "high" : "low") : $sense}]
      sort_loads $out_net $next_sense [expr {$depth + 1}]
    } else {
      fail "$label feeds the counter and $outside other ends"
    }
  }
}
sort_loads $event_net low 0
if {![llength $moved_loads]} {
  fail "no load below [$event_net getName] feeds only the counter"
}
set high_loads [llength [lsearch -all -index 1 $moved_loads high]]

# Spares of the counter's two clusters
# The change takes the 4 NOR4 and the NAND4 of each half and the NOR2, OR2 and
# INV of half a, by their names (spare_GROUP_HALF_MASTER_K). A spare is free
# while every input is on a tie net of its cluster and its output is open.
set cluster $::env(ECO_CLUSTER)
proc spare {cluster half short index} {
  set name spare_${cluster}_${half}_${short}_$index
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no spare $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      fail "spare $name drives [$net getName]"
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_${cluster}_${half}_lo_* [$net getName]])} {
      fail "spare $name/[[$iterm getMTerm] getName] is not on a tie net of its cluster"
    }
  }
  return $inst
}

set nor4_cells {}
foreach half {a b} {
  for {set k 0} {$k < 4} {incr k} {
    lappend nor4_cells [spare $cluster $half NOR4xp75 $k]
  }
  set nand4_cell($half) [spare $cluster $half NAND4xp75 0]
}
set nor2_cell [spare $cluster a NOR2x2 0]
set or2_cell [spare $cluster a OR2x2 0]
if {$high_loads} {
  set inv_cell [spare $cluster a INVx2 0]
}

# Flops to NOR4, four each
# All ones does not depend on the order of the bits, so each NOR4 takes the
# four flops that give the least total distance between cell centres over
# all eight (Hungarian method, as the spare report assigns them).
set costs {}
for {set bit 0} {$bit < 32} {incr bit} {
  set row {}
  foreach nor4 $nor4_cells {
    lappend row {*}[lrepeat 4 [distance [centre $bit_flop($bit)] [centre $nor4]]]
  }
  lappend costs $row
}
array set nor4_bits {}
set total 0
foreach column [min_cost_assignment $costs] bit [lsort -integer [array names bit_flop]] {
  if {$column < 0} {
    fail "bit $bit was given no NOR4"
  }
  set slot [expr {$column / 4}]
  lappend nor4_bits($slot) $bit
  incr total [distance [centre $bit_flop($bit)] [centre [lindex $nor4_cells $slot]]]
}
foreach slot [lsort -integer [array names nor4_bits]] {
  set nor4 [lindex $nor4_cells $slot]
  set lengths [lmap bit $nor4_bits($slot) {format %.2f [expr {[distance [centre $bit_flop($bit)] [centre $nor4]] / double($dbu)}]}]
  puts $record "[$nor4 getName] takes bits [join $nor4_bits($slot) { }] at $lengths um"
}
puts $record [format "flop to NOR4 wire %.1f um in all" [expr {$total / double($dbu)}]]

# Rewiring
# Spares, their tie nets and any other net or cell that is touched may be
# dont_touch, which refuses a connection, so each is released for the edit
# and set again after it.
set released {}
proc release {object} {
  global released
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend released $object
  }
}

set touched_nets {}
proc touch {net} {
  global touched_nets
  if {[lsearch -exact $touched_nets $net] < 0} {
    lappend touched_nets $net
  }
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  release $inst
  release $net
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    release $old
    touch $old
    $iterm disconnect
  }
  touch $net
  $iterm connect $net
  puts $::record "[plain_name $inst]/$pin ([[$inst getMaster] getName]) [expr {$old eq {NULL} ? {open} : [$old getName]}] -> [$net getName]"
}

proc new_net {block name} {
  if {[$block findNet $name] ne "NULL"} {
    fail "net $name exists"
  }
  return [odb::dbNet_create $block $name]
}

# Layers and adjustment of the lane's own global route
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

# All ones, on QN
# The kit's flops give only QN, so a NOR4 is high when its four bits are all
# ones, each half's NAND4 is low when its 16 bits are, and the NOR2 of half a
# gives saturated.
set nibble_nets {}
foreach nor4 $nor4_cells slot {0 1 2 3 4 5 6 7} {
  foreach pin {A B C D} bit $nor4_bits($slot) {
    connect_pin $nor4 $pin [[$bit_flop($bit) findITerm QN] getNet]
  }
  set half [expr {$slot < 4 ? "a" : "b"}]
  set net [new_net $block eco_${cluster}_${half}_nibble_full_[expr {$slot % 4}]]
  connect_pin $nor4 Y $net
  lappend nibble_nets $net
}

set half_nets {}
foreach half {a b} first {0 4} {
  foreach pin {A B C D} offset {0 1 2 3} {
    connect_pin $nand4_cell($half) $pin [lindex $nibble_nets [expr {$first + $offset}]]
  }
  set net [new_net $block eco_${cluster}_${half}_half_full_n]
  connect_pin $nand4_cell($half) Y $net
  lappend half_nets $net
}

set saturated [new_net $block eco_${cluster}_saturated]
connect_pin $nor2_cell A [lindex $half_nets 0]
connect_pin $nor2_cell B [lindex $half_nets 1]
connect_pin $nor2_cell Y $saturated

# Gated event
# The OR2 of the event flop's QN and saturated is the active-low event, taken
# at the flop so that one gate serves every net below it. Saturated arrives
# last, so it takes the OR2's faster input (B). Loads of the high sense, below
# an odd number of inverters, take the INV of the gated event.
set gated_low [new_net $block eco_${cluster}_event_n]
connect_pin $or2_cell A $event_net
connect_pin $or2_cell B $saturated
connect_pin $or2_cell Y $gated_low
if {$high_loads} {
  set gated_high [new_net $block eco_${cluster}_event]
  connect_pin $inv_cell A $gated_low
  connect_pin $inv_cell Y $gated_high
}
foreach entry $moved_loads {
  lassign $entry load sense
  connect_pin [$load getInst] [[$load getMTerm] getName] [expr {$sense eq "low" ? $gated_low : $gated_high}]
}

foreach object $released {
  $object setDoNotTouch 1
}

# Wires of the touched nets go, and only those nets are routed again.
set destroyed 0
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts $record "touched nets [llength $touched_nets], wires destroyed $destroyed"

set results $::env(ECO_RESULTS)
set route_start [clock milliseconds]
global_route -end_incremental -congestion_report_file [file join $results eco_congestion.rpt]
set global_seconds [expr {([clock milliseconds] - $route_start) / 1000.0}]

set route_threads $::env(ECO_ROUTE_THREADS)
set_thread_count $route_threads
detailed_route -output_drc [file join $results eco_route_drc.rpt] -droute_end_iter 64 -verbose 1
set route_seconds [expr {([clock milliseconds] - $route_start) / 1000.0}]
set route_line [format "route time %.1f s (global %.1f s), %d threads" $route_seconds $global_seconds $route_threads]
puts $route_line
puts $record $route_line

# Placement must be exactly as before: same cells, masters, places and fill.
set places_after [cell_places $block]
if {[dict size $places_after] != [dict size $places_before]} {
  fail "cell count changed from [dict size $places_before] to [dict size $places_after]"
}
dict for {name place} $places_before {
  if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} {
    fail "cell $name changed: $place"
  }
}
puts $record "cells unchanged: [dict size $places_after]"
close $record

write_db [file join $results 6_1_fill.odb]
file copy -force [file join $start 6_final.sdc] [file join $results 6_1_fill.sdc]
