# Spare cells and metal revision pairs of one level, against the plan of record and a change's record of connections

set problems {}
set lines {}

source [file join [file dirname [info script]] spare_assignment.tcl]

proc problem {text} {
  if {$text ni $::problems} {
    lappend ::problems $text
  }
}

proc say {{text ""}} {
  lappend ::lines $text
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

proc short_name {master_name} {
  regsub {_ASAP7_75t_[A-Z]+$} $master_name {} short
  return $short
}

proc plain {name} {
  string map {\\ {}} $name
}

proc um {value} {
  expr {$value / $::dbu}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Half the perimeter of the box round a net's pins, the least wire it can have
proc span {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}

# Wire that a driver can take on at the slew limit, um
proc reach {master existing new_pins} {
  if {![info exists ::cmax($master)]} {
    problem "no reach for $master in the reach table"
    return -1.0
  }
  expr {($::cmax($master) - $existing - $new_pins) / $::wire_cap}
}

proc input_cap {master} {
  if {![info exists ::input_cap($master)]} {
    problem "no input capacitance for $master in the reach table"
    return 0.0
  }
  return $::input_cap($master)
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Pins on a net other than the given one
proc other_pins {net iterm} {
  if {$net eq "NULL"} {
    return 0
  }
  set count [llength [$net getBTerms]]
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      incr count
    }
  }
  return $count
}

# Whether the change's record sets this pin; marks the spare as used
proc recorded {name iterm} {
  if {![info exists ::recorded([list $name [[$iterm getMTerm] getName]])]} {
    return 0
  }
  set ::used($name) 1
  return 1
}

proc net_name {net} {
  if {$net eq "NULL"} {
    return -
  }
  plain [$net getName]
}

proc run_report {} {
  array unset ::used
  set level [setting SPARE_LEVEL]
  if {$level ni {lane top}} {
    error "SPARE_LEVEL is lane or top, not $level"
  }
  set layout [need_file [setting SPARE_LAYOUT]]
  set record_path [need_file [setting SPARE_RECORD]]
  set reach_path [need_file [setting SPARE_REACH]]
  set sdc_path [need_file [setting SPARE_SDC]]
  set groups [setting SPARE_COUNTER_GROUPS]
  set composition [setting SPARE_COUNTER_CLUSTER]
  if {[llength $groups] % 2 || [llength $composition] % 2} {
    error "SPARE_COUNTER_GROUPS and SPARE_COUNTER_CLUSTER are lists of pairs"
  }

  # Reach table
  set handle [open $reach_path]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 2 && [lindex $fields 0] in {max_transition_ps input_slew_ps wire_ff_per_um}
        && [string is double -strict [lindex $fields 1]]} {
      set table([lindex $fields 0]) [lindex $fields 1]
    } elseif {[llength $fields] == 3 && [string is double -strict [lindex $fields 1]]
              && [string is double -strict [lindex $fields 2]]} {
      set ::cmax([lindex $fields 0]) [lindex $fields 1]
      set ::input_cap([lindex $fields 0]) [lindex $fields 2]
    } else {
      problem "reach table line $number not understood: $line"
    }
  }
  close $handle
  foreach key {max_transition_ps input_slew_ps wire_ff_per_um} {
    if {![info exists table($key)]} {
      error "reach table has no $key"
    }
  }
  set ::wire_cap $table(wire_ff_per_um)
  if {$::wire_cap <= 0} {
    error "reach table gives a wire capacitance of $::wire_cap"
  }

  # Fanout limit of the constraints
  set fanout_limit ""
  set handle [open $sdc_path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*set_max_fanout\s+(\d+)\s+\[current_design\]} $line -> value]} {
      set fanout_limit $value
    }
  }
  close $handle
  if {$fanout_limit eq ""} {
    error "no set_max_fanout for the design in $sdc_path"
  }

  # Plan of record
  set handle [open $record_path]
  set number 0
  set record {}
  while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields cluster name master x y
    if {[llength $fields] != 5 || ![string is double -strict $x] || ![string is double -strict $y]
        || [string first "spare_${cluster}_" $name] != 0} {
      problem "record line $number not understood: $line"
      continue
    }
    if {[info exists planned($name)]} {
      problem "record line $number repeats $name"
      continue
    }
    set planned($name) [list $cluster $master]
    lappend record [list $cluster $name $master]
  }
  close $handle
  if {[llength $record] == 0} {
    error "record $record_path lists no spare"
  }

  # Connections set by a metal-only change
  # Without a record of them the layout is taken as released, with every
  # spare unused and every revision bit on its tie-low cell.
  set connections_path ""
  if {[info exists ::env(SPARE_CONNECTIONS)] && [string trim $::env(SPARE_CONNECTIONS)] ne ""} {
    set connections_path [need_file [string trim $::env(SPARE_CONNECTIONS)]]
  }
  array set ::recorded {}
  set connections {}
  if {$connections_path ne ""} {
    set handle [open $connections_path]
    set number 0
    while {[gets $handle line] >= 0} {
      incr number
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      set fields [split [string trimright $line "\r"] \t]
      lassign $fields name pin net
      if {[llength $fields] != 3 || [regexp {^\s*$|\s} $name] || [regexp {^\s*$|\s} $pin]
          || [regexp {^\s*$|\s} $net]} {
        problem "connection record line $number not understood: $line"
        continue
      }
      if {[info exists ::recorded([list $name $pin])]} {
        problem "connection record line $number repeats $name/$pin"
        continue
      }
      set ::recorded([list $name $pin]) $net
      lappend connections [list $name $pin $net]
    }
    close $handle
    if {[llength $connections] == 0} {
      error "connection record $connections_path lists no connection"
    }
  }
  set changed [expr {$connections_path ne ""}]
  set metal_revision [setting METAL_REVISION 0]
  if {![string is integer -strict $metal_revision] || $metal_revision < 0 || $metal_revision > 255} {
    error "METAL_REVISION is a value of 0 to 255, not $metal_revision"
  }

  # Layout and its parasitics
  foreach file [setting SPARE_LIBERTY] {
    read_liberty [need_file $file]
  }
  read_db $layout
  set block [ord::get_db_block]
  set ::dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
  if {[info exists ::env(SPARE_SPEF)] && $::env(SPARE_SPEF) ne ""} {
    read_spef [need_file $::env(SPARE_SPEF)]
    set wires "extracted ([file tail $::env(SPARE_SPEF)])"
  } else {
    source [need_file [setting SPARE_RC]]
    estimate_parasitics -placement
    set wires "estimated from the placement"
  }
  set corner [sta::cmd_corner]

  say "Spare report, [$block getName], [file rootname [file tail $layout]]"
  say ""
  say "Layout       $layout"
  say "Record       $record_path, [llength $record] cells"
  if {$changed} {
    say "Connections  $connections_path, [llength $connections] pins set by the change"
  }
  say [format "Revision     metal revision 0x%02X" $metal_revision]
  say "Flop loads   QN net capacitance at SS, wires $wires"
  say [format "Reach        input slew %s ps, limit %s ps, wire %.4f fF/um" \
    $table(input_slew_ps) $table(max_transition_ps) $::wire_cap]
  say ""

  # Cells of the level
  set cells 0
  array set by_plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set by_plain([plain [$inst getName]]) $inst
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
        || [string match -nocase *FILLER* [$master getName]] || [string match -nocase *DECAP* [$master getName]]} {
      continue
    }
    incr cells
  }

  # Spares against the record
  array set tie_loads {}
  set present {}
  foreach entry $record {
    lassign $entry cluster name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      problem "$name is missing"
      continue
    }
    set placed_master [[$inst getMaster] getName]
    if {$placed_master ne $master} {
      problem "$name is a $placed_master, planned as $master"
      continue
    }
    if {![$inst isDoNotTouch]} {
      problem "$name is not dont_touch"
    }
    set kind [$inst getMaster]
    if {[$kind getType] eq "CORE_TIELOW"} {
      if {![regexp "^spare_${cluster}_tielo_(\\d+)\$" $name -> index]} {
        problem "$name is a tie-low cell with a name out of the pattern"
        continue
      }
      set output [lindex [signal_pins $inst OUTPUT] 0]
      set net [$output getNet]
      if {[recorded $name $output]} {
        lappend present [list $cluster $name $master [centre $inst] $inst]
        continue
      }
      if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_lo_$index"} {
        problem "$name does not drive spare_${cluster}_lo_$index"
      } else {
        if {![$net isDoNotTouch]} {
          problem "tie net [$net getName] is not dont_touch"
        }
        set tie_loads([$net getName]) [other_pins $net $output]
      }
      lappend present [list $cluster $name $master [centre $inst] $inst]
      continue
    }
    if {[$kind getType] eq "CORE_TIEHIGH"} {
      if {$name ne "spare_${cluster}_tiehi"} {
        problem "$name is a tie-high cell with a name out of the pattern"
      }
      set output [lindex [signal_pins $inst OUTPUT] 0]
      if {![recorded $name $output] && [other_pins [$output getNet] $output] > 0} {
        problem "$name has its output connected"
      }
      lappend present [list $cluster $name $master [centre $inst] $inst]
      continue
    }
    foreach iterm [signal_pins $inst INPUT] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[recorded $name $iterm]} {
        continue
      }
      if {$net eq "NULL"} {
        problem "$name/$pin is not tied"
        continue
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
          lappend driver $other
        }
      }
      set tied 0
      if {[regexp "^spare_${cluster}_lo_\\d+\$" [$net getName]] && [llength $driver] == 1
          && [llength [$net getBTerms]] == 0} {
        set tie [[lindex $driver 0] getInst]
        if {[regexp "^spare_${cluster}_tielo_\\d+\$" [$tie getName]]
            && [[$tie getMaster] getType] eq "CORE_TIELOW"} {
          set tied 1
        }
      }
      if {!$tied} {
        problem "$name/$pin is on [$net getName], not on a tie net of its cluster's tie-low cells"
      }
    }
    foreach iterm [signal_pins $inst OUTPUT] {
      if {![recorded $name $iterm] && [other_pins [$iterm getNet] $iterm] > 0} {
        problem "$name/[[$iterm getMTerm] getName] is connected to [[$iterm getNet] getName]"
      }
    }
    lappend present [list $cluster $name $master [centre $inst] $inst]
  }
  foreach net [lsort [array names tie_loads]] {
    if {$tie_loads($net) > $fanout_limit} {
      problem "tie net $net has $tie_loads($net) loads, over the limit of $fanout_limit"
    }
  }

  # Recorded connections against the layout
  # A net that a used spare drives is new or rebuilt by the change, so every
  # pin on it must be in the record as well.
  foreach entry $connections {
    lassign $entry name pin net
    if {![info exists by_plain($name)]} {
      problem "the connection record names $name, which is not in the layout"
      continue
    }
    set inst $by_plain($name)
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      problem "the connection record names $name/$pin, which [[$inst getMaster] getName] does not have"
      continue
    }
    set actual [$iterm getNet]
    if {$net eq "-"} {
      if {[other_pins $actual $iterm] > 0} {
        problem "$name/$pin is on [net_name $actual], recorded as open"
      }
      continue
    }
    if {[net_name $actual] ne $net} {
      problem "$name/$pin is on [net_name $actual], recorded on $net"
      continue
    }
    if {![info exists planned($name)] || ![$iterm isOutputSignal]} {
      continue
    }
    if {[llength [$actual getBTerms]]} {
      problem "$net, driven by $name/$pin, reaches a port"
    }
    foreach other [$actual getITerms] {
      set other_name [plain [[$other getInst] getName]]
      set other_pin [[$other getMTerm] getName]
      if {$other eq $iterm || [[$other getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      if {![info exists ::recorded([list $other_name $other_pin])] || $::recorded([list $other_name $other_pin]) ne $net} {
        problem "$net, driven by $name/$pin, carries $other_name/$other_pin, which the record does not give"
      }
    }
  }
  set unplanned 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![info exists planned([$inst getName])]} {
      incr unplanned
    }
  }

  # Spares by cluster, type and place
  say "Spares by cluster"
  say [format "%-14s %-34s %-10s %9s %9s" cluster instance type x_um y_um]
  array set per_cluster {}
  array set per_type {}
  set types {}
  set clusters {}
  foreach entry $present {
    lassign $entry cluster name master where inst
    set box [$inst getBBox]
    set type [short_name $master]
    say [format "%-14s %-34s %-10s %9.3f %9.3f" $cluster $name $type [um [$box xMin]] [um [$box yMin]]]
    incr per_cluster($cluster,$type)
    incr per_type($type)
    if {$type ni $types} {
      lappend types $type
    }
    if {$cluster ni $clusters} {
      lappend clusters $cluster
    }
  }
  say ""
  say "Count per cluster and type"
  set header [format "%-14s" cluster]
  foreach type $types {
    append header [format " %9s" $type]
  }
  say $header
  foreach cluster $clusters {
    set row [format "%-14s" $cluster]
    foreach type $types {
      append row [format " %9d" [expr {[info exists per_cluster($cluster,$type)] ? $per_cluster($cluster,$type) : 0}]]
    }
    say $row
  }
  say ""
  say "Totals for the level"
  set gates 0
  foreach type $types {
    say [format "%-14s %6d" $type $per_type($type)]
    if {![string match TIE* $type]} {
      incr gates $per_type($type)
    }
  }
  set ties [expr {[llength $present] - $gates}]
  say [format "Spare gates %d and tie cells %d in %d cells of the level (fill, taps and macros left out): %.2f%% and %.2f%%" \
    $gates $ties $cells [expr {100.0 * $gates / $cells}] [expr {100.0 * $ties / $cells}]]
  say "Cells named spare_* outside the record: $unplanned"
  say ""

  # Spares that the change used
  if {$changed} {
    say "Spares used by the change"
    say [format "%-14s %6s  %s" cluster used spares]
    set used_count 0
    foreach cluster $clusters {
      set names {}
      foreach entry $present {
        lassign $entry entry_cluster name
        if {$entry_cluster eq $cluster && [info exists ::used($name)]} {
          lappend names [string range $name [string length "spare_${cluster}_"] end]
        }
      }
      if {[llength $names]} {
        say [format "%-14s %6d  %s" $cluster [llength $names] [join $names " "]]
        incr used_count [llength $names]
      }
    }
    say [format "%d of %d spare cells used, %d left" $used_count [llength $present] \
      [expr {[llength $present] - $used_count}]]
    say ""
  }

  # Counter clusters and the masters of the change
  set kinds {NOR4 NOR4* NAND4 NAND4* NOR2 NOR2* AND2 AND2* OR2 OR2* BUF BUF* INV INV*}
  set cluster_need {NOR4 4 NAND4 1 NOR2 1 AND2 1 OR2 1 BUF 1}
  foreach {master count} $composition {
    foreach {kind pattern} $kinds {
      if {[string match $pattern [short_name $master]]} {
        if {[info exists kind_master($kind)]} {
          error "SPARE_COUNTER_CLUSTER holds two $kind masters"
        }
        set kind_master($kind) $master
        set kind_count($kind) $count
      }
    }
  }
  foreach {kind count} $cluster_need {
    if {![info exists kind_master($kind)] || $kind_count($kind) < $count} {
      error "SPARE_COUNTER_CLUSTER does not hold the $count $kind that a counter cluster gives the change"
    }
  }
  set expected {}
  foreach {master count} $composition {
    dict incr expected [short_name $master] $count
  }
  foreach type $types {
    if {![string match TIE* $type] && ![dict exists $expected $type]} {
      dict set expected $type 0
    }
  }
  foreach {group prefix} $groups {
    foreach half {a b} {
      dict for {type count} $expected {
        set held [expr {[info exists per_cluster(${group}_$half,$type)] ? $per_cluster(${group}_$half,$type) : 0}]
        if {$held != $count} {
          problem "counter cluster ${group}_$half holds $held $type, not $count"
        }
      }
    }
  }

  # Reach of the spares along the change's path
  set nor4_cap [input_cap $kind_master(NOR4)]
  set nor4_reach [reach $kind_master(NOR4) 0 [input_cap $kind_master(NAND4)]]
  set nand4_reach [reach $kind_master(NAND4) 0 [input_cap $kind_master(NOR2)]]
  foreach gate {AND2 OR2} {
    set nor2_reach($gate) [reach $kind_master(NOR2) 0 [input_cap $kind_master($gate)]]
    set gate_reach($gate) [reach $kind_master($gate) 0 [expr {2 * [input_cap $kind_master(BUF)]}]]
  }

  if {$changed} {
    say "Counter groups as changed: each flop with its QN load and reach after the change, and the"
    say "used spare that its QN reaches. The reach is what a further NOR4 input on the QN could take."
    say "Distances are Manhattan between cell centres."
  } else {
    say "The change per counter group: the group's 8 NOR4 take 4 flops each on QN, each half's NAND4"
    say "takes its half's NOR4, the NOR2 of half a takes both NAND4, the AND2 or the OR2 of half a"
    say "gates the enable (both are checked), and each half's BUFx4 drives the 16 flops of its NOR4."
    say "Flops go to NOR4 by a minimum-cost assignment (Hungarian method): fewest pairs beyond the"
    say "flop's reach first, then the least total distance. Distances are Manhattan between cell centres."
  }
  say ""

  # Counter groups
  set group_names {}
  foreach {group prefix} $groups {
    lappend group_names $group
    set members {}
    foreach name [array names by_plain] {
      if {[string first $prefix $name] == 0} {
        lappend members $name
      }
    }
    say "Counter group $group ($prefix)"
    if {[llength $members] != 32} {
      problem "counter group $group has [llength $members] flops, not 32"
      say "  [llength $members] flops"
      say ""
      continue
    }
    foreach per_group {bit_inst flop_at flop_load flop_reach own own_at} {
      array unset $per_group
    }
    foreach name $members {
      if {![regexp {^(\d+)\]} [string range $name [string length $prefix] end] -> bit]
          || $bit > 31 || [info exists bit_inst($bit)]} {
        problem "counter group $group: $name does not give one of bits 0 to 31"
        continue
      }
      set bit_inst($bit) $by_plain($name)
    }
    if {[array size bit_inst] != 32} {
      say ""
      continue
    }

    # Flops, their loads and reach
    set sum_x 0.0
    set sum_y 0.0
    for {set bit 0} {$bit < 32} {incr bit} {
      set flop_at($bit) [centre $bit_inst($bit)]
      set sum_x [expr {$sum_x + [lindex $flop_at($bit) 0]}]
      set sum_y [expr {$sum_y + [lindex $flop_at($bit) 1]}]
    }
    set group_centre [list [expr {$sum_x / 32}] [expr {$sum_y / 32}]]
    set radius 0.0
    for {set bit 0} {$bit < 32} {incr bit} {
      set radius [expr {max($radius, [distance $group_centre $flop_at($bit)])}]
      set inst $bit_inst($bit)
      set qn [$inst findITerm QN]
      set load 0.0
      if {$qn eq "NULL"} {
        problem "[plain [$inst getName]] has no QN pin"
      } elseif {[$qn getNet] ne "NULL"} {
        set net [$qn getNet]
        foreach other [$net getITerms] {
          set other_master [[[$other getInst] getMaster] getName]
          if {[[$other getMTerm] getSigType] eq "SIGNAL" && [sta::find_liberty_cell $other_master] eq "NULL"} {
            problem "[$net getName] has a load on $other_master, which has no Liberty cell"
          }
        }
        set sta_net [sta::db_net_to_sta $net]
        set load [expr {[$sta_net capacitance $corner max] * 1e15}]
        if {[other_pins $net $qn] > 0 && [$sta_net wire_capacitance $corner max] <= 0} {
          problem "[$net getName] has no wire capacitance, so its parasitics are missing"
        }
      }
      set flop_load($bit) $load
      set flop_reach($bit) [reach [[$inst getMaster] getName] $load $nor4_cap]
    }
    set group_flops($group) [lmap bit [lsort -integer [array names flop_at]] {list $flop_at($bit) $flop_reach($bit)}]

    # The group's own counter clusters
    set missing 0
    foreach half {a b} {
      foreach {kind count} $cluster_need {
        for {set k 0} {$k < $count} {incr k} {
          set name spare_${group}_${half}_[short_name $kind_master($kind)]_$k
          set inst [$block findInst $name]
          if {$inst eq "NULL" || [[$inst getMaster] getName] ne $kind_master($kind)} {
            problem "counter group $group: its cluster has no $name"
            incr missing
            continue
          }
          set own($half,$kind,$k) $inst
          set own_at($half,$kind,$k) [centre $inst]
        }
      }
    }
    if {$missing} {
      say "  [llength $members] flops, $missing of the change's spares missing"
      say ""
      continue
    }
    set group_own($group) [array get own_at]

    # The change as made: the spare that each flop's QN reaches
    if {$changed} {
      set qn_loads [lmap {bit load} [array get flop_load] {set load}]
      set rows {}
      set wired 0
      set total 0.0
      for {set bit 0} {$bit < 32} {incr bit} {
        set taken {}
        set qn [$bit_inst($bit) findITerm QN]
        if {$qn ne "NULL" && [$qn getNet] ne "NULL"} {
          foreach other [[$qn getNet] getITerms] {
            set other_name [plain [[$other getInst] getName]]
            if {[info exists planned($other_name)] && [info exists ::used($other_name)]} {
              lappend taken [$other getInst]
            }
          }
        }
        if {[llength $taken]} {
          incr wired
          set spare [lindex $taken 0]
          set length [distance $flop_at($bit) [centre $spare]]
          set total [expr {$total + $length}]
          lappend rows [list $bit [plain [$spare getName]] [format %.2f $length]]
        } else {
          lappend rows [list $bit - -]
        }
      }
      say [format "  32 flops, centre (%.2f, %.2f) um, radius %.2f um, QN load %.2f to %.2f fF, %d flops on spares, wire to them %.1f um" \
        {*}$group_centre $radius [tcl::mathfunc::min {*}$qn_loads] [tcl::mathfunc::max {*}$qn_loads] $wired $total]
      say [format "  %-4s %-38s %-20s %9s %9s %7s %7s %-32s %8s" bit flop master x_um y_um qn_ff reach spare distance]
      foreach row $rows {
        lassign $row bit spare length
        say [format "  %-4d %-38s %-20s %9.3f %9.3f %7.3f %7.2f %-32s %8s" $bit [plain [$bit_inst($bit) getName]] \
          [[$bit_inst($bit) getMaster] getName] {*}$flop_at($bit) $flop_load($bit) $flop_reach($bit) $spare $length]
      }
      if {$wired != 0 && $wired != 32} {
        problem "counter group $group: $wired of its 32 flops reach a spare that the change used"
      }
      say ""
      continue
    }

    # Flops to NOR4, four to each
    set nor4_list {}
    foreach half {a b} {
      for {set k 0} {$k < 4} {incr k} {
        lappend nor4_list [list $half $k]
      }
    }
    set costs {}
    for {set bit 0} {$bit < 32} {incr bit} {
      set row {}
      foreach entry $nor4_list {
        set cost [assignment_cost [distance $flop_at($bit) $own_at([lindex $entry 0],NOR4,[lindex $entry 1])] $flop_reach($bit)]
        lappend row {*}[lrepeat 4 $cost]
      }
      lappend costs $row
    }
    set columns [min_cost_assignment $costs]
    array unset taken_by
    for {set bit 0} {$bit < 32} {incr bit} {
      lassign [lindex $nor4_list [expr {[lindex $columns $bit] / 4}]] half k
      set taken_by($bit) [list $half $k]
      lappend half_bits($group,$half) $bit
    }

    set qn_loads [lmap {bit load} [array get flop_load] {set load}]
    set total 0.0
    for {set bit 0} {$bit < 32} {incr bit} {
      lassign $taken_by($bit) half k
      set total [expr {$total + [distance $flop_at($bit) $own_at($half,NOR4,$k)]}]
    }
    say [format "  32 flops, centre (%.2f, %.2f) um, radius %.2f um, QN load %.2f to %.2f fF, wire to the NOR4 %.1f um" \
      {*}$group_centre $radius [tcl::mathfunc::min {*}$qn_loads] [tcl::mathfunc::max {*}$qn_loads] $total]
    say [format "  %-4s %-38s %-20s %9s %9s %7s %7s %-32s %8s" bit flop master x_um y_um qn_ff reach nor4 distance]
    for {set bit 0} {$bit < 32} {incr bit} {
      lassign $taken_by($bit) half k
      say [format "  %-4d %-38s %-20s %9.3f %9.3f %7.3f %7.2f %-32s %8.2f" $bit [plain [$bit_inst($bit) getName]] \
        [[$bit_inst($bit) getMaster] getName] {*}$flop_at($bit) $flop_load($bit) $flop_reach($bit) \
        [$own($half,NOR4,$k) getName] [distance $flop_at($bit) $own_at($half,NOR4,$k)]]
    }

    # Distances along the new path
    set rows {}
    for {set bit 0} {$bit < 32} {incr bit} {
      lassign $taken_by($bit) half k
      lappend rows [list [plain [$bit_inst($bit) getName]] [$own($half,NOR4,$k) getName] \
        [distance $flop_at($bit) $own_at($half,NOR4,$k)] $flop_reach($bit)]
    }
    foreach half {a b} {
      for {set k 0} {$k < 4} {incr k} {
        lappend rows [list [$own($half,NOR4,$k) getName] [$own($half,NAND4,0) getName] \
          [distance $own_at($half,NOR4,$k) $own_at($half,NAND4,0)] $nor4_reach]
      }
    }
    foreach half {a b} {
      lappend rows [list [$own($half,NAND4,0) getName] [$own(a,NOR2,0) getName] \
        [distance $own_at($half,NAND4,0) $own_at(a,NOR2,0)] $nand4_reach]
    }
    foreach gate {AND2 OR2} {
      lappend rows [list [$own(a,NOR2,0) getName] [$own(a,$gate,0) getName] \
        [distance $own_at(a,NOR2,0) $own_at(a,$gate,0)] $nor2_reach($gate)]
    }
    foreach gate {AND2 OR2} {
      foreach half {a b} {
        lappend rows [list [$own(a,$gate,0) getName] [$own($half,BUF,0) getName] \
          [distance $own_at(a,$gate,0) $own_at($half,BUF,0)] $gate_reach($gate)]
      }
      lappend rows [list [$own(a,$gate,0) getName] "both buffers, net span" \
        [span [list $own_at(a,$gate,0) $own_at(a,BUF,0) $own_at(b,BUF,0)]] $gate_reach($gate)]
    }
    foreach half {a b} {
      set points [list $own_at($half,BUF,0)]
      set loads 0.0
      foreach bit $half_bits($group,$half) {
        set loads [expr {$loads + [input_cap [[$bit_inst($bit) getMaster] getName]]}]
        lappend points $flop_at($bit)
      }
      # Each bit's enable is taken to load one flop data pin, where the
      # increment logic that it really feeds is unknown until the change.
      set buffer_reach [reach $kind_master(BUF) 0 $loads]
      foreach bit $half_bits($group,$half) {
        lappend rows [list [$own($half,BUF,0) getName] [plain [$bit_inst($bit) getName]] \
          [distance $own_at($half,BUF,0) $flop_at($bit)] $buffer_reach]
      }
      lappend rows [list [$own($half,BUF,0) getName] "the 16 flops of half $half, net span" \
        [span $points] $buffer_reach]
    }
    say ""
    say [format "  %-38s %-38s %9s %9s" driver load distance reach]
    set over 0
    set tightest ""
    foreach row $rows {
      lassign $row driver load length limit
      if {$tightest eq "" || $limit - $length < [lindex $tightest 0]} {
        set tightest [list [expr {$limit - $length}] $driver $load]
      }
      set mark ""
      if {$length > $limit} {
        set mark " over"
        incr over
        problem [format "counter group %s: %s to %s is %.2f um, over the reach of %.2f um" \
          $group $driver $load $length $limit]
      }
      say [format "  %-38s %-38s %9.2f %9.2f%s" $driver $load $length $limit $mark]
    }
    say [format "  %d distances, %d over the reach, least margin %.2f um (%s to %s)" \
      [llength $rows] $over {*}$tightest]
    say ""
  }

  if {$changed} {
    # What is left for a next change
    # A next change is taken to be of this change's shape at the level, each
    # gate within its driver's reach of enough free gates of the stage before
    # it, starting from the flops. The group's own clusters are not required,
    # since the change has used them.
    if {$level eq "lane"} {
      set next_change {NOR4 8 {} 0 NAND4 2 NOR4 4 NOR2 1 NAND4 2 OR2 1 NOR2 1 INV 1 OR2 1}
    } else {
      set next_change {NOR4 8 {} 0 NAND4 2 NOR4 4 OR2 1 NAND4 2 AND2 1 OR2 1}
    }
    set change {}
    set shape {}
    foreach {kind count from from_count} $next_change {
      dict set change $kind $count
      if {$from eq ""} {
        lappend shape "$count $kind on 4 flops each"
      } else {
        set link_reach($kind) [reach $kind_master($from) 0 [input_cap $kind_master($kind)]]
        lappend shape [format "%d %s within %.2f um of %d %s" $count $kind $link_reach($kind) $from_count $from]
      }
    }
    say "Spares left for a next change"
    say "A next change of each counter group is counted in the shape of this one: [join $shape {, }]."
    say "Only spares that the change left unused count. A NOR4 counts where 4 of the group's flops lie"
    say "within their reach after the change, and a later gate where enough of the counted gates before"
    say "it lie within their reach, so a short stage also shortens the stages after it."
    say [format "The bar is one more such change for every counter group from the spares in its reach, and one unused spare of every type within %.2f um (the NOR4's reach) of every grid cluster." $nor4_reach]
    say "It is reported and does not fail the report. Every group's change at once, each spare used"
    say "once, is reported beside it."
    set header [format "%-14s" group]
    dict for {kind count} $change {
      append header [format " %9s" $kind]
    }
    say "$header  bar"
    array set candidates {}
    set groups_met 0
    foreach group $group_names {
      if {![info exists group_flops($group)]} {
        problem "counter group $group: spares left not counted"
        continue
      }
      set row [format "%-14s" $group]
      set short {}
      foreach {kind count from from_count} $next_change {
        set found {}
        foreach entry $present {
          lassign $entry cluster name master where
          if {$master ne $kind_master($kind) || [info exists ::used($name)]} {
            continue
          }
          set lengths {}
          if {$from eq ""} {
            foreach flop $group_flops($group) {
              lassign $flop at limit
              if {[distance $at $where] <= $limit} {
                lappend lengths [distance $at $where]
              }
            }
            set enough 4
          } else {
            foreach {other other_at} $candidate_at($group,$from) {
              if {[distance $other_at $where] <= $link_reach($kind)} {
                lappend lengths [distance $other_at $where]
              }
            }
            set enough $from_count
          }
          if {[llength $lengths] >= $enough} {
            lappend found [list $name [lindex [lsort -real $lengths] [expr {$enough - 1}]] $where]
          }
        }
        set found [lsort -real -index 1 $found]
        set candidates($group,$kind) [lmap item $found {lindex $item 0}]
        set candidate_at($group,$kind) [concat {*}[lmap item $found {list [lindex $item 0] [lindex $item 2]}]]
        append row [format " %9s" [llength $found]/$count]
        if {[llength $found] < $count} {
          lappend short $kind
        }
      }
      if {[llength $short]} {
        say "$row  short of [join $short {, }]"
      } else {
        say "$row  met"
        incr groups_met
      }
    }
    say ""
    say "Every counter group's next change at once, each spare used once"
    set joint [match_groups $group_names $change candidates group_flops]
    say ""

    # Grid clusters
    # A grid cluster serves any small change near it, so each should still
    # find every gate type unused within the NOR4's reach, the shortest of the
    # spares.
    set grid_types {}
    set counter_clusters [concat {*}[lmap group $group_names {list ${group}_a ${group}_b}]]
    foreach cluster $clusters {
      if {$cluster in $counter_clusters} {
        continue
      }
      set cells_x {}
      set cells_y {}
      foreach entry $present {
        lassign $entry entry_cluster name master where
        if {$entry_cluster eq $cluster} {
          lappend cells_x [lindex $where 0]
          lappend cells_y [lindex $where 1]
          set type [short_name $master]
          if {![string match TIE* $type] && $type ni $grid_types} {
            lappend grid_types $type
          }
        }
      }
      set grid_at($cluster) [list [expr {[::tcl::mathop::+ {*}$cells_x] / [llength $cells_x]}] \
        [expr {[::tcl::mathop::+ {*}$cells_y] / [llength $cells_y]}]]
    }
    say [format "Spares left near each grid cluster, unused within %.2f um of its centre" $nor4_reach]
    set header [format "%-10s %9s %9s" cluster x_um y_um]
    foreach type $grid_types {
      append header [format " %9s" $type]
    }
    say "$header  bar"
    set grid_met 0
    foreach cluster [lsort [array names grid_at]] {
      set row [format "%-10s %9.2f %9.2f" $cluster {*}$grid_at($cluster)]
      set short {}
      foreach type $grid_types {
        set count 0
        foreach entry $present {
          lassign $entry entry_cluster name master where
          if {[short_name $master] eq $type && ![info exists ::used($name)]
              && [distance $grid_at($cluster) $where] <= $nor4_reach} {
            incr count
          }
        }
        append row [format " %9d" $count]
        if {$count == 0} {
          lappend short $type
        }
      }
      if {[llength $short]} {
        say "$row  short of [join $short {, }]"
      } else {
        say "$row  met"
        incr grid_met
      }
    }
    say ""
    set ::left_line [format "%d of %d counter groups and %d of %d grid clusters meet the bar, every group's change at once %s" \
      $groups_met [llength $group_names] $grid_met [array size grid_at] [expr {[llength $joint] ? "short" : "met"}]]
    say "Left for a next change: $::left_line"
    say ""
  } else {
    # Availability within reach of each group
    say "Spares within reach of each counter group"
    say "A NOR4 counts where at least 4 of the group's flops lie within their own reach of it. A NAND4"
    say "counts within NOR4 reach of all four own NOR4 of one half, a NOR2 within NAND4 reach of both"
    say "own NAND4, an AND2 or OR2 within its NOR2 reach of the own NOR2, and a BUFx4 within the reach"
    say "of both own gates. Own spares are those of the group's counter clusters."
    say [format "%-14s %-6s %-34s %6s %6s" group type measured_from found need]
    set change {NOR4 8 NAND4 2 NOR2 1 gate 1 BUF 2}
    array set candidates {}
    foreach group $group_names {
      if {![info exists group_own($group)]} {
        problem "counter group $group: availability not counted"
        continue
      }
      array unset own_at
      array set own_at $group_own($group)
      foreach {role count} $change {
        set found {}
        foreach entry $present {
          lassign $entry cluster name master where
          set type [short_name $master]
          set score ""
          switch -- $role {
            NOR4 {
              if {$master eq $kind_master(NOR4)} {
                set near {}
                foreach flop $group_flops($group) {
                  lassign $flop at limit
                  set length [distance $at $where]
                  if {$length <= $limit} {
                    lappend near $length
                  }
                }
                if {[llength $near] >= 4} {
                  set score [::tcl::mathop::+ {*}[lrange [lsort -real $near] 0 3]]
                }
              }
              set from "4 flops, each within its reach"
            }
            NAND4 {
              if {$master eq $kind_master(NAND4)} {
                foreach half {a b} {
                  set lengths [lmap k {0 1 2 3} {distance $own_at($half,NOR4,$k) $where}]
                  if {[tcl::mathfunc::max {*}$lengths] <= $nor4_reach} {
                    set score [tcl::mathfunc::max {*}$lengths]
                    break
                  }
                }
              }
              set from [format "own NOR4 of a half, %.2f um" $nor4_reach]
            }
            NOR2 {
              set lengths [lmap half {a b} {distance $own_at($half,NAND4,0) $where}]
              if {$master eq $kind_master(NOR2) && [tcl::mathfunc::max {*}$lengths] <= $nand4_reach} {
                set score [tcl::mathfunc::max {*}$lengths]
              }
              set from [format "both own NAND4, %.2f um" $nand4_reach]
            }
            gate {
              foreach gate {AND2 OR2} {
                set length [distance $own_at(a,NOR2,0) $where]
                if {$master eq $kind_master($gate) && $length <= $nor2_reach($gate)} {
                  set score $length
                }
              }
              set from [format "own NOR2, %.2f or %.2f um" $nor2_reach(AND2) $nor2_reach(OR2)]
            }
            BUF {
              set lengths [lmap gate {AND2 OR2} {distance $own_at(a,$gate,0) $where}]
              if {$master eq $kind_master(BUF) && [lindex $lengths 0] <= $gate_reach(AND2)
                  && [lindex $lengths 1] <= $gate_reach(OR2)} {
                set score [tcl::mathfunc::max {*}$lengths]
              }
              set from [format "both own gates, %.2f and %.2f um" $gate_reach(AND2) $gate_reach(OR2)]
            }
          }
          if {$score ne ""} {
            lappend found [list $name $score [expr {$cluster in [list ${group}_a ${group}_b] ? 0 : 1}]]
          }
        }
        # Own spares first and then the nearest, the order in which the
        # matching below tries them
        set found [lsort -integer -index 2 [lsort -real -index 1 $found]]
        set candidates($group,$role) [lmap item $found {lindex $item 0}]
        set need [expr {2 * $count}]
        set mark ""
        if {[llength $found] < $need} {
          set mark " short"
          problem [format "counter group %s: %d %s within reach, fewer than %d" $group [llength $found] $role $need]
        }
        say [format "%-14s %-6s %-34s %6d %6d%s" $group $role $from [llength $found] $need $mark]
      }
    }
    say ""

    # One change in every group at once
    say "Every counter group's change at once, each spare used once"
    foreach shortfall [match_groups $group_names $change candidates group_flops] {
      problem "all counter groups together: $shortfall"
    }
    say ""
  }

  # Metal revision pairs
  if {$level eq "top"} {
    set pair_format [setting METAL_PAIR_NAME]
    set pair_bits [setting METAL_PAIR_BITS]
    lassign [setting METAL_PAIR_CELLS] low_master low_pin high_master high_pin
    say "Metal revision pairs"
    say [format "%-4s %-5s %-8s %-8s %6s %8s %-6s %s" bit value low high loads gap_um row status]
    if {$metal_revision >> $pair_bits} {
      problem [format "metal revision 0x%02X does not fit in %d bits" $metal_revision $pair_bits]
    }
    for {set bit 0} {$bit < $pair_bits} {incr bit} {
      set value [expr {($metal_revision >> $bit) & 1}]
      set low_name [format $pair_format $bit low]
      set high_name [format $pair_format $bit high]
      set faults {}
      set low [expr {[info exists by_plain($low_name)] ? $by_plain($low_name) : "NULL"}]
      set high [expr {[info exists by_plain($high_name)] ? $by_plain($high_name) : "NULL"}]
      if {$low eq "NULL"} {
        lappend faults "no low cell $low_name"
      }
      if {$high eq "NULL"} {
        lappend faults "no high cell $high_name"
      }
      set loads -
      set gap -
      set row -
      if {$low ne "NULL" && $high ne "NULL"} {
        if {[[$low getMaster] getName] ne $low_master} {
          lappend faults "low cell is a [[$low getMaster] getName]"
        }
        if {[[$high getMaster] getName] ne $high_master} {
          lappend faults "high cell is a [[$high getMaster] getName]"
        }
        foreach inst [list $low $high] side {low high} {
          if {![$inst isDoNotTouch]} {
            lappend faults "$side cell is not dont_touch"
          }
        }
        set low_term [$low findITerm $low_pin]
        set high_term [$high findITerm $high_pin]
        if {$low_term eq "NULL" || $high_term eq "NULL"} {
          lappend faults "pins $low_pin and $high_pin not found"
        } else {
          # A set bit of the metal revision has its net on the high cell.
          if {$value} {
            lassign [list $high_term $high high $low_term $low low $low_pin] drive_term drive drive_side idle_term idle idle_side idle_pin
          } else {
            lassign [list $low_term $low low $high_term $high high $high_pin] drive_term drive drive_side idle_term idle idle_side idle_pin
          }
          set net [$drive_term getNet]
          set loads [other_pins $net $drive_term]
          if {$loads == 0} {
            lappend faults "$drive_side cell drives no load"
          } else {
            foreach other [$net getITerms] {
              if {[$other getInst] eq $idle} {
                lappend faults "$drive_side cell's net [$net getName] reaches the $idle_side cell"
              }
            }
          }
          if {[other_pins [$idle_term getNet] $idle_term] > 0} {
            lappend faults "$idle_side cell's $idle_pin is connected to [[$idle_term getNet] getName]"
          }
          if {$changed && $value} {
            foreach name [list $low_name $high_name] pin [list $low_pin $high_pin] {
              if {![info exists ::recorded([list $name $pin])]} {
                lappend faults "the connection record does not give $name/$pin"
              }
            }
          }
        }
        set low_box [$low getBBox]
        set high_box [$high getBBox]
        set gap [um [expr {max(0, [$high_box xMin] - [$low_box xMax], [$low_box xMin] - [$high_box xMax])}]]
        set row [expr {[$low_box yMin] == [$high_box yMin] && [$low_box yMax] == [$high_box yMax] ? "same" : "other"}]
        if {$row ne "same"} {
          lappend faults "the two cells are in different rows"
        }
        if {$gap > $site_width + 1e-6} {
          lappend faults [format "the cells are %.3f um apart, over one site (%.3f um)" $gap $site_width]
        }
        set gap [format %.3f $gap]
      }
      foreach fault $faults {
        problem "metal revision bit $bit: $fault"
      }
      say [format "%-4d %-5d %-8s %-8s %6s %8s %-6s %s" $bit $value [expr {$low eq "NULL" ? "missing" : "present"}] \
        [expr {$high eq "NULL" ? "missing" : "present"}] $loads $gap $row \
        [expr {[llength $faults] ? "FAIL" : "ok"}]]
    }
    say ""
  }
}

