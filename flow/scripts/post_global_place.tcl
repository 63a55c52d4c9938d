# After the first global placement: the scan chains, the metal revision's tie
# pairs side by side where a level has them, and the spare cells

source $::env(SCAN_STITCH_TCL)
if {[info exists ::env(METAL_PAIR_BITS)]} {
  source $::env(FLOW_SCRIPTS)/metal_pairs.tcl
  metal_pairs_place
}
source $::env(FLOW_SCRIPTS)/spares.tcl
