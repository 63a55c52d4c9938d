# Inserted cells by class, by the nets they serve and by the wires they split

set level $::env(BUFFER_LEVEL)
if {$level ni {lane top}} {
  error "buffer_classes.tcl: BUFFER_LEVEL is lane or top, not $level"
}
read_db $::env(BUFFER_LAYOUT)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Classes by name
# Cells of synthesis are named _N_ or carry their module's path; every step
# that inserts cells names them by its own prefix.
proc cell_class {inst} {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$inst getName]
  if {$type in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match FILLER* $name] || [string match DECAP* $name]} {
    return fill
  }
  if {[$master isBlock]} {
    return block
  }
  if {[string match spare_* $name]} {
    return spare
  }
  if {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    return tie
  }
  if {[regexp {^_\d+_$} $name] || [string first . $name] >= 0 || [string first {$} $name] >= 0} {
    return logic
  }
  switch -regexp -- $name {
    {^rebuffer\d+$} { return setup }
    {^load_slew\d+$} { return slew }
    {^hold\d+$} { return hold }
    {^(input|output)\d+$} { return port }
    {^remap\d+$} { return remap }
    {^(clkbuf|clknet|clkload|clkinv|lane_clock_delay|sram_clock_buffer)} { return clock }
    {^scan_(in|out)_buffer} { return scan }
  }
  regsub {\d+$} $name {} prefix
  return "other:$prefix"
}

set class_order {setup slew hold port clock remap scan tie spare}
set class_names {
  setup "setup repair (rebuffer)"
  slew "slew and load (load_slew)"
  hold "hold (hold)"
  port "port buffers (input, output)"
  clock "clock tree"
  remap "rebuilt logic (remap)"
  scan "scan port buffers"
  tie "tie cells"
  spare "spare cells and their ties"
}

# Labels of the far ends of a net
# A label names a unit (the first part of a cell's path), a port group, a
# lane pin group at the top, a macro, or the scan and clock pins of flops.
# Unnamed cells (synthesis logic and inserted cells) pass the search on.
proc name_of {object} {
  string map {\\ {}} [$object getName]
}

proc pin_group {name} {
  regexp {^([a-z]+)} $name -> group
  if {$group eq "test"} {
    return scan
  }
  return $group
}

proc named_label {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set name [name_of $inst]
  if {[[$inst getMaster] isBlock]} {
    if {[[$inst getMaster] getName] eq "sge_lane"} {
      return "lane.[pin_group $pin]"
    }
    regexp {^([^.]+)} $name -> unit
    return "$unit.macro"
  }
  if {[regexp {^([^.]+)\.} $name -> unit]} {
    switch -- $pin {
      SI - SE { return scan }
      CLK - GCLK { return clock }
    }
    return $unit
  }
  return ""
}

proc fanin_labels {net} {
  if {[info exists ::fanin($net)]} {
    return $::fanin($net)
  }
  set ::fanin($net) {}
  set labels {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend labels "port.[pin_group [$bterm getName]]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set label [named_label $iterm]
    if {$label ne ""} {
      lappend labels $label
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend labels {*}[fanin_labels [$input getNet]]
      }
    }
  }
  set ::fanin($net) [lsort -unique $labels]
}

proc fanout_labels {net} {
  if {[info exists ::fanout($net)]} {
    return $::fanout($net)
  }
  set ::fanout($net) {}
  set labels {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      lappend labels "port.[pin_group [$bterm getName]]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set label [named_label $iterm]
    if {$label ne ""} {
      lappend labels $label
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend labels {*}[fanout_labels [$output getNet]]
      }
    }
  }
  set ::fanout($net) [lsort -unique $labels]
}

# Net groups of the top
# A net that also feeds scan inputs counts by its functional loads.
proc functional_loads {to} {
  lsearch -all -inline -not -regexp $to {^(scan|clock|lane\.scan|port\.scan)$}
}

proc top_group {from to} {
  if {"clock" in $to || "lane.clk" in $to || [lsearch -glob $from port.*clk] >= 0} {
    return clock
  }
  set to [functional_loads $to]
  set ends [concat $from $to]
  if {![llength $to] || [lsearch -glob $from *.scan] >= 0} {
    return "scan and test"
  }
  if {"lane.seg" in $to} {
    return "segment data to the lanes"
  }
  if {"lane.rng" in $to || "lane.cfg" in $to || "lane.rst" in $to} {
    return "spine broadcast (ranges, control)"
  }
  if {"lane.out" in $ends || "u_gather" in $ends || "port.out" in $ends} {
    return "gather hops"
  }
  if {"u_regs" in $ends || "lane.sts" in $ends || "port.apb" in $ends || "u_ctrl" in $ends} {
    return "APB and status"
  }
  if {"u_seg_in" in $ends || "port.seg" in $ends || "lane.seg" in $from} {
    return "segment input"
  }
  if {"u_sel_decode" in $ends || "port.sel" in $ends} {
    return "selection decoder"
  }
  if {"u_reset_sync" in $ends} {
    return reset
  }
  return other
}