# Every group's change at once. Each spare serves one group, so the groups'
# needs are matched to the spares within their reach, one slot per cell of
# the change. The NOR4 that a group is given must then take its 32 flops,
# four each, within reach. Returns the shortfalls.
proc match_groups {group_names change candidates_name flops_name} {
  upvar 1 $candidates_name candidates $flops_name group_flops
  set block [ord::get_db_block]
  set shortfalls {}
  say [format "%-6s %7s %8s %8s" type needed in_reach assigned]
  foreach {role count} $change {
    set slots {}
    set slot_group {}
    set union {}
    foreach group $group_names {
      if {![info exists candidates($group,$role)]} {
        continue
      }
      for {set k 0} {$k < $count} {incr k} {
        lappend slots $candidates($group,$role)
        lappend slot_group $group
      }
      foreach name $candidates($group,$role) {
        if {$name ni $union} {
          lappend union $name
        }
      }
    }
    set needed [expr {$count * [llength $group_names]}]
    set owners [match_slots $slots]
    set assigned [dict size $owners]
    set mark ""
    if {$assigned < $needed} {
      set mark " short"
      lappend shortfalls "$assigned of $needed $role can be assigned within reach"
    }
    say [format "%-6s %7d %8d %8d%s" $role $needed [llength $union] $assigned $mark]
    if {$role ne "NOR4"} {
      continue
    }
    set given {}
    dict for {name slot} $owners {
      dict lappend given [lindex $slot_group $slot] $name
    }
    foreach group $group_names {
      if {![info exists group_flops($group)] || ![dict exists $given $group]} {
        continue
      }
      set nor4_at [lmap name [dict get $given $group] {centre [$block findInst $name]}]
      if {[llength $nor4_at] < 8} {
        say [format "       %s: %d NOR4 given, its flops not assigned" $group [llength $nor4_at]]
        continue
      }
      set costs {}
      foreach flop $group_flops($group) {
        lassign $flop at limit
        set row {}
        foreach where $nor4_at {
          lappend row {*}[lrepeat 4 [assignment_cost [distance $at $where] $limit]]
        }
        lappend costs $row
      }
      set beyond 0
      foreach flop $group_flops($group) column [min_cost_assignment $costs] {
        lassign $flop at limit
        if {[distance $at [lindex $nor4_at [expr {$column / 4}]]] > $limit} {
          incr beyond
        }
      }
      say [format "       %s: %d NOR4 given, %d of 32 flops beyond reach of them" \
        $group [llength $nor4_at] $beyond]
      if {$beyond} {
        lappend shortfalls "$group has $beyond flops beyond reach of the NOR4 given to it"
      }
    }
  }
  return $shortfalls
}

