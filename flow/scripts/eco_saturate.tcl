# Saturating status counters and the metal revision step, from the spare cells of a routed level, wires only

set level $::env(ECO_LEVEL)
if {$level ni {lane top}} {
  error "eco_saturate.tcl: ECO_LEVEL is lane or top, not $level"
}
set start $::env(ECO_START)
set results $::env(ECO_RESULTS)
set threads $::env(ECO_THREADS)
set_thread_count $threads

foreach file $::env(ECO_LIBERTY) {
  read_liberty $file
}
read_db $start/6_final.odb
read_spef $start/6_final.spef
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set corner [sta::cmd_corner]

set record [open [file join $results eco_saturate.txt] w]
puts $record "# Metal-only saturation change of [$block getName], written by eco_saturate.tcl"
set connections [open [file join $results eco_connections.tsv] w]
puts $connections "# Connections set by the metal-only change of [$block getName], written by eco_saturate.tcl"
puts $connections "# instance<TAB>pin<TAB>net, names without escapes, net - for an open pin"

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

proc um {value} {
  format %.2f [expr {$value / double($::dbu)}]
}

# Rectilinear spanning tree over cell centres (Prim), the wire that a new
# net is predicted to take
proc tree_length {points} {
  set inside [list [lindex $points 0]]
  set outside [lrange $points 1 end]
  set total 0
  while {[llength $outside]} {
    set best ""
    foreach point $outside {
      foreach other $inside {
        set length [distance $point $other]
        if {$best eq "" || $length < $best} {
          set best $length
          set best_point $point
        }
      }
    }
    incr total $best
    lappend inside $best_point
    set outside [lreplace $outside [lsearch -exact $outside $best_point] [lsearch -exact $outside $best_point]]
  }
  return $total
}

proc pin_capacitance {inst pin} {
  set master [[$inst getMaster] getName]
  set lib_pins [get_lib_pins -quiet */$master/$pin]
  if {[llength $lib_pins] == 0} {
    fail "no Liberty pin $master/$pin"
  }
  return [get_property [lindex $lib_pins 0] capacitance]
}

# Load on a net as extracted for the start, pins included, fF
proc net_load {net} {
  set sta_net [sta::db_net_to_sta $net]
  if {[$sta_net wire_capacitance $::corner max] <= 0} {
    fail "[$net getName] has no wire in the start's parasitics"
  }
  expr {[$sta_net capacitance $::corner max] * 1e15}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "[$net getName] has no driving cell"
}

