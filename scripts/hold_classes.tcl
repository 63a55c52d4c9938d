# Hold slack by endpoint class, the flow's view against the sign-off's

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "hold_classes: $name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    error "hold_classes: cannot read $path"
  }
  return $path
}

set database [need_file [setting HOLD_DATABASE]]
set constraints [need_file [setting HOLD_SDC]]
set fast_corner [setting HOLD_CORNER fast]
set near_ps [setting HOLD_NEAR_PS 20]
set output [setting HOLD_OUTPUT]
set func_facts [need_file [setting HOLD_SIGNOFF_FUNC]]
set shift_facts [need_file [setting HOLD_SIGNOFF_SHIFT]]

# Libraries by corner
set corners [setting HOLD_CORNERS "slow fast"]
define_corners {*}$corners
foreach corner $corners {
  set files [setting HOLD_[string toupper $corner]_LIBS]
  foreach file $files {
    read_liberty -corner $corner [need_file $file]
  }
}

# Design and constraints
read_db $database
read_sdc $constraints
source [need_file [setting HOLD_RC]]
set_propagated_clock [all_clocks]

# Parasitics
# Without a SPEF the estimates come from the global routes kept in the
# database, which is what the repair at global route timed against.
set parasitics [setting HOLD_PARASITICS global_routing]
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  read_spef [need_file $::env(HOLD_SPEF)]
  set parasitics spef
} elseif {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics ne "global_routing"} {
  error "hold_classes: HOLD_PARASITICS is placement or global_routing, not $parasitics"
} else {
  set guided 0
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]]} {
      incr guided
    }
  }
  # A database without guides is routed again, which is deterministic but not
  # the flow's incremental routes.
  set route [setting HOLD_ROUTE [expr {$guided ? "stored" : "again"}]]
  if {$route eq "again"} {
    global_route {*}[setting HOLD_ROUTE_ARGS -verbose]
  } elseif {$route ne "stored" || $guided == 0} {
    error "hold_classes: cannot use route $route with $guided guided nets"
  }
  estimate_parasitics -global_routing
  set parasitics "global_routing, $route routes"
}

# Endpoint classes
set block [ord::get_db_block]

proc pin_parts {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return [list "" $name]
  }
  return [list [string range $name 0 [expr {$slash - 1}]] [string range $name [expr {$slash + 1}] end]]
}

proc on_block {name} {
  lassign [pin_parts $name] instance_name pin_name
  if {$instance_name eq ""} {
    return 0
  }
  set instance [$::block findInst $instance_name]
  if {$instance eq "NULL"} {
    error "hold_classes: no instance $instance_name"
  }
  return [[$instance getMaster] isBlock]
}

proc endpoint_class {end start} {
  lassign [pin_parts $end] end_instance end_pin
  lassign [pin_parts $start] start_instance start_pin
  if {$end_pin eq "SE" || $start_instance eq "" && $start_pin in {scan_en test_mode}} {
    return test_control
  }
  if {$end_pin eq "SI" || [string match scan_in* $end_pin] && [on_block $end]
      || $end_instance eq "" && [string match scan_out* $end_pin]
      || $start_instance eq "" && [string match scan_in* $start_pin]} {
    return scan_link
  }
  if {$end_instance eq ""} {
    return to_output
  }
  if {[on_block $end]} {
    return into_macro
  }
  if {$start_instance eq ""} {
    return from_input
  }
  if {[on_block $start]} {
    return from_macro
  }
  return register
}

# Flow's view at the fast corner
# Hold buffers are counted on each endpoint's worst path, by the names that
# the repair gives them.
set hold_buffer [setting HOLD_BUFFER_PATTERN {^hold\d+$}]
set flow_slack [dict create]
set flow_start [dict create]
set flow_buffers [dict create]
foreach end [find_timing_paths -path_delay min -scenes $fast_corner \
               -group_path_count 100000000 -endpoint_path_count 1] {
  set name [get_full_name [$end pin]]
  set slack [expr {[$end slack] * 1e12}]
  if {![dict exists $flow_slack $name] || $slack < [dict get $flow_slack $name]} {
    dict set flow_slack $name $slack
    dict set flow_start $name [get_full_name [get_property $end startpoint]]
    set buffers {}
    foreach pin [[$end path] pins] {
      set instance [lindex [pin_parts [get_full_name $pin]] 0]
      if {[regexp $hold_buffer $instance]} {
        lappend buffers $instance
      }
    }
    dict set flow_buffers $name [lsort -unique $buffers]
  }
}
if {[dict size $flow_slack] == 0} {
  error "hold_classes: no hold endpoint in the flow's view"
}

# Sign-off's view
# Its facts file holds one line per endpoint and check:
# slack, min, role, port flag, slack in ns, endpoint, startpoint.
proc read_facts {path} {
  set slacks [dict create]
  set file [open $path]
  set worst ""
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "worst" && [lindex $fields 1] eq "min"} {
      set worst [lindex $fields 2]
    }
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "min"} {
      continue
    }
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
      error "hold_classes: unparsed line in $path: $line"
    }
    lassign $fields - - role port slack end start
    set slack [expr {$slack * 1e3}]
    if {![dict exists $slacks $end] || $slack < [lindex [dict get $slacks $end] 0]} {
      dict set slacks $end [list $slack $start $role]
    }
  }
  close $file
  if {[dict size $slacks] == 0 || $worst eq ""} {
    error "hold_classes: no hold slacks in $path"
  }
  return $slacks
}
set func [read_facts $func_facts]
set shift [read_facts $shift_facts]

