# Checks that stop the flow

# Re-read the constraints as written, with every pattern counted, so that a
# name matching nothing fails here instead of leaving a warning in a log. The
# flow's own SDC files hold only what the queries found, so they can't show a
# miss. Reading the constraints twice is harmless, since each command sets the
# same value.
proc check_constraints {sdc report} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_libs get_lib_cells get_lib_pins}
  set ::constraint_misses {}
  foreach query $queries {
    rename ::$query ::counted_$query
    proc ::$query args [string map [list QUERY $query] {
      set found [::counted_QUERY {*}$args]
      count_constraint_misses QUERY $args $found
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::counted_$query ::$query
  }
  if {$failed} {
    error "constraints: $message"
  }

  # Untimed ends
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set channel [open $report]
  set gaps [string trim [read $channel]]
  close $channel

  foreach miss $::constraint_misses {
    puts "constraints: $miss"
  }
  if {$gaps ne ""} {
    puts $gaps
  }
  if {[llength $::constraint_misses]} {
    error "constraints: $sdc has patterns that match nothing ([llength $::constraint_misses])"
  }
  if {$gaps ne ""} {
    error "constraints: untimed ends, see $report"
  }
}

# A query that finds something can still hold a pattern that matches nothing,
# so a list of patterns is searched again one pattern at a time. With
# -of_objects the objects stand in for patterns. An empty list of them was
# counted by the query that made it, and the timer ignores patterns beside them.
proc count_constraint_misses {query words found} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word eq "-quiet"} {
      return
    } elseif {$word eq "-of_objects"} {
      set objects [lindex $words [incr i]]
    } elseif {$word in {-hsc -filter}} {
      lappend options $word [lindex $words [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      # Backslashes stay in each pattern, as the timer keeps them for escaped names.
      set patterns [string map {\\ \\\\} $word]
    }
  }
  set command [string trim "$query $words"]

  if {[info exists objects]} {
    if {[llength $patterns]} {
      lappend ::constraint_misses "patterns beside -of_objects are ignored in $command"
    } elseif {[llength $objects] && ![llength $found]} {
      lappend ::constraint_misses "nothing matches $command"
    }
    return
  }

  if {[llength $patterns] < 2} {
    if {![llength $found]} {
      lappend ::constraint_misses "nothing matches $command"
    }
    return
  }

  foreach pattern $patterns {
    set alone [string map {\\ \\\\} $pattern]
    if {[llength $alone] != 1 || [lindex $alone 0] ne $pattern} {
      error "$command: pattern '$pattern' can't be searched alone"
    }
    if {![llength [::counted_$query -quiet {*}$options $pattern]]} {
      lappend ::constraint_misses "nothing matches $pattern in $command"
    }
  }
}

# Every macro fixed, inside the core, on the manufacturing grid, and at least
# one halo from the next, which leaves a routing channel between them.
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [expr {max(1, [$tech getManufacturingGrid])}]
  set halo [expr {round($::env(LANE_MACRO_HALO) * [$tech getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      lappend macros $inst
    }
  }

  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] < 0} {
        continue
      }
      set near [$other getBBox]
      if {[$box xMin] < [$near xMax] + $halo && [$near xMin] < [$box xMax] + $halo
          && [$box yMin] < [$near yMax] + $halo && [$near yMin] < [$box yMax] + $halo} {
        lappend faults "$name and [$other getName] are closer than $::env(LANE_MACRO_HALO) um"
      }
    }
  }
  if {[llength $faults]} {
    error "macros: [join $faults {; }]"
  }
  puts "macros: [llength $macros] legal"
}

# Every supply pin on a net of its kind, and each supply net one connected grid
proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "supplies: [llength $open] supply pins unconnected, first [lrange $open 0 9]"
  }

  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
      incr nets
    }
  }
  if {$nets < 2} {
    error "supplies: $nets supply nets, expected power and ground"
  }
  puts "supplies: $nets nets connected"
}
