# Before the clock tree

# SRAM clock pins leave the clock net here and join the register tree once it
# is built. On one macro tree of their own the macros were clocked well ahead
# of the flops, and every SRAM input then needed a chain of hold buffers.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] isBlock]} {
    lappend ::sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
}
foreach pin $::sram_clock_pins {
  lassign $pin inst_name pin_name
  [[$block findInst $inst_name] findITerm $pin_name] disconnect
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins off the clock net"

# The platform estimates clock wires at about 51 ohm/um, while the tree's
# upper levels run on M5 at about 19.
set_wire_rc -clock -layer M5