proc find_plain {name} {
  foreach inst [$::block getInsts] {
    if {[plain_name $inst] eq $name} {
      return $inst
    }
  }
  fail "no cell $name"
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
proc sort_loads {net sense depth} {
  global counter_inputs moved_loads record
  if {$depth > 8} {
    fail "more than 8 buffers or inverters in a row below [$net getName]"
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    lassign [reach_counts $load] inside outside
    set inst [$load getInst]
    set label [load_label $load $net]
    set kind [repeater_kind $inst]
    if {$inside && !$outside} {
      lappend moved_loads [list $load $sense $net]
      puts $record "  moved load $label, $sense, reaches $inside counter inputs"
    } elseif {!$inside} {
      puts $record "  kept load $label"
    } elseif {$kind ne ""} {
      set out_net [output_net $inst]
      if {$out_net eq "NULL"} {
        fail "$label has no output net"
      }
      puts $record "  followed $label, $kind, reaches $inside counter inputs and $outside other ends"
      set next_sense [expr {$kind eq "inverter" ? ($sense eq "low" ? "high" : "low") : $sense}]
      sort_loads $out_net $next_sense [expr {$depth + 1}]
    } else {
      fail "$label feeds the counter and $outside other ends"
    }
  }
}

proc reach_counts {load} {
  set inside 0
  set outside 0
  foreach item [cone_ends $load] {
    if {[dict exists $::counter_inputs $item]} {
      incr inside
    } else {
      incr outside
    }
  }
  list $inside $outside
}

proc load_label {load net} {
  set inst [$load getInst]
  return "[plain_name $inst]/[[$load getMTerm] getName] ([[$inst getMaster] getName]) on [$net getName]"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Gate points
# Repair often carries the event to the counter through a buffer or inverter
# that feeds only the counter, placed near the event's flop. Gating above it
# would run the event out to the counter's spares and back, so each such
# repeater in a row also gives a gate point at its output, whose counter
# loads then move. A point is a list of its net, the net's sense and its
# moved loads.
proc gate_points {event_net moved} {
  set points [list [list $event_net low $moved]]
  while {[llength $moved] == 1} {
    lassign [lindex $moved 0] load sense
    set inst [$load getInst]
    set kind [repeater_kind $inst]
    set net [output_net $inst]
    if {$kind eq "" || $net eq "NULL"} {
      break
    }
    set sense [expr {$kind eq "inverter" ? ($sense eq "low" ? "high" : "low") : $sense}]
    set moved {}
    foreach next [$net getITerms] {
      if {![$next isInputSignal]} {
        continue
      }
      lassign [reach_counts $next] inside outside
      if {$inside && $outside} {
        return $points
      }
      if {$inside} {
        lappend moved [list $next $sense $net]
      }
    }
    if {![llength $moved]} {
      break
    }
    lappend points [list $net $sense $moved]
  }
  return $points
}

# A spare is free while every input is on a tie net of its cluster and its
# output is open. Spares are named spare_GROUP_HALF_MASTER_K.
proc spare {cluster half short index} {
  set name spare_${cluster}_${half}_${short}_$index
  set inst [$::block findInst $name]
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

proc free_spare {inst cluster} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_${cluster}_lo_* [$net getName]])} {
      return 0
    }
  }
  return 1
}

# Wires of the change for the prediction, one row a net
set wire_rows {}
proc wire_row {counter part net driver kept pins length} {
  set start 0
  set existing [$::block findNet $net]
  if {$existing ne "NULL" && [$existing getWire] ne "NULL"} {
    set start [[$existing getWire] getLength]
  }
  lappend ::wire_rows [list $counter $part $net [plain_name $driver] [[$driver getMaster] getName] \
    [format %.3f $kept] [format %.3f $pins] [um $start] [um $length]]
}

