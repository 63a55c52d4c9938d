# Routed length and SS slew of the nets of a metal-only change, beside their prediction

proc fail {message} {
  error "eco_routed.tcl: $message"
}

foreach file $::env(ECO_LIBERTY) {
  read_liberty $file
}
read_db $::env(ECO_LAYOUT)
read_spef $::env(ECO_SPEF)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Prediction rows, by net
set handle [open $::env(ECO_PREDICTION)]
set header ""
set rows {}
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || $line eq ""} {
    continue
  }
  set fields [split $line \t]
  if {$header eq ""} {
    set header $fields
    continue
  }
  set row {}
  foreach name $header value $fields {
    dict set row $name $value
  }
  lappend rows $row
}
close $handle
if {![llength $rows]} {
  fail "$::env(ECO_PREDICTION) holds no wire"
}

set output [open $::env(ECO_OUTPUT) w]
puts $output "# Routed nets of the metal-only change, written by eco_routed.tcl from the final layout and its SPEF at SS"
puts $output [join {counter part net driver predicted_um routed_um predicted_slew_ps routed_slew_ps} \t]
set worst {}
foreach row $rows {
  set name [dict get $row net]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name in the final layout"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "$name has no routed wire"
  }
  set routed [expr {[$wire getLength] / double($dbu)}]
  set pins [get_pins -quiet -of_objects [get_nets -quiet $name]]
  if {![llength $pins]} {
    fail "the timer finds no pin on $name"
  }
  set slew 0.0
  foreach pin $pins {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set predicted [expr {[dict get $row start_um] + [dict get $row added_um]}]
  puts $output [join [list [dict get $row counter] [dict get $row part] $name [dict get $row driver] \
    [format %.2f $predicted] [format %.2f $routed] [dict get $row slew_ps] [format %.1f $slew]] \t]
  set key [dict get $row counter],[dict get $row part],[expr {[string match eco_* $name] ? "new" : "existing"}]
  if {![dict exists $worst $key] || $slew > [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slew $name]
  }
}
puts $output "# worst routed slew per counter and kind of net"
dict for {key value} $worst {
  puts $output "# [join [split $key ,] { }]: [format %.1f [lindex $value 0]] ps on [lindex $value 1]"
}
close $output
puts "eco_routed.tcl: [llength $rows] nets"
