# After the clock tree: SRAM clocks, port budgets and timing repair

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# Leaf nets of the ungated tree
# A leaf net drives flop clock pins and traces back to clk through buffers
# and inverters alone, never through a clock gate.
proc ungated_leaf {net clock_net} {
  set seen 0
  while {$net ne $clock_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [incr seen] > 64} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]] && ![string match CKINV* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops && [ungated_leaf $net $clock_net]} {
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list $net $x $y]
  }
}
if {![llength $leaves]} {
  error "post_cts: no ungated leaf of the register tree found"
}

# Each SRAM gets a clock buffer of its own beside the nearest such leaf.
# Hanging the pins on the leaf net itself took a leaf past its fanout and
# capacitance limits. The buffer is a BUFx12, the tree's largest, whatever the
# leaf's size: a BUFx4 leaf's copy drove a register file's two 25 fF clock
# pins at 166 ps, over the slew limit.
# The buffer is driven from higher up the tree than the leaf's own input, so
# that the macro is clocked ahead of the flops that write it and its inputs
# need no hold buffers. A register file needs about 50 ps at FF, two levels,
# and a payload bank about 13 ps, one level. Both banks take the level, since
# only the long write-data wires keep the east bank's inputs out of hold
# repair. Their input paths keep over 240 ps of setup slack at SS.
set sram_clock_levels {
  fakeregfile_128x64 2
  fakeregfile_64x64 2
  fakeram7_64x256 1
}

proc tree_net_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "post_cts: [$net getName] has no clock buffer $levels levels above it"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set macros {}
foreach pin $::sram_clock_pins {
  dict lappend macros [lindex $pin 0] [lindex $pin 1]
}
set index 0
dict for {inst_name pin_names} $macros {
  set inst [$block findInst $inst_name]
  set box [[$inst findITerm [lindex $pin_names 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance inf
  foreach leaf $leaves {
    set distance [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [lindex $leaf 0]
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set master_name [[$inst getMaster] getName]
  if {![dict exists $sram_clock_levels $master_name]} {
    error "post_cts: no clock level set for SRAM $master_name"
  }
  set levels [dict get $sram_clock_levels $master_name]
  set source_net [tree_net_above [[$leaf_buffer findITerm A] getNet] $levels]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] "sram_clock_buffer_$index"]
  lassign [$leaf_buffer getLocation] buffer_x buffer_y
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source_net
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  puts [format "post_cts: %s clocked beside %s, %.1f um away, from %s" $inst_name [$leaf_buffer getName] \
    [expr {$best_distance / double($dbu)}] [$source_net getName]]
  incr index
}
global_connect

# Scan chains along the built tree
# A link whose two flops hang on different leaves needs hold buffers against
# the skew between them, so the chains are stitched again leaf by leaf.
source [file join [file dirname [info script]] scan_restitch.tcl]

# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that it exists.
set ::clock_tree_built 1
source $::env(LANE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