# Plan of every counter
# Nothing is connected until every counter has its flops, event or enable,
# spares and wires, and the wires beyond the detect tree are within reach.
set counters {}
foreach {group prefix source} $::env(ECO_COUNTERS) {
  lappend counters $group
  puts $record ""
  puts $record "counter $group ($prefix)"

  # Flops by bit
  array unset bit_flop
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[string first $prefix $name] != 0 || ![[$inst getMaster] isSequential]} {
      continue
    }
    if {![regexp {^(\d+)\]} [string range $name [string length $prefix] end] -> bit] || [info exists bit_flop($bit)]} {
      fail "counter $group: $name gives no bit or a bit twice"
    }
    set bit_flop($bit) $inst
  }
  for {set bit 0} {$bit < 32} {incr bit} {
    if {![info exists bit_flop($bit)]} {
      fail "counter $group has no flop for bit $bit"
    }
  }
  if {[array size bit_flop] != 32} {
    fail "counter $group has [array size bit_flop] flops, not 32"
  }
  set flops($group) [array get bit_flop]

  # Increment
  if {$level eq "lane"} {
    set event_insts {}
    foreach inst [$block getInsts] {
      set name [plain_name $inst]
      if {($name eq $source || [string first "$source\$" $name] == 0) && [[$inst getMaster] isSequential]} {
        lappend event_insts $inst
      }
    }
    if {[llength $event_insts] != 1} {
      fail "[llength $event_insts] flops match $source, not one"
    }
    set event_flop($group) [lindex $event_insts 0]
    set event_term [$event_flop($group) findITerm QN]
    if {$event_term eq "NULL" || [$event_term getNet] eq "NULL"} {
      fail "$source has no QN net"
    }
    set event_net [$event_term getNet]
    puts $record "  event [plain_name $event_flop($group)] QN, net [$event_net getName], active low"
    set counter_inputs {}
    foreach bit [array names bit_flop] {
      dict set counter_inputs "[$bit_flop($bit) getName] D" 1
    }
    set moved_loads {}
    sort_loads $event_net low 0
    if {![llength $moved_loads]} {
      fail "no load below [$event_net getName] feeds only counter $group"
    }
    set points($group) [gate_points $event_net $moved_loads]
  } else {
    set kept_cell($group) [find_plain $source]
    set kept_input [$kept_cell($group) findITerm A]
    if {$kept_input eq "NULL" || [$kept_input getNet] eq "NULL"} {
      fail "$source has no net on its input A"
    }
    set request_net($group) [$kept_input getNet]
    puts $record "  count enable $source ([[$kept_cell($group) getMaster] getName]), request net [$request_net($group) getName]"
  }

  # Spares of the counter's two clusters, the 4 NOR4 and the NAND4 of each
  # half; the gates after the NAND4s are taken from half a once the gate
  # point is chosen.
  set nor4_cells($group) {}
  foreach half {a b} {
    for {set k 0} {$k < 4} {incr k} {
      lappend nor4_cells($group) [spare $group $half NOR4xp75 $k]
    }
    set nand4_cell($group,$half) [spare $group $half NAND4xp75 0]
  }

  # Flops to NOR4, four each
  # All ones does not depend on the order of the bits, so each NOR4 takes the
  # four flops that give the least total distance between cell centres over
  # all eight (Hungarian method, as the spare report assigns them).
  set costs {}
  for {set bit 0} {$bit < 32} {incr bit} {
    set row {}
    foreach nor4 $nor4_cells($group) {
      lappend row {*}[lrepeat 4 [distance [centre $bit_flop($bit)] [centre $nor4]]]
    }
    lappend costs $row
  }
  array unset slot_bits
  set total 0
  foreach column [min_cost_assignment $costs] bit [lsort -integer [array names bit_flop]] {
    if {$column < 0} {
      fail "counter $group: bit $bit was given no NOR4"
    }
    set slot [expr {$column / 4}]
    lappend slot_bits($slot) $bit
    incr total [distance [centre $bit_flop($bit)] [centre [lindex $nor4_cells($group) $slot]]]
  }
  set nor4_bits($group) [array get slot_bits]
  foreach slot [lsort -integer [array names slot_bits]] {
    set nor4 [lindex $nor4_cells($group) $slot]
    set lengths [lmap bit $slot_bits($slot) {um [distance [centre $bit_flop($bit)] [centre $nor4]]}]
    puts $record "  [$nor4 getName] takes bits [join $slot_bits($slot) { }] at $lengths um"
  }
  puts $record "  flop to NOR4 wire [um $total] um in all"
}

# Reach of the drivers
# Load at which each driver's output reaches the slew limit at SS, with an
# input at the limit, as the spare report's reach rows.
set driver_masters {OR2x2_ASAP7_75t_L AND2x2_ASAP7_75t_L INVx2_ASAP7_75t_L}
foreach group $counters {
  if {$level eq "lane"} {
    foreach point $points($group) {
      lappend driver_masters [[[[driver_of [lindex $point 0]] getInst] getMaster] getName]
    }
  }
}
set reach_path [file join $results eco_reach.txt]
if {[catch {exec {*}$::env(ECO_REACH) --masters {*}[lsort -unique $driver_masters] --output $reach_path 2>@1} output]} {
  puts $output
  fail "the reach table could not be written"
}
set handle [open $reach_path]
while {[gets $handle line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "wire_ff_per_um"} {
    set wire_cap [lindex $fields 1]
  } elseif {[llength $fields] == 3 && ![string match #* $line]} {
    set load_limit([lindex $fields 0]) [lindex $fields 1]
  }
}
close $handle
if {![info exists wire_cap]} {
  fail "$reach_path gives no wire capacitance"
}

# Wire from a net's routed pins to a new one: the branch from the nearest
# pin, moved ones included, since their wire is kept in the load.
proc branch_length {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    set length [distance [centre [$iterm getInst]] $point]
    if {$best eq "" || $length < $best} {
      set best $length
    }
  }
  return $best
}