# Net groups of the lane: the units at both ends, SRAM inputs and the ports
proc lane_group {from to} {
  if {"clock" in $to} {
    return clock
  }
  set to [functional_loads $to]
  if {![llength $to] || "port.scan" in $from} {
    return "scan and test"
  }
  set target [lsearch -inline -glob $to *.macro]
  if {$target ne ""} {
    return "SRAM inputs ($target)"
  }
  set inputs [lsearch -all -inline -glob $from port.*]
  set outputs [lsearch -all -inline -glob $to port.*]
  if {[llength $outputs]} {
    return "to ports ([join $outputs +])"
  }
  if {[llength $inputs]} {
    return "from ports ([join $inputs +])"
  }
  set from_units [lsearch -all -inline -not -glob $from port.*]
  set to_units [lsearch -all -inline -not -glob $to port.*]
  if {[llength $from_units] > 2} {
    set from_units [concat [lrange $from_units 0 1] ...]
  }
  if {[llength $to_units] > 2} {
    set to_units [concat [lrange $to_units 0 1] ...]
  }
  return "[join $from_units +] to [join $to_units +]"
}

# Inserted trees
# A tree is the net that synthesis wrote, now split by inserted buffers and
# inverters. Its span is the half perimeter of its driver and its real loads,
# and its wire is read per layer from the global route's guides.
proc is_repeater {inst} {
  if {[lsearch -exact {setup slew hold port clock scan} [cell_class $inst]] < 0} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc tree_root {net} {
  for {set steps 0} {$steps < 200} {incr steps} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return $net
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return NULL
    }
  }
  return $net
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc term_point {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc guide_length {net} {
  set lengths {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
  }
  return $lengths
}

proc tree_of {root} {
  if {[info exists ::trees($root)]} {
    return $::trees($root)
  }
  set points {}
  set loads 0
  set wires {}
  set pending [list $root]
  set driver [$root getFirstOutput]
  if {$driver ne "NULL"} {
    lappend points [pin_point $driver]
  }
  foreach bterm [$root getBTerms] {
    lappend points [term_point $bterm]
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    dict for {layer length} [guide_length $net] {
      dict incr wires $layer $length
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
        continue
      }
      lappend points [pin_point $iterm]
      incr loads
    }
    if {$net ne $root} {
      foreach bterm [$net getBTerms] {
        lappend points [term_point $bterm]
        incr loads
      }
    }
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span 0.0
  if {[llength $points] > 1} {
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
  }
  set ::trees($root) [list $span $loads $wires]
}

proc span_bin {span} {
  foreach limit {10 25 50 100 200} {
    if {$span < $limit} {
      return "< $limit um"
    }
  }
  return ">= 200 um"
}

proc fanout_bin {loads} {
  foreach limit {2 5 17 65} {
    if {$loads < $limit} {
      return [expr {$limit == 2 ? "1" : "< $limit"}]
    }
  }
  return ">= 65"
}

proc layer_bin {wires} {
  set total 0
  set best ""
  set best_length 0
  dict for {layer length} $wires {
    incr total $length
    if {$length > $best_length} {
      set best $layer
      set best_length $length
    }
  }
  if {!$total} {
    return "not routed"
  }
  return $best
}

# Count
set counts {}
set area {}
set logic 0
set rows {}
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  if {$class in {fill block}} {
    continue
  }
  set master [$inst getMaster]
  dict incr counts $class
  dict set area $class [expr {[dict exists $area $class] ? [dict get $area $class] : 0.0}]
  dict set area $class [expr {[dict get $area $class] + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {$class in {logic tie remap clock spare}} {
    continue
  }

  set input NULL
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal] && $input eq "NULL"} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal] && $output eq "NULL"} {
      set output [$iterm getNet]
    }
  }
  set from [expr {$input eq "NULL" ? {} : [fanin_labels $input]}]
  set to [expr {$output eq "NULL" ? {} : [fanout_labels $output]}]
  if {$level eq "top"} {
    set group [top_group $from $to]
  } else {
    set group [lane_group $from $to]
  }
  set root [expr {$output eq "NULL" ? "NULL" : [tree_root $output]}]
  if {$root eq "NULL"} {
    lassign {0.0 0 {}} span loads wires
  } else {
    lassign [tree_of $root] span loads wires
  }
  lappend rows [list [$inst getName] [$master getName] $class $group [join $from +] [join $to +] \
    [format %.1f $span] $loads [layer_bin $wires] $wires]
}

