# Self-contained constraints of one level, mode and corner for the hand-off

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff-sdc: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

set design [input HANDOFF_DESIGN]
set mode [input HANDOFF_MODE]
set corner [input HANDOFF_CORNER]
set platform [input PLATFORM_DIR]
set netlist [input HANDOFF_NETLIST]
set spef [input HANDOFF_SPEF]
set source_sdc [input HANDOFF_SOURCE_SDC]
set output [input HANDOFF_OUTPUT]
suppress_message STA 1212

# Technology and cells
# The LEF views mark the macros, which the port budgets' reference leaves out.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(HANDOFF_BLOCK_LEFS)]} {
  foreach lef $::env(HANDOFF_BLOCK_LEFS) {
    read_lef $lef
  }
}

# Libraries of this corner only
# Standard cells come first, because the first library read sets the time unit (ps).
foreach flavour {LVT SLVT RVT} {
  foreach family {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_*.lib*] 0]
  }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {[info exists ::env(HANDOFF_BLOCK_LIBS)]} {
  foreach lib $::env(HANDOFF_BLOCK_LIBS) {
    read_liberty $lib
  }
}

# Routed netlist and its parasitics
read_verilog $netlist
link_design $design
read_spef $spef

# Project constraints, read as the sign-off reads them
# No driver switch and no free scan enable, with the clock tree built, so that
# the port budgets take a reference register on the tree.
unset -nocomplain ::env(SDC_NO_DRIVER) ::env(SDC_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $source_sdc

set expanded $output.written
write_sdc -no_timestamp -digits 4 $expanded

# Reference arrivals
# The timer counts a -max port delay from the late arrival at its reference pin
# and a -min one from the early arrival, both on the rising edge.
proc reference_arrival {pin clock} {
  sta::with_output_to_variable text [list report_arrival -digits 4 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    puts $text
    puts "handoff-sdc: FAIL, no rising arrival of $clock at $pin"
    exit 1
  }
  return [list $early $late]
}

set references {}
set lines {}
set reader [open $expanded]
foreach line [split [read $reader] \n] {
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
          $line -> command delay options pin objects]} {
    lappend lines $line
    continue
  }
  if {[string match *-clock_fall* $options] || ![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock]} {
    puts "handoff-sdc: FAIL, a reference pin on a falling or missing clock: $line"
    exit 1
  }
  if {![dict exists $references $clock]} {
    dict set references $clock [list $pin {*}[reference_arrival $pin $clock]]
  }
  lassign [dict get $references $clock] known early late
  if {$known ne $pin} {
    puts "handoff-sdc: FAIL, $clock has two reference pins, $known and $pin"
    exit 1
  }
  set sides [regexp -all -inline {\-(?:min|max)(?= |$)} $options]
  if {![llength $sides]} {
    set sides {-min -max}
  }
  regsub -all { -(?:min|max)(?= |$)} $options {} plain
  foreach side $sides {
    set offset [expr {$side eq "-max" ? $late : $early}]
    if {$command eq "set_output_delay"} {
      set offset [expr {-$offset}]
    }
    lappend lines [format "%s %.4f %s %s %s" $command [expr {$delay + $offset}] $plain $side $objects]
  }
}
close $reader
file delete $expanded

# Resolved file
set mode_name [dict get {func functional shift "scan shift"} $mode]
set writer [open $output w]
puts $writer "# $design, $mode_name mode, $corner corner (ps, fF)"
puts $writer "# Written by scripts/handoff_sdc.tcl from [file tail $source_sdc] on the routed netlist and its SPEF."
puts $writer "# Port delays count from the clock edge at the clock port and include the clock arrival"
puts $writer "# at the reference register of the block's port budgets:"
dict for {clock reference} $references {
  lassign $reference pin early late
  puts $writer [format "#   %s %.1f ps early, %.1f ps late (%s)" $clock $early $late $pin]
}
puts $writer "# The reasons for each exception are in the project's constraints."
puts $writer "set_units -time ps -capacitance fF"
puts $writer [join $lines \n]
close $writer
puts "handoff-sdc: wrote $output with [dict size $references] clock references resolved"
