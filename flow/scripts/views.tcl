# Timing views and abstract LEF of a hardened level, one corner a session
#
# Each corner is written in a session of its own, because with several corners
# loaded every view takes the slow clock-to-output and hides hold one level up.
# The constraints are read with SDC_NO_DRIVER set, so that no driver on clk is
# counted into the arcs.

set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)
set platform $::env(PLATFORM_DIR)
set views $::env(VIEW_DIR)
file mkdir $views

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}

# Libraries of this corner only
foreach flavour {LVT SLVT RVT} {
  foreach family {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_*.lib*] 0]
  }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Hardened blocks inside this level, with their view of this corner
if {[info exists ::env(VIEW_BLOCK_LEFS)]} {
  foreach lef $::env(VIEW_BLOCK_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(VIEW_BLOCK_LIBS) {
    read_liberty $lib
  }
}

# Layout and constraints
read_db $::env(VIEW_LAYOUT)
set ::clock_tree_built $::env(VIEW_CLOCK_TREE)
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(VIEW_SPEF)] && [file exists $::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