# Endpoints side by side
# Sign-off holds the test controls constant in both modes, so their endpoints
# have no sign-off slack and are only counted.
set classes {from_input to_output register into_macro from_macro scan_link test_control}
foreach class $classes {
  dict set count $class 0
  dict set matched $class 0
  dict set worst_flow $class inf
  dict set worst_signoff $class inf
  dict set difference_all $class -inf
  dict set difference_near $class -inf
  dict set near_count $class 0
  dict set near_worst $class -
  dict set buffers $class {}
}
set endpoints [lsort -unique [concat [dict keys $flow_slack] [dict keys $func] [dict keys $shift]]]
set table [open $output.tsv w]
puts $table "# Generated by scripts/hold_classes.tcl from $database ($parasitics) and the sign-off's facts."
puts $table [join {endpoint class flow_ps signoff_ps mode hold_buffers flow_start signoff_start} \t]
set unmatched 0
foreach end $endpoints {
  set start [expr {[dict exists $func $end] ? [lindex [dict get $func $end] 1] :
                   [dict exists $flow_start $end] ? [dict get $flow_start $end] : [lindex [dict get $shift $end] 1]}]
  set class [endpoint_class $end $start]
  set mode [expr {$class eq "scan_link" ? "shift" : "func"}]
  set facts [expr {$mode eq "shift" ? $shift : $func}]
  set flow [expr {[dict exists $flow_slack $end] ? [dict get $flow_slack $end] : ""}]
  set signoff [expr {[dict exists $facts $end] ? [lindex [dict get $facts $end] 0] : ""}]
  if {$flow eq "" && $signoff eq ""} {
    continue
  }
  dict incr count $class
  if {[dict exists $flow_buffers $end]} {
    dict lappend buffers $class {*}[dict get $flow_buffers $end]
  }
  puts $table [join [list $end $class \
                       [expr {$flow eq "" ? "-" : [format %.2f $flow]}] \
                       [expr {$signoff eq "" ? "-" : [format %.2f $signoff]}] $mode \
                       [expr {[dict exists $flow_buffers $end] ? [llength [dict get $flow_buffers $end]] : "-"}] \
                       [expr {[dict exists $flow_start $end] ? [dict get $flow_start $end] : "-"}] \
                       [expr {$signoff eq "" ? "-" : [lindex [dict get $facts $end] 1]}]] \t]
  if {$flow ne ""} {
    dict set worst_flow $class [expr {min([dict get $worst_flow $class], $flow)}]
  }
  if {$signoff ne ""} {
    dict set worst_signoff $class [expr {min([dict get $worst_signoff $class], $signoff)}]
  }
  if {$flow eq "" || $signoff eq ""} {
    if {$class ne "test_control"} {
      incr unmatched
    }
    continue
  }
  dict incr matched $class
  set difference [expr {$flow - $signoff}]
  dict set difference_all $class [expr {max([dict get $difference_all $class], $difference)}]
  if {$flow < $near_ps} {
    dict incr near_count $class
    if {$difference > [dict get $difference_near $class]} {
      dict set difference_near $class $difference
      dict set near_worst $class $end
    }
  }
}
close $table

# Summary
proc ps {value} {
  if {$value in {inf -inf}} {
    return -
  }
  return [format %+.1f $value]
}
set report [open $output.rpt w]
puts $report "# Generated by scripts/hold_classes.tcl"
puts $report "database $database"
puts $report "parasitics $parasitics, corner $fast_corner"
puts $report "signoff func $func_facts"
puts $report "signoff shift $shift_facts"
puts $report "endpoints timed on one side only $unmatched"
set all_buffers [lsort -unique [concat {*}[dict values $flow_buffers]]]
set placed_buffers 0
foreach instance [$block getInsts] {
  if {[regexp $hold_buffer [$instance getName]]} {
    incr placed_buffers
  }
}
puts $report "hold buffers on worst paths [llength $all_buffers] of $placed_buffers placed"
puts $report [join {class endpoints matched worst_flow_ps worst_signoff_ps near_endpoints difference_near_ps difference_all_ps hold_buffers near_endpoint} \t]
foreach class $classes {
  puts $report [join [list $class [dict get $count $class] [dict get $matched $class] \
                        [ps [dict get $worst_flow $class]] [ps [dict get $worst_signoff $class]] \
                        [dict get $near_count $class] [ps [dict get $difference_near $class]] \
                        [ps [dict get $difference_all $class]] \
                        [llength [lsort -unique [dict get $buffers $class]]] [dict get $near_worst $class]] \t]
}
close $report
set report [open $output.rpt]
puts [read $report]
close $report
if {$unmatched} {
  error "hold_classes: $unmatched endpoints are timed on one side only"
}
