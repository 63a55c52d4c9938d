# Synthesis of one level at the slow corner, run as gatesyn synth.tcl TOP OUTPUT_DIR
lassign $argv top out_dir
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The first file sets the units (ps, fF), so the macros' views, which are in ns, come last.
foreach lib $::env(SYNTH_LIBERTY) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBERTY) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
lassign $::env(SYNTH_TIE_CELLS) tie_high high_pin tie_low low_pin
set_tie_cells -high [list $tie_high $high_pin] -low [list $tie_low $low_pin]

# Registers as written
# Keeping constant and equal registers lets the sign-off RTL check pair every flop by name.
# Same polarity keeps each flop storing the RTL's value, which the equivalence job expects.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set rtl_options [list -top $top]
foreach box [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}] {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)
link_design $top

# Instantiated cells
# The clock gates and the reset bypass gates stay as written: dont_touch also keeps a
# clock gate whose enable is tied on, and keeps the bypass from being merged into other logic.
set instantiated {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell liberty_cell] ne ""} {
    lappend instantiated $cell
  }
}
if {[llength $instantiated]} {
  set_dont_touch $instantiated
}

# Constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

# Netlist and equivalence reference
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

# Reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt
