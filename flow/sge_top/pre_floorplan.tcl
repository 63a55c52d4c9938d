# Before the outline: the metal revision's tie pairs are kept as they are

source $::env(FLOW_SCRIPTS)/metal_pairs.tcl
metal_pairs_protect