# Lane gate points
# Each point gives two wires beyond the detect tree: its net to the gate, and
# the gate to the moved loads (through the INV for loads of the other sense).
# The point with the least added wire whose drivers stay within reach is
# taken.
proc point_wires {group point gate inv} {
  lassign $point net sense moved
  set leaving 0.0
  set same {}
  set other {}
  foreach entry $moved {
    lassign $entry load load_sense load_net
    if {$load_net eq $net} {
      set leaving [expr {$leaving + [pin_capacitance [$load getInst] [[$load getMTerm] getName]]}]
    }
    if {$load_sense eq $sense} {
      lappend same $load
    } else {
      lappend other $load
    }
  }
  set driver [[driver_of $net] getInst]
  set wires [list [list added [$net getName] $driver [expr {[net_load $net] - $leaving}] \
    [pin_capacitance $gate A] [branch_length $net [centre $gate]]]]
  set points [list [centre $gate]]
  set pins 0.0
  if {[llength $other]} {
    lappend points [centre $inv]
    set pins [pin_capacitance $inv A]
  }
  foreach load $same {
    lappend points [centre [$load getInst]]
    set pins [expr {$pins + [pin_capacitance [$load getInst] [[$load getMTerm] getName]]}]
  }
  set gated [expr {$sense eq "low" ? "eco_${group}_event_n" : "eco_${group}_event"}]
  lappend wires [list added $gated $gate 0 $pins [tree_length $points]]
  if {[llength $other]} {
    set points [list [centre $inv]]
    set pins 0.0
    foreach load $other {
      lappend points [centre [$load getInst]]
      set pins [expr {$pins + [pin_capacitance [$load getInst] [[$load getMTerm] getName]]}]
    }
    set inverted [expr {$sense eq "low" ? "eco_${group}_event" : "eco_${group}_event_n"}]
    lappend wires [list added $inverted $inv 0 $pins [tree_length $points]]
  }
  return $wires
}

foreach group $counters {
  if {$level ne "lane"} {
    continue
  }
  set best ""
  foreach point $points($group) {
    lassign $point net sense moved
    # A low event is gated by the OR2 with saturated, a high one by the AND2
    # with not-saturated.
    set gate [expr {$sense eq "low" ? "OR2x2" : "AND2x2"}]
    set point_gate [$block findInst spare_${group}_a_${gate}_0]
    set inv [$block findInst spare_${group}_a_INVx2_0]
    if {$point_gate eq "NULL" || $inv eq "NULL"} {
      fail "counter $group: its cluster has no $gate or INVx2"
    }
    set added 0
    set over 0.0
    foreach wire [point_wires $group $point $point_gate $inv] {
      lassign $wire part name driver kept pins length
      incr added $length
      set load [expr {$kept + $pins + $length / double($dbu) * $wire_cap}]
      set master [[$driver getMaster] getName]
      if {![info exists load_limit($master)]} {
        fail "no reach for $master"
      }
      set over [expr {max($over, $load - $load_limit($master))}]
    }
    set fits [expr {$over <= 0}]
    puts $record [format "  gate point %s (%s), %d loads move, %s um added, %s" [$net getName] $sense \
      [llength $moved] [um $added] [expr {$fits ? "within reach" : [format "%.2f fF over reach" $over]}]]
    set key [list [expr {!$fits}] $added]
    if {$best eq "" || [lindex $key 0] < [lindex $best_key 0]
        || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
      set best $point
      set best_key $key
    }
  }
  set chosen($group) $best
  puts $record "  gate point taken: [[lindex $best 0] getName] ([lindex $best 1])"
}