# Kuhn's augmenting paths: slots are lists of the spares each slot may take,
# in the order of preference; returns the slot of each spare assigned
proc match_slots {slots} {
  array set owner {}
  for {set slot 0} {$slot < [llength $slots]} {incr slot} {
    array unset ::seen
    augment $slot $slots owner
  }
  return [array get owner]
}

proc augment {slot slots owner_name} {
  upvar 1 $owner_name owner
  foreach name [lindex $slots $slot] {
    if {[info exists ::seen($name)]} {
      continue
    }
    set ::seen($name) 1
    if {![info exists owner($name)] || [augment $owner($name) $slots owner]} {
      set owner($name) $slot
      return 1
    }
  }
  return 0
}

# A pair beyond reach costs more than any set of pairs within it, so that the
# assignment takes the fewest such pairs before the least wire.
proc assignment_cost {length limit} {
  expr {$length > $limit ? $length + 1e6 : $length}
}

set output [setting SPARE_OUTPUT spare_report.rpt]
if {[catch run_report message]} {
  problem "the report could not run: $message"
}
if {[llength $problems]} {
  say "Problems"
  foreach text $problems {
    say "  $text"
  }
  say ""
  set verdict "SPARE REPORT FAIL: [llength $problems] [expr {[llength $problems] == 1 ? "problem" : "problems"}]"
} else {
  set verdict "SPARE REPORT PASS"
}
say $verdict
set handle [open $output w]
puts $handle [join $lines \n]
close $handle
foreach text $problems {
  puts "spare-report: $text"
}
if {[info exists left_line]} {
  puts "spare-report: left for a next change: $left_line"
}
puts "spare-report: $verdict"
if {[llength $problems]} {
  exit 1
}