# Report
proc table {channel title rows class_key value_key classes {limit 40}} {
  set totals {}
  set keys {}
  foreach row $rows {
    set key [lindex $row $value_key]
    dict incr totals [list [lindex $row $class_key] $key]
    if {$key ni $keys} {
      lappend keys $key
    }
  }
  set sums {}
  foreach key $keys {
    set sum 0
    foreach class $classes {
      if {[dict exists $totals [list $class $key]]} {
        incr sum [dict get $totals [list $class $key]]
      }
    }
    lappend sums [list $key $sum]
  }
  puts $channel "\n$title"
  set header [format "%-44s" ""]
  foreach class $classes {
    append header [format " %8s" $class]
  }
  puts $channel "$header    total"
  set sorted [lsort -integer -decreasing -index 1 $sums]
  foreach pair [lrange $sorted 0 [expr {$limit - 1}]] {
    lassign $pair key sum
    set line [format "%-44s" [string range $key 0 43]]
    foreach class $classes {
      set count [expr {[dict exists $totals [list $class $key]] ? [dict get $totals [list $class $key]] : 0}]
      append line [format " %8d" $count]
    }
    puts $channel [format "%s %8d" $line $sum]
  }
  if {[llength $sorted] > $limit} {
    set rest 0
    foreach pair [lrange $sorted $limit end] {
      incr rest [lindex $pair 1]
    }
    puts $channel [format "%-44s %s %8d" "[expr {[llength $sorted] - $limit}] more" [string repeat " " [expr {9 * [llength $classes] - 1}]] $rest]
  }
}

set report [open $::env(BUFFER_REPORT) w]
puts $report "$level, [file tail $::env(BUFFER_LAYOUT)]"
puts $report "\ncells by class"
set inserted 0
foreach class [concat logic $class_order [lsort [lsearch -all -inline -glob [dict keys $counts] other:*]]] {
  if {![dict exists $counts $class]} {
    continue
  }
  set name [expr {[dict exists $class_names $class] ? [dict get $class_names $class] : $class}]
  if {$class eq "logic"} {
    set name "synthesis logic and registers"
  }
  puts $report [format "%-34s %8d %10.1f um2" $name [dict get $counts $class] [dict get $area $class]]
  if {$class ni {logic tie spare}} {
    incr inserted [dict get $counts $class]
  }
}
puts $report [format "%-34s %8d" "inserted, ties and spares left out" $inserted]

set classes [lsearch -all -inline -not -regexp [concat $class_order [lsort [lsearch -all -inline -glob [dict keys $counts] other:*]]] {^(clock|remap|tie|spare)$}]
set classes [lmap class $classes {expr {[dict exists $counts $class] ? $class : [continue]}}]
table $report "buffers by net group" $rows 2 3 $classes
set detail [lmap row $rows {lreplace $row 6 7 [span_bin [lindex $row 6]] [fanout_bin [lindex $row 7]]}]
table $report "buffers by span of the net they split" $detail 2 6 $classes
table $report "buffers by real loads of the net they split" $detail 2 7 $classes
table $report "buffers by the layer with most of that net's guides" $rows 2 8 $classes

# Buffers by span and layer for each class, the long wires on thin layers first
set detail [lmap row $rows {lreplace $row 3 3 "[span_bin [lindex $row 6]], [lindex $row 8]"}]
table $report "buffers by span and layer" $detail 2 3 $classes
set detail [lmap row $rows {lreplace $row 3 3 "[lindex $row 3], [fanout_bin [lindex $row 7]] loads"}]
table $report "buffers by net group and real loads" $detail 2 3 $classes
set detail [lmap row $rows {lreplace $row 3 3 "[lindex $row 4] to [lindex $row 5]"}]
table $report "buffers by the ends they join" $detail 2 3 $classes
close $report

# Every buffer, for sorting elsewhere
if {[info exists ::env(BUFFER_TABLE)]} {
  set channel [open $::env(BUFFER_TABLE) w]
  puts $channel [join {cell master class group from to span_um loads layer guides} \t]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
}
puts "buffer-classes: $inserted inserted cells, report $::env(BUFFER_REPORT)"