# Wires of every counter, one row a net
set taken_gates {}
foreach group $counters {
  array unset bit_flop
  array set bit_flop $flops($group)
  array unset slot_bits
  array set slot_bits $nor4_bits($group)

  # Gates after the NAND4s
  # A low event takes the NOR2 (saturated) and the OR2, a high event or the
  # top's enable takes the OR2 (not-saturated) and the AND2.
  if {$level eq "lane" && [lindex $chosen($group) 1] eq "low"} {
    set last_cell($group) [spare $group a NOR2x2 0]
    set gate_cell($group) [spare $group a OR2x2 0]
    set saturation_net($group) eco_${group}_saturated
  } elseif {$level eq "lane"} {
    set last_cell($group) [spare $group a OR2x2 0]
    set gate_cell($group) [spare $group a AND2x2 0]
    set saturation_net($group) eco_${group}_not_saturated
  } else {
    # At the top the AND2 sits on the request's path into the kept buffer,
    # which had little setup slack to spare in the coalesce top, so the free
    # AND2 of the level that adds the least wire to that path is taken.
    set last_cell($group) [spare $group a OR2x2 0]
    set request_driver [[driver_of $request_net($group)] getInst]
    set best ""
    foreach inst [$block getInsts] {
      if {![regexp {^spare_(.+)_AND2x2_\d+$} [$inst getName] -> cluster] || [lsearch -exact $taken_gates $inst] >= 0
          || ![free_spare $inst $cluster]} {
        continue
      }
      set detour [expr {[distance [centre $request_driver] [centre $inst]] + [distance [centre $inst] [centre $kept_cell($group)]]}]
      if {$best eq "" || $detour < $best_detour} {
        set best $inst
        set best_detour $detour
      }
    }
    if {$best eq ""} {
      fail "no free AND2 for $group"
    }
    set gate_cell($group) $best
    lappend taken_gates $best
    set saturation_net($group) eco_${group}_not_saturated
    puts $record "  $group takes [$best getName], [um $best_detour] um from the request's driver to the kept cell"
  }
  if {$level eq "lane"} {
    lassign $chosen($group) net sense moved
    set inverted 0
    foreach entry $moved {
      if {[lindex $entry 1] ne $sense} {
        set inverted 1
      }
    }
    if {$inverted} {
      set inv_cell($group) [spare $group a INVx2 0]
    }
  }

  # Detect tree
  # A QN net keeps its wire and gains a branch from the flop to its NOR4.
  foreach slot [lsort -integer [array names slot_bits]] {
    set nor4 [lindex $nor4_cells($group) $slot]
    foreach bit $slot_bits($slot) pin {A B C D} {
      set qn_net [[$bit_flop($bit) findITerm QN] getNet]
      if {$qn_net eq "NULL"} {
        fail "counter $group bit $bit has no QN net"
      }
      wire_row $group detect [$qn_net getName] $bit_flop($bit) [net_load $qn_net] [pin_capacitance $nor4 $pin] \
        [distance [centre $bit_flop($bit)] [centre $nor4]]
    }
    set half [expr {$slot < 4 ? "a" : "b"}]
    set nand4 $nand4_cell($group,$half)
    wire_row $group detect eco_${group}_${half}_nibble_full_[expr {$slot % 4}] $nor4 0 \
      [pin_capacitance $nand4 [lindex {A B C D} [expr {$slot % 4}]]] [distance [centre $nor4] [centre $nand4]]
  }
  foreach half {a b} pin {A B} {
    wire_row $group detect eco_${group}_${half}_half_full_n $nand4_cell($group,$half) 0 \
      [pin_capacitance $last_cell($group) $pin] [distance [centre $nand4_cell($group,$half)] [centre $last_cell($group)]]
  }
  set saturation_pin [expr {$level eq "lane" ? "B" : "A"}]
  set saturation_part [expr {$level eq "lane" || [$gate_cell($group) getName] eq "spare_${group}_a_AND2x2_0" ? "detect" : "added"}]
  wire_row $group $saturation_part $saturation_net($group) $last_cell($group) 0 \
    [pin_capacitance $gate_cell($group) $saturation_pin] [distance [centre $last_cell($group)] [centre $gate_cell($group)]]

  # Beyond the detect tree
  if {$level eq "lane"} {
    set inv [expr {[info exists inv_cell($group)] ? $inv_cell($group) : [$block findInst spare_${group}_a_INVx2_0]}]
    foreach wire [point_wires $group $chosen($group) $gate_cell($group) $inv] {
      lassign $wire part name driver kept pins length
      wire_row $group $part $name $driver $kept $pins $length
    }
  } else {
    set request_driver [[driver_of $request_net($group)] getInst]
    wire_row $group added [$request_net($group) getName] $request_driver \
      [expr {[net_load $request_net($group)] - [pin_capacitance $kept_cell($group) A]}] \
      [pin_capacitance $gate_cell($group) B] [branch_length $request_net($group) [centre $gate_cell($group)]]
    wire_row $group added eco_${group}_enable $gate_cell($group) 0 [pin_capacitance $kept_cell($group) A] \
      [distance [centre $gate_cell($group)] [centre $kept_cell($group)]]
  }
}

