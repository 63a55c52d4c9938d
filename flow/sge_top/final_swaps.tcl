# Before the final report of a revision with a list of cells to swap

source $::env(TOP_SCRIPTS)/pre_final.tcl

# Last timing repair
# The list names routed cells that take another threshold flavour of the same
# footprint, so every wire stays where the router put it.
set block [ord::get_db_block]
set db [ord::get_db]
set channel [open $::env(TOP_FINAL_SWAPS)]
set swaps [split [read $channel] "\n"]
close $channel

foreach line $swaps {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "final swaps: no instance $name"
  }
  set master [$inst getMaster]
  set new_master [$db findMaster $to]
  if {[$master getName] ne $from || $new_master eq "NULL"} {
    error "final swaps: $name is [$master getName], not $from, or $to is unknown"
  }
  if {[$master getWidth] != [$new_master getWidth] || [$master getHeight] != [$new_master getHeight]} {
    error "final swaps: $from and $to differ in size"
  }
  $inst swapMaster $new_master
  puts "final swaps: $name $from -> $to"
}
