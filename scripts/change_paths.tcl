# Slack of the metal-only change's paths at one corner, before or after the change

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "change-paths: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

proc input_file {name} {
  set files [input $name]
  foreach file $files {
    if {![file readable $file]} {
      puts "change-paths: FAIL, $name: $file is missing"
      exit 1
    }
  }
  return $files
}

set corner [input PATHS_CORNER]
set state [input PATHS_STATE]
set record_file [input_file PATHS_RECORD]
set output [input PATHS_OUTPUT]

foreach file [input_file PATHS_LIBERTY] {
  read_liberty $file
}
read_db [input_file PATHS_LAYOUT]
read_spef [input_file PATHS_SPEF]
read_sdc [input_file PATHS_SDC]

# Change's record
# Net names tell the counter: eco_COUNTER_saturated or _not_saturated (the
# detect tree's last net), and _event, _event_n or _enable (the gated
# increment). A pin that is not a spare's and moved onto a gated net is a load
# of the counter's increment, which also exists before the change. The gate is
# the spare that takes the detect net, and its other input carries the event.
set counters {}
array set increment_pins {}
array set detect_nets {}
array set spare_pins {}
set handle [open $record_file]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] instance pin net
  if {[string match spare_* $instance]} {
    lappend spare_pins($instance) $pin $net
  }
  if {![regexp {^eco_(.+?)_(not_saturated|saturated|event_n|event|enable)$} $net -> counter kind]} {
    continue
  }
  if {$counter ni $counters} {
    lappend counters $counter
  }
  if {$kind in {saturated not_saturated}} {
    set detect_nets($counter) $net
  } elseif {![string match spare_* $instance]} {
    lappend increment_pins($counter) "$instance/$pin"
  }
}
close $handle
if {![llength $counters]} {
  puts "change-paths: FAIL, no counter in $record_file"
  exit 1
}

array set event_pin {}
foreach instance [array names spare_pins] {
  set nets [dict create {*}$spare_pins($instance)]
  foreach counter $counters {
    set inputs [dict remove $nets Y]
    if {![info exists detect_nets($counter)] || $detect_nets($counter) ni [dict values $inputs]} {
      continue
    }
    dict for {pin net} $inputs {
      if {$net ne $detect_nets($counter)} {
        set event_pin($counter) "$instance/$pin"
      }
    }
  }
}

proc worst {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {![llength $ends]} {
    return ""
  }
  set best ""
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$best eq "" || $slack < $best} {
      set best $slack
    }
  }
  return $best
}

# Setup is judged at the slow corner and hold at the fast one.
set delay [expr {$corner eq "FF" ? "min" : "max"}]
set handle [open $output w]
puts $handle "# Written by scripts/change_paths.tcl: worst slack in ps at $corner ($delay), $state the change"
puts $handle "counter\tpath\tslack_ps"
foreach counter $counters {
  if {![info exists increment_pins($counter)]} {
    puts "change-paths: FAIL, $counter has no moved load or enable pin in the record"
    exit 1
  }
  set pins [get_pins $increment_pins($counter)]
  if {[llength $pins] != [llength $increment_pins($counter)]} {
    puts "change-paths: FAIL, $counter: [llength $pins] of [llength $increment_pins($counter)] increment pins found"
    exit 1
  }
  set slack [worst $delay -through $pins]
  if {$slack eq ""} {
    puts "change-paths: FAIL, $counter: no path through its increment"
    exit 1
  }
  if {$state eq "before"} {
    puts $handle [format "%s\tevent\t%.1f" $counter $slack]
    continue
  }
  if {![info exists detect_nets($counter)] || ![info exists event_pin($counter)]} {
    puts "change-paths: FAIL, $counter has no saturated net or gate in the record"
    exit 1
  }
  set slack [worst $delay -through [get_pins $event_pin($counter)] -through $pins]
  if {$slack eq ""} {
    puts "change-paths: FAIL, $counter: no path through $event_pin($counter)"
    exit 1
  }
  puts $handle [format "%s\tevent\t%.1f" $counter $slack]
  set slack [worst $delay -through [get_nets $detect_nets($counter)] -through $pins]
  if {$slack eq ""} {
    puts "change-paths: FAIL, $counter: no path through $detect_nets($counter)"
    exit 1
  }
  puts $handle [format "%s\tsaturation\t%.1f" $counter $slack]
}
close $handle
puts "change-paths: $state, $corner, [llength $counters] counters"