# Revision bit
# The bit's net moves from the tie-low cell to the tie-high cell beside it.
if {[info exists ::env(ECO_REVISION_PAIR)] && $::env(ECO_REVISION_PAIR) ne ""} {
  lassign $::env(ECO_REVISION_PAIR) low_name low_pin high_name high_pin
  set tie_low [find_plain $low_name]
  set tie_high [find_plain $high_name]
  set low_term [$tie_low findITerm $low_pin]
  set high_term [$tie_high findITerm $high_pin]
  if {$low_term eq "NULL" || $high_term eq "NULL"} {
    fail "revision pair has no pins $low_pin and $high_pin"
  }
  set bit_net [$low_term getNet]
  if {$bit_net eq "NULL" || [llength [$bit_net getITerms]] < 2} {
    fail "$low_name drives no load"
  }
  set open_net [$high_term getNet]
  if {$open_net ne "NULL" && ([llength [$open_net getITerms]] > 1 || [llength [$open_net getBTerms]])} {
    fail "$high_name/$high_pin is connected to [$open_net getName]"
  }
}

# Prediction before routing
set wires_path [file join $results eco_wires_in.tsv]
set handle [open $wires_path w]
puts $handle "# Wires of the metal-only change before routing, written by eco_saturate.tcl"
puts $handle [join {counter part net driver driver_master kept_ff new_pins_ff start_um added_um} \t]
foreach row $wire_rows {
  puts $handle [join $row \t]
}
close $handle
set prediction [file join $results eco_prediction.tsv]
if {[catch {exec {*}$::env(ECO_PREDICT) --wires $wires_path --output $prediction 2>@1} output]} {
  puts $output
  fail "a wire beyond the detect tree is out of its driver's reach, or the prediction failed"
}
puts $output
puts $record ""
puts $record "prediction: [lindex [split [string trim $output] \n] end]"

# Rewiring
# Spares, their tie nets, the kept cells and revision ties are dont_touch,
# which refuses a connection, so each is released for the edit and set again
# after it.
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_SIGNAL_LAYERS) 0.25
global_route -start_incremental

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
  puts $::record "  [plain_name $inst]/$pin ([[$inst getMaster] getName]) [expr {$old eq {NULL} ? {open} : [$old getName]}] -> [$net getName]"
  puts $::connections [join [list [plain_name $inst] $pin [plain_name $net]] \t]
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    fail "net $name exists"
  }
  return [odb::dbNet_create $::block $name]
}

set reconnected 0
foreach group $counters {
  puts $record ""
  puts $record "rewiring of $group"
  array unset bit_flop
  array set bit_flop $flops($group)
  array unset slot_bits
  array set slot_bits $nor4_bits($group)
  array unset gated
  set used {}

  # All ones, on QN
  # The kit's flops give only QN, so a NOR4 is high when its four bits are all
  # ones and each half's NAND4 is low when its 16 bits are.
  set nibble_nets {}
  foreach nor4 $nor4_cells($group) slot {0 1 2 3 4 5 6 7} {
    foreach pin {A B C D} bit $slot_bits($slot) {
      connect_pin $nor4 $pin [[$bit_flop($bit) findITerm QN] getNet]
    }
    set half [expr {$slot < 4 ? "a" : "b"}]
    set net [new_net eco_${group}_${half}_nibble_full_[expr {$slot % 4}]]
    connect_pin $nor4 Y $net
    lappend nibble_nets $net
    lappend used $nor4
  }
  set half_nets {}
  foreach half {a b} first {0 4} {
    foreach pin {A B C D} offset {0 1 2 3} {
      connect_pin $nand4_cell($group,$half) $pin [lindex $nibble_nets [expr {$first + $offset}]]
    }
    set net [new_net eco_${group}_${half}_half_full_n]
    connect_pin $nand4_cell($group,$half) Y $net
    lappend half_nets $net
    lappend used $nand4_cell($group,$half)
  }

  # Gate
  # In the lane saturated arrives last and takes the gate's faster input (B).
  set saturation [new_net $saturation_net($group)]
  connect_pin $last_cell($group) A [lindex $half_nets 0]
  connect_pin $last_cell($group) B [lindex $half_nets 1]
  connect_pin $last_cell($group) Y $saturation
  lappend used $last_cell($group) $gate_cell($group)
  if {$level eq "lane"} {
    lassign $chosen($group) point_net sense moved
    set gated($sense) [new_net [expr {$sense eq "low" ? "eco_${group}_event_n" : "eco_${group}_event"}]]
    connect_pin $gate_cell($group) A $point_net
    connect_pin $gate_cell($group) B $saturation
    connect_pin $gate_cell($group) Y $gated($sense)
    if {[info exists inv_cell($group)]} {
      set other [expr {$sense eq "low" ? "high" : "low"}]
      set gated($other) [new_net [expr {$other eq "low" ? "eco_${group}_event_n" : "eco_${group}_event"}]]
      connect_pin $inv_cell($group) A $gated($sense)
      connect_pin $inv_cell($group) Y $gated($other)
      lappend used $inv_cell($group)
    }
    foreach entry $moved {
      lassign $entry load load_sense
      connect_pin [$load getInst] [[$load getMTerm] getName] $gated($load_sense)
    }
    set moved_count [llength $moved]
  } else {
    # The request is the late input here, so it takes B.
    set enable [new_net eco_${group}_enable]
    connect_pin $gate_cell($group) A $saturation
    connect_pin $gate_cell($group) B $request_net($group)
    connect_pin $gate_cell($group) Y $enable
    connect_pin $kept_cell($group) A $enable
    set moved_count 1
  }
  puts $record "  spares used ([llength $used]): [join [lmap inst $used {$inst getName}] { }]"
  puts $record "  loads moved: $moved_count"
  incr reconnected [llength $used]
}

if {[info exists bit_net]} {
  puts $record ""
  puts $record "revision bit"
  release $tie_low
  release $tie_high
  release $bit_net
  $low_term disconnect
  puts $connections [join [list $low_name $low_pin -] \t]
  puts $record "  $low_name/$low_pin [$bit_net getName] -> open"
  if {$open_net ne "NULL"} {
    set open_name [$open_net getName]
    release $open_net
    $high_term disconnect
    if {[$open_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$open_net getWire]
    }
    odb::dbNet_destroy $open_net
    puts $record "  $high_name/$high_pin left its open net $open_name, which is removed"
  }
  connect_pin $tie_high $high_pin $bit_net
  incr reconnected
}

foreach object $released {
  $object setDoNotTouch 1
}
close $connections

# Wires of the touched nets go, and only those nets are routed again.
set destroyed 0
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts $record ""
puts $record "cells reconnected $reconnected, touched nets [llength $touched_nets], wires destroyed $destroyed"

set route_start [clock milliseconds]
global_route -end_incremental -congestion_report_file [file join $results eco_congestion.rpt]
set global_seconds [expr {([clock milliseconds] - $route_start) / 1000.0}]
detailed_route -output_drc [file join $results eco_route_drc.rpt] -droute_end_iter 64 -verbose 1
set route_seconds [expr {([clock milliseconds] - $route_start) / 1000.0}]
set route_line [format "route time %.1f s (global %.1f s), %d threads" $route_seconds $global_seconds $threads]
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
set unchanged "cells unchanged: [dict size $places_after]"
puts $unchanged
puts $record $unchanged
close $record

write_db [file join $results 6_1_fill.odb]
file copy -force [file join $start 6_final.sdc] [file join $results 6_1_fill.sdc]
